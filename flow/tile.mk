# beam_tile: synthesis, floorplan, scan and placement

TILE          := beam_tile
TILE_DIR      := $(BUILD)/$(TILE)
TILE_RTL      ?= rtl/beam_tile.sv $(sort $(wildcard rtl/tile_*.sv)) rtl/bfn_clock_gate.sv
beam_tile_SDC := constraints/beam_tile.func.sdc

.PHONY: tile tile-synth tile-floorplan tile-scan tile-place tile-stitch tile-checks tile-placed \
        tile-abstract tile-equivalence tile-floorplan-check ci-tile test-check-floorplan test-flow-checks

tile: tile-placed tile-abstract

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

# abstract and timing views for the top, one corner a session
tile-abstract: tile-placed
	@$(call pnr_stage,$(TILE),tile,abstract_ss,$(TILE_DIR)/placed.odb,$(TILE_DIR)/beam_tile.lef $(TILE_DIR)/beam_tile_ss.lib,abstract)
	@$(call pnr_stage,$(TILE),tile,abstract_ff,$(TILE_DIR)/placed.odb,$(TILE_DIR)/beam_tile_ff.lib,abstract)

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
