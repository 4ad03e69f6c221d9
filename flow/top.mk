# rumonge_bfn: synthesis with the tiles as black boxes, floorplan, scan and placement

TOP           := rumonge_bfn
TOP_DIR       := $(BUILD)/$(TOP)
TOP_RTL       ?= $(sort $(wildcard rtl/*.sv))
rumonge_bfn_SDC := constraints/rumonge_bfn$(grade_suffix).func.sdc
rumonge_bfn_SDC_BASE := $(if $(GRADE),constraints/rumonge_bfn.func.sdc constraints/rumonge_bfn.shift.sdc)
TOP_SHIFT_SDC := constraints/rumonge_bfn$(grade_suffix).shift.sdc
export TOP_SHIFT_SDC

# The tile enters as its abstract and its slow-corner timing view, from the
# tile's routed database.
TOP_TILE_LEF  ?= $(TILE_DIR)/beam_tile.lef
TOP_TILE_LIB  ?= $(TILE_DIR)/beam_tile_ss.lib
TOP_TILE_LIB_FF ?= $(TILE_DIR)/beam_tile_ff.lib
TOP_SRAMS     := fakeram7_256x256 fakeram_256x128
TOP_SRAM_LIBS := $(foreach ram,$(TOP_SRAMS),$(LIB_DIR)/$(ram).lib)
TOP_MACRO_LEFS := $(foreach ram,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(ram).lef) $(TOP_TILE_LEF)
TOP_MACRO_LIBS := $(TOP_SRAM_LIBS) $(TOP_TILE_LIB)
TOP_MACRO_LIBS_FF := $(TOP_SRAM_LIBS) $(TOP_TILE_LIB_FF)
export TOP_MACRO_LEFS TOP_MACRO_LIBS TOP_MACRO_LIBS_FF

TOP_FLOW := flow/top/geometry.tcl flow/top/load.tcl $(TOP_MACRO_LEFS) $(TOP_MACRO_LIBS)
TOP_FLOORPLAN := $(TOP_FLOW) flow/top/clock_plan.tcl flow/top/pins.tcl flow/top/grid.tcl

.PHONY: top top-synth top-floorplan top-scan top-place top-stitch top-placed top-checks \
        top-bumps top-picture top-floorplan-check ci-top top-cts top-groute top-route \
        top-eco top-final top-gds top-final-picture top-abstract top-handoff-1.0 top-signoff-layout

# The released top through GDS and views. Its hand-off is top-handoff-1.0,
# and top-handoff gives the restart ECO's.
top: top-gds top-abstract top-final-picture

# The reset synchronizers need DFFASRHQNx1, the kit's only flop with an
# asynchronous clear.
top-synth: private export DONT_USE_CELLS := $(filter-out DFFASRHQN*,$(DONT_USE_CELLS))
top-synth:
	@$(call synth_stage,$(TOP),$(TOP_RTL),beam_tile,$(TOP_SRAM_LIBS))

top-floorplan: top-synth $(if $(filter $(TILE_DIR)/%,$(TOP_TILE_LEF)),tile-abstract)
	@$(call pnr_stage,$(TOP),top,floorplan,$(TOP_FLOORPLAN) $(TOP_DIR)/synth.v,$(TOP_DIR)/floorplan.odb)

top-scan: top-floorplan
	@$(call pnr_stage,$(TOP),top,scan,$(TOP_FLOW) $(TOP_DIR)/floorplan.odb,$(TOP_DIR)/scan.odb)

top-place: top-scan
	@$(call pnr_stage,$(TOP),top,place,$(TOP_FLOW) $(TOP_DIR)/scan.odb,$(TOP_DIR)/place.odb)

top-stitch: top-place
	@$(call pnr_stage,$(TOP),top,stitch,$(TOP_FLOW) $(TOP_DIR)/place.odb,$(TOP_DIR)/stitch.odb $(TOP_DIR)/stitch.v)

top-placed: top-stitch
	@$(call pnr_stage,$(TOP),top,placed,$(TOP_FLOW) flow/top/spares.tcl $(TOP_DIR)/stitch.odb,$(TOP_DIR)/placed.odb $(TOP_DIR)/placed.def)

top-checks: top-stitch
	@$(call pnr_stage,$(TOP),top,checks,$(TOP_FLOW) $(TOP_DIR)/stitch.odb,$(TOP_DIR)/reports/checks.faults.rpt)

# supply feed points under the bump pads, for the sign-off configuration
top-bumps: top-floorplan
	@$(call pnr_stage,$(TOP),top,bumps,$(TOP_FLOW) $(TOP_DIR)/floorplan.odb,$(TOP_DIR)/bumps.toml)

# picture of the placed top, drawn by OpenROAD's own viewer
top-picture: top-placed
	@$(STAGE) -d $(TOP_DIR) -n picture -i "flow/top/picture.tcl $(TOP_DIR)/placed.def" -o "$(TOP_DIR)/placed.png" -- \
	    env QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(TOP_DIR) openroad -exit -no_splash flow/top/picture.tcl

# floorplan and scan targets on the placed top
top-floorplan-check: top-placed
	@$(call floorplan_check,$(TOP),top,$(TOP_DIR)/placed.odb)

ci-top: top-checks

# Release 1.0's top stays buildable with make top, but make all and CI build
# the repaired top of flow/repair.mk, which reads this file's recipes.
TOP_ALL :=
TOP_CI :=

# back end: clock tree, routing, ECO, fill, GDS and hand-off views
TOP_BACK := $(TOP_FLOW) $(TOP_MACRO_LIBS_FF) $(TOP_SHIFT_SDC) flow/top/link_steps.tcl

top-cts: top-placed
	@$(call pnr_stage,$(TOP),top,cts,$(TOP_BACK) flow/top/clock_plan.tcl $(TOP_DIR)/placed.odb,$(TOP_DIR)/cts.odb)

# fails on overflow, or on setup missed by more than the settings allow
top-groute: top-cts
	@$(call pnr_stage,$(TOP),top,groute,$(TOP_BACK) flow/top/clock_plan.tcl $(TOP_DIR)/cts.odb,$(TOP_DIR)/groute.odb)

top-route: top-groute
	@$(call pnr_stage,$(TOP),top,route,$(TOP_BACK) flow/top/clock_plan.tcl $(TOP_DIR)/groute.odb,$(TOP_DIR)/route.odb)

top-eco: top-route
	@$(call pnr_stage,$(TOP),top,eco,$(TOP_BACK) flow/top/clock_plan.tcl $(TOP_DIR)/route.odb,$(TOP_DIR)/eco.odb)

top-final: top-eco
	@$(call pnr_stage,$(TOP),top,final,$(TOP_BACK) flow/top/clock_plan.tcl $(TOP_DIR)/eco.odb,$(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.sdc)

# GDS of the final DEF with the kit's cell layouts and the tile's own GDS;
# the kit gives the SRAMs no layout, so they stay empty cells
TOP_TILE_GDS ?= $(TILE_DIR)/final.gds
TOP_STREAM = scripts/stream_gds.py --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) \
    --cells $(CELL_GDS) --blocks $(TOP_TILE_GDS) --empty $(TOP_SRAMS)
top-gds: top-final $(if $(filter $(TILE_DIR)/%,$(TOP_TILE_GDS)),tile-gds)
	@$(STAGE) -d $(TOP_DIR) -n gds -o "$(TOP_DIR)/final.gds" \
	    -i "scripts/stream_gds.py $(TOP_DIR)/final.def $(KLAYOUT_TECH) $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) $(CELL_GDS) $(TOP_TILE_GDS)" -- \
	    $(PYTHON) $(TOP_STREAM) --def $(TOP_DIR)/final.def --out $(TOP_DIR)/final.gds

# floorplan picture of the routed top, supply mesh left out
top-final-picture: top-final
	@$(STAGE) -d $(TOP_DIR) -n final_picture -o "$(TOP_DIR)/final.png" \
	    -i "scripts/layout_picture.py $(TOP_DIR)/final.def $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)" -- \
	    $(PYTHON) scripts/layout_picture.py --def $(TOP_DIR)/final.def --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) \
	    --title "$(TOP) routed, supply mesh not drawn" --out $(TOP_DIR)/final.png

# abstract, parasitics and timing views, one corner a session
top-abstract: top-final
	@$(call pnr_stage,$(TOP),top,abstract_ss,$(TOP_FLOW) $(TOP_DIR)/final.odb,$(TOP_DIR)/$(TOP).lef $(TOP_DIR)/$(TOP)_ss.lib $(TOP_DIR)/abstract_ss.spef,abstract)
	@$(call pnr_stage,$(TOP),top,abstract_ff,$(TOP_FLOW) $(TOP_MACRO_LIBS_FF) $(TOP_DIR)/final.odb,$(TOP_DIR)/$(TOP)_ff.lib,abstract)

# Hand-off views: GDS, LEF, Liberty and SPEF at SS and FF, netlist, the
# constraints of both modes, timing reports on the SPEF of each mode at SS
# and FF, each mode and corner in a session of its own, and the power check's
# reports of the testbench's workload, idle and partial-load runs. Views that
# have not changed are left as they are, and the power reports keep the time
# at which the check wrote them.
TOP_HANDOFF := $(TOP_DIR)/handoff
TOP_MODE_SDC := $(rumonge_bfn_SDC) $(TOP_SHIFT_SDC) $(rumonge_bfn_SDC_BASE)
TOP_TIMING := func_ss func_ff shift_ss shift_ff
TOP_POWER_REPORTS = $(POWER_DIR)/power_summary.txt $(POWER_DIR)/power/beam_tile.power.rpt \
    $(POWER_DIR)/power/rumonge_bfn.power.rpt
top_timing = $(call pnr_stage,$(TOP),top,timing_$(1),$(TOP_FLOW) $(TOP_MACRO_LIBS_FF) flow/handoff.tcl $(TOP_SHIFT_SDC) \
    $(SDC_HELPER_DIR)/sdc.tcl $(TOP_DIR)/final.odb $(TOP_HANDOFF)/$(TOP)_$(lastword $(subst _, ,$(1))).spef, \
    $(TOP_HANDOFF)/timing/$(TOP)_$(1).rpt $(TOP_HANDOFF)/timing/$(TOP)_$(1).sdc,handoff)
TOP_HANDOFF_TITLE ?= rumonge_bfn hand-off
TOP_HANDOFF_POWER_RUN ?= check-power
top-handoff-1.0: top-gds top-abstract check-power
	@mkdir -p $(TOP_HANDOFF)/timing $(TOP_HANDOFF)/power
	install -C -m 644 $(TOP_DIR)/final.gds $(TOP_HANDOFF)/rumonge_bfn.gds
	install -C -m 644 $(TOP_DIR)/final.v $(TOP_HANDOFF)/rumonge_bfn.v
	install -C -m 644 $(TOP_DIR)/rumonge_bfn.lef $(TOP_DIR)/rumonge_bfn_ss.lib $(TOP_DIR)/rumonge_bfn_ff.lib \
	    $(TOP_MODE_SDC) $(TOP_HANDOFF)/
	for corner in ss ff; do \
	    install -C -m 644 $(TOP_DIR)/abstract_$$corner.spef $(TOP_HANDOFF)/rumonge_bfn_$$corner.spef || exit 1; \
	done
	cp -p $(TOP_POWER_REPORTS) $(TOP_HANDOFF)/power/
	@$(call top_timing,func_ss)
	@$(call top_timing,func_ff)
	@$(call top_timing,shift_ss)
	@$(call top_timing,shift_ff)
	$(PYTHON) scripts/handoff_manifest.py --folder $(TOP_HANDOFF) --title "$(TOP_HANDOFF_TITLE)" \
	    --stage $(TOP_DIR)/gds.stamp rumonge_bfn.gds \
	    --stage $(TOP_DIR)/final.stamp rumonge_bfn.v \
	    --stage $(TOP_DIR)/abstract_ss.stamp rumonge_bfn.lef rumonge_bfn_ss.lib rumonge_bfn_ss.spef \
	    --stage $(TOP_DIR)/abstract_ff.stamp rumonge_bfn_ff.lib rumonge_bfn_ff.spef \
	    $(foreach run,$(TOP_TIMING),--stage $(TOP_DIR)/timing_$(run).stamp timing/rumonge_bfn_$(run).rpt timing/rumonge_bfn_$(run).sdc) \
	    --committed $(TOP_MODE_SDC) \
	    --run "make $(TOP_HANDOFF_POWER_RUN), the testbench's runs on the routed netlists" $(addprefix power/,$(notdir $(TOP_POWER_REPORTS))) \
	    --note "The kit has one set of extraction rules, so the SPEF of each corner holds the same extraction, written in that corner's session." \
	    --note "timing/*.sdc are the constraints as the timer held them in each report's session, with the reference pins of the port budgets resolved." \
	    --note "Read as they stand, the mode SDC files give the constraints that sign-off times. The flow sets flow_timing_view to write the Liberty views without port drivers." \
	    --note "The top is timed with the tile's Liberty views, $(TOP_TILE_LIB) and $(notdir $(TOP_TILE_LIB_FF)), which are also in the tile's hand-off." \
	    --note "Power figures are estimates: the SRAMs have a typical-only model."

# sign-off of the routed top's timing and clocks, without the testbench
top-signoff-layout: top-gds
	signoff run signoff/rumonge_bfn.toml --only slack,electrical,clocks \
	    --out $(BUILD)/signoff/top-layout -j $(THREADS)
