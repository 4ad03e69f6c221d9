# rumonge_bfn: synthesis with the tiles as black boxes, floorplan, scan and placement

TOP           := rumonge_bfn
TOP_DIR       := $(BUILD)/$(TOP)
TOP_RTL       ?= $(sort $(wildcard rtl/*.sv))
rumonge_bfn_SDC := constraints/rumonge_bfn.func.sdc
TOP_SHIFT_SDC := constraints/rumonge_bfn.shift.sdc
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
        top-eco top-final top-gds top-final-picture top-abstract top-handoff top-signoff-layout

top: top-handoff top-final-picture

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
	@$(call pnr_stage,$(TOP),top,placed,$(TOP_FLOW) $(TOP_DIR)/stitch.odb,$(TOP_DIR)/placed.odb $(TOP_DIR)/placed.def)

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

TOP_ALL := top
TOP_CI := top-synth

# back end: clock tree, routing, ECO, fill, GDS and hand-off views
TOP_BACK := $(TOP_FLOW) $(TOP_MACRO_LIBS_FF) $(TOP_SHIFT_SDC)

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
	    --title "rumonge_bfn routed, supply mesh not drawn" --out $(TOP_DIR)/final.png

# abstract, parasitics and timing views, one corner a session
top-abstract: top-final
	@$(call pnr_stage,$(TOP),top,abstract_ss,$(TOP_FLOW) $(TOP_DIR)/final.odb,$(TOP_DIR)/rumonge_bfn.lef $(TOP_DIR)/rumonge_bfn_ss.lib $(TOP_DIR)/abstract_ss.spef,abstract)
	@$(call pnr_stage,$(TOP),top,abstract_ff,$(TOP_FLOW) $(TOP_MACRO_LIBS_FF) $(TOP_DIR)/final.odb,$(TOP_DIR)/rumonge_bfn_ff.lib,abstract)

# hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC
TOP_HANDOFF := $(TOP_DIR)/handoff
top-handoff: top-gds top-abstract
	@mkdir -p $(TOP_HANDOFF)
	cp $(TOP_DIR)/final.gds $(TOP_HANDOFF)/rumonge_bfn.gds
	cp $(TOP_DIR)/rumonge_bfn.lef $(TOP_DIR)/rumonge_bfn_ss.lib $(TOP_DIR)/rumonge_bfn_ff.lib $(TOP_HANDOFF)/
	cp $(TOP_DIR)/final.v $(TOP_HANDOFF)/rumonge_bfn.v
	cp $(TOP_DIR)/abstract_ss.spef $(TOP_HANDOFF)/rumonge_bfn.spef
	cp $(TOP_DIR)/final.sdc $(TOP_HANDOFF)/rumonge_bfn.sdc

# sign-off of the routed top's timing and clocks, without the testbench
top-signoff-layout: top-gds
	signoff run signoff/rumonge_bfn.toml --only slack,electrical,clocks \
	    --out $(BUILD)/signoff/top-layout -j $(THREADS)
