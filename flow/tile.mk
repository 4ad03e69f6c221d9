# beam_tile: synthesis, floorplan, scan, placement, clock tree, routing, views and hand-off

TILE          := beam_tile
TILE_DIR      := $(BUILD)/$(TILE)
TILE_RTL      ?= rtl/beam_tile.sv $(sort $(wildcard rtl/tile_*.sv)) rtl/bfn_clock_gate.sv
beam_tile_SDC := constraints/beam_tile$(grade_suffix).func.sdc
beam_tile_SDC_BASE := $(if $(GRADE),constraints/beam_tile.func.sdc)

.PHONY: tile tile-synth tile-floorplan tile-scan tile-place tile-stitch tile-checks tile-placed \
        tile-cts tile-groute tile-route tile-eco tile-final tile-gds tile-typical tile-picture \
        tile-abstract tile-handoff tile-signoff-layout \
        tile-equivalence tile-floorplan-check ci-tile test-check-floorplan test-flow-checks

tile: tile-handoff tile-typical tile-picture

tile-synth:
	@$(call synth_stage,$(TILE),$(TILE_RTL))

tile-floorplan: tile-synth
	@$(call pnr_stage,$(TILE),tile,floorplan,$(TILE_DIR)/synth.v,$(TILE_DIR)/floorplan.odb)

tile-scan: tile-floorplan
	@$(call pnr_stage,$(TILE),tile,scan,$(TILE_DIR)/floorplan.odb,$(TILE_DIR)/scan.odb)

tile-place: tile-scan
	@$(call pnr_stage,$(TILE),tile,place,$(TILE_DIR)/scan.odb,$(TILE_DIR)/place.odb)

tile-stitch: tile-place
	@$(call pnr_stage,$(TILE),tile,stitch,$(TILE_DIR)/place.odb,$(TILE_DIR)/stitch.odb $(TILE_DIR)/stitch.v)

tile-checks: tile-stitch
	@$(call pnr_stage,$(TILE),tile,checks,$(TILE_DIR)/stitch.odb,$(TILE_DIR)/reports/checks.faults.rpt)

tile-placed: tile-stitch
	@$(call pnr_stage,$(TILE),tile,placed,$(TILE_DIR)/stitch.odb,$(TILE_DIR)/placed.odb $(TILE_DIR)/placed.def)

tile-cts: tile-placed
	@$(call pnr_stage,$(TILE),tile,cts,$(TILE_DIR)/placed.odb,$(TILE_DIR)/cts.odb)

# fails on overflow, or on setup missed by more than the settings allow
tile-groute: tile-cts
	@$(call pnr_stage,$(TILE),tile,groute,$(TILE_DIR)/cts.odb,$(TILE_DIR)/groute.odb)

tile-route: tile-groute
	@$(call pnr_stage,$(TILE),tile,route,$(TILE_DIR)/groute.odb,$(TILE_DIR)/route.odb)

tile-eco: tile-route
	@$(call pnr_stage,$(TILE),tile,eco,$(TILE_DIR)/route.odb,$(TILE_DIR)/eco.odb)

tile-final: tile-eco
	@$(call pnr_stage,$(TILE),tile,final,$(TILE_DIR)/eco.odb,$(TILE_DIR)/final.odb $(TILE_DIR)/final.def $(TILE_DIR)/final.v $(TILE_DIR)/final.sdc)

# GDS of the final DEF with the kit's cell layouts, streamed by KLayout
TILE_STREAM = scripts/stream_gds.py --tech $(KLAYOUT_TECH) --lef $(TECH_LEF) $(CELL_LEFS) --cells $(CELL_GDS)
tile-gds: tile-final
	@$(STAGE) -d $(TILE_DIR) -n gds -o "$(TILE_DIR)/final.gds" \
	    -i "scripts/stream_gds.py $(TILE_DIR)/final.def $(KLAYOUT_TECH) $(TECH_LEF) $(CELL_LEFS) $(CELL_GDS)" -- \
	    $(PYTHON) $(TILE_STREAM) --def $(TILE_DIR)/final.def --out $(TILE_DIR)/final.gds

# clock pin slew, power and static drop at the typical corner
tile-typical: tile-final
	@$(call pnr_stage,$(TILE),tile,typical,$(TILE_DIR)/final.odb,$(TILE_DIR)/reports/typical.power.rpt)

# floorplan picture of the routed tile, registers coloured by group
TILE_PICTURE_GROUPS := "weight registers=g_weights*" "weight select=weight*" "input registers=sample*,load_*" \
    "product registers=g_antenna*" "accumulators=stage*,sum_*" "result register=res_*"
tile-picture: tile-final
	@$(STAGE) -d $(TILE_DIR) -n picture -i "scripts/layout_picture.py $(TILE_DIR)/final.def $(TECH_LEF) $(CELL_LEFS)" -o "$(TILE_DIR)/beam_tile.png" -- \
	    $(PYTHON) scripts/layout_picture.py --def $(TILE_DIR)/final.def --lef $(TECH_LEF) $(CELL_LEFS) \
	    --title "beam_tile routed, registers coloured by group" --wires --group $(TILE_PICTURE_GROUPS) --out $(TILE_DIR)/beam_tile.png

# abstract, parasitics and timing views for the top, one corner a session
tile-abstract: tile-final
	@$(call pnr_stage,$(TILE),tile,abstract_ss,$(TILE_DIR)/final.odb,$(TILE_DIR)/beam_tile.lef $(TILE_DIR)/beam_tile_ss.lib $(TILE_DIR)/abstract_ss.spef,abstract)
	@$(call pnr_stage,$(TILE),tile,abstract_ff,$(TILE_DIR)/final.odb,$(TILE_DIR)/beam_tile_ff.lib,abstract)
	@$(call pnr_stage,$(TILE),tile,abstract_tt,$(TILE_DIR)/final.odb,$(TILE_DIR)/beam_tile_tt.lib,abstract)

# Hand-off views: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlist, the
# constraints of both modes, and timing reports on the SPEF of each mode at
# SS and FF, each mode and corner in a session of its own. Files that have
# not changed are left as they are, since the top's sign-off reads the
# tile's views from here.
TILE_HANDOFF := $(TILE_DIR)/handoff
TILE_MODE_SDC := $(foreach mode,func shift,constraints/beam_tile$(grade_suffix).$(mode).sdc $(if $(GRADE),constraints/beam_tile.$(mode).sdc))
TILE_TIMING := func_ss func_ff shift_ss shift_ff
tile_timing = $(call pnr_stage,$(TILE),tile,timing_$(1),flow/handoff.tcl $(filter-out $(beam_tile_SDC) $(beam_tile_SDC_BASE),$(TILE_MODE_SDC)) $(SDC_HELPER_DIR)/sdc.tcl \
    $(TILE_DIR)/final.odb $(TILE_HANDOFF)/beam_tile_$(lastword $(subst _, ,$(1))).spef, \
    $(TILE_HANDOFF)/timing/beam_tile_$(1).rpt $(TILE_HANDOFF)/timing/beam_tile_$(1).sdc,handoff)
TILE_HANDOFF_TITLE ?= beam_tile hand-off
tile-handoff: tile-gds tile-abstract
	@mkdir -p $(TILE_HANDOFF)/timing
	install -C -m 644 $(TILE_DIR)/final.gds $(TILE_HANDOFF)/beam_tile.gds
	install -C -m 644 $(TILE_DIR)/final.v $(TILE_HANDOFF)/beam_tile.v
	install -C -m 644 $(TILE_DIR)/beam_tile.lef $(TILE_DIR)/beam_tile_ss.lib $(TILE_DIR)/beam_tile_tt.lib \
	    $(TILE_DIR)/beam_tile_ff.lib $(TILE_MODE_SDC) $(TILE_HANDOFF)/
	for corner in ss tt ff; do \
	    install -C -m 644 $(TILE_DIR)/abstract_$$corner.spef $(TILE_HANDOFF)/beam_tile_$$corner.spef || exit 1; \
	done
	@$(call tile_timing,func_ss)
	@$(call tile_timing,func_ff)
	@$(call tile_timing,shift_ss)
	@$(call tile_timing,shift_ff)
	$(PYTHON) scripts/handoff_manifest.py --folder $(TILE_HANDOFF) --title "$(TILE_HANDOFF_TITLE)" \
	    --stage $(TILE_DIR)/gds.stamp beam_tile.gds \
	    --stage $(TILE_DIR)/final.stamp beam_tile.v \
	    --stage $(TILE_DIR)/abstract_ss.stamp beam_tile.lef beam_tile_ss.lib beam_tile_ss.spef \
	    --stage $(TILE_DIR)/abstract_tt.stamp beam_tile_tt.lib beam_tile_tt.spef \
	    --stage $(TILE_DIR)/abstract_ff.stamp beam_tile_ff.lib beam_tile_ff.spef \
	    $(foreach run,$(TILE_TIMING),--stage $(TILE_DIR)/timing_$(run).stamp timing/beam_tile_$(run).rpt timing/beam_tile_$(run).sdc) \
	    --committed $(TILE_MODE_SDC) \
	    --note "The kit has one set of extraction rules, so the SPEF of each corner holds the same extraction, written in that corner's session." \
	    --note "timing/*.sdc are the constraints as the timer held them in each report's session, with the reference pins of the port budgets resolved." \
	    --note "Read as they stand, the mode SDC files give the constraints that sign-off times. The flow sets flow_timing_view to write the Liberty views without port drivers, and flow_scan_free to leave scan_en free in layout and in the Liberty views."

# sign-off of the routed tile's layout and timing, without the testbench
tile-signoff-layout: tile-gds
	signoff run signoff/beam_tile.toml --only slack,electrical,clocks,routing,placement,grid,antenna \
	    --out $(BUILD)/signoff/beam_tile-layout -j $(THREADS)

# through global placement, the stitched netlist against the RTL, and the
# floorplan targets on the placed tile
ci-tile: tile-checks tile-equivalence tile-floorplan-check

tile-equivalence: tile-stitch
	@$(STAGE) -d $(TILE_DIR) -n equivalence -o "" \
	    -i "$(TILE_DIR)/stitch.v $(TILE_DIR)/stages $(TILE_RTL) $(EQUIVALENCE_INPUTS)" -- \
	    env EQUIV_CLOCKS=core_clk EQUIV_CONSTANTS=scan_en=0 EQUIV_REMOVE=scan_out \
	    $(EQUIVALENCE_RUN) $(TILE) $(TILE_DIR)/stitch.v $(TILE_DIR)/stages $(TILE_DIR)/equivalence $(TILE_RTL)

tile-floorplan-check: tile-placed
	@$(call floorplan_check,$(TILE),tile,$(TILE_DIR)/placed.odb)

test-check-floorplan: tile-placed
	scripts/test_check_floorplan.sh $(TILE) tile $(TILE_DIR)/placed.odb $(TILE_DIR)/test_check_floorplan $(PNR_RUN)

test-flow-checks: tile-stitch
	scripts/test_flow_checks.sh $(TILE) tile $(beam_tile_SDC) $(TILE_DIR)/stitch.odb $(TILE_DIR)/test_flow_checks $(PNR_RUN)
