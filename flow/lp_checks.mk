# The project's own checks on the low-power version's routed levels, with
# its design file, constraints and limits, and release 1.2's patched RTL and
# testbench with the power patches.

ifeq ($(GRADE),)

LP_CHECKS_DIR := $(LP_BUILD)/checks
LP_DESIGN     := designs/rumonge_bfn_lp.json
LP_LIMITS     := signoff/rumonge_bfn_lp.limits.toml

# The flat timing check edits a copy of the top's constraints, and the
# version's file sources release 1.2's beside it, so the check reads a copy
# with that file written in at its source line, as for the grade.
LP_FLAT_SDC_DIR := $(LP_CHECKS_DIR)/constraints
LP_FLAT_SDC = $(foreach mode,func shift,$(LP_FLAT_SDC_DIR)/rumonge_bfn_lp.$(mode).sdc)

# The checks' make takes the version's own RTL and synthesis settings from
# LP_MAKE. A check or hand-off target that reaches a stage of either level
# with other settings would build that level again without the power patch
# or the price on power.
LP_CHECK_MAKE = $(LP_MAKE) \
    CHECKS_DIR=$(LP_CHECKS_DIR) CHECK_TOP_DIR=$(LP_TOP_DIR) CHECK_DESIGN=$(LP_DESIGN) \
    CHECK_BENCH_DIR=$(LP_SRC)/tb CHECK_LIMITS=$(LP_LIMITS) \
    FLAT_SDC_func=$(word 1,$(LP_FLAT_SDC)) FLAT_SDC_shift=$(word 2,$(LP_FLAT_SDC))

LP_OWN_CHECKS := check-floorplan-tile-lp check-floorplan-top-lp check-lef-tile-lp check-lef-top-lp check-load-gate-lp

.PHONY: checks-lp check-floorplan-tile-lp check-floorplan-top-lp check-lef-tile-lp check-lef-top-lp \
        check-flat-timing-lp test-checks-lp test-check-floorplan-lp test-power-breakdown lp-analysis lp-analysis-1.2 \
        check-load-gate-lp test-check-load-gate-lp

checks-lp:
	@$(MAKE) --no-print-directory check-cells-lp
	@$(MAKE) --no-print-directory $(addsuffix -lp,$(CHECKS)) $(LP_OWN_CHECKS)

# check-slvt-lp and so on: one check of flow/checks.mk on the version
check-%-lp: lp-src
	$(LP_CHECK_MAKE) check-$*

check-flat-timing-lp: lp-src
	@mkdir -p $(LP_FLAT_SDC_DIR)
	@for mode in func shift; do \
	    base=constraints/rumonge_bfn.$$mode.sdc; \
	    awk -v base=$$base -v name=$$(basename $$base) \
	        'index($$0, "[info script]") && $$1 == "source" && $$NF == name "]" { while ((getline line < base) > 0) print line; read++; next } \
	         { print } END { exit read != 1 }' \
	        constraints/rumonge_bfn_lp.$$mode.sdc >$(LP_FLAT_SDC_DIR)/rumonge_bfn_lp.$$mode.sdc || \
	        { echo "flat_timing: constraints/rumonge_bfn_lp.$$mode.sdc does not source $$base once"; \
	          echo "CHECK flat_timing_$$mode FAIL cannot run"; exit 1; }; \
	done
	$(LP_CHECK_MAKE) check-flat-timing

# Floorplan checks of both routed levels with the version's settings files
LP_FLOORPLAN_TARGETS := check-floorplan-tile-lp check-floorplan-top-lp test-check-floorplan-lp
$(LP_FLOORPLAN_TARGETS): GRADE := lp
$(LP_FLOORPLAN_TARGETS): grade_suffix := _lp
check-floorplan-tile-lp:
	@$(call grade_floorplan,beam_tile,tile,$(LP_TILE_DIR)/final.odb,$(LP_CHECKS_DIR)/floorplan_beam_tile)
check-floorplan-top-lp:
	@$(call grade_floorplan,rumonge_bfn,top,$(LP_TOP_DIR)/final.odb,$(LP_CHECKS_DIR)/floorplan_rumonge_bfn)

# Both levels' LEF views against release 1.2's in outline and pins
check-lef-tile-lp:
	$(COMPARE_LEF) --level beam_tile $(TILE_DIR)/beam_tile.lef $(LP_TILE_DIR)/beam_tile.lef
check-lef-top-lp:
	$(COMPARE_LEF) --level rumonge_bfn $(REPAIR_TOP_DIR)/rumonge_bfn.lef $(LP_TOP_DIR)/rumonge_bfn.lef

# The routed tile must hold the weight load register's gate of eco/lp, the
# one cell that only the version's RTL gives.
LOAD_GATE_NETLIST ?= $(LP_TILE_DIR)/final.v
check-load-gate-lp:
	@test -s $(LOAD_GATE_NETLIST) || { echo "CHECK load_gate_lp FAIL no netlist $(LOAD_GATE_NETLIST)"; exit 1; }
	@gates=$$(grep -c 'u_load_gate\.' $(LOAD_GATE_NETLIST)); \
	if [ "$$gates" -ge 1 ]; then echo "CHECK load_gate_lp PASS $(LOAD_GATE_NETLIST) holds the weight load gate"; \
	else echo "CHECK load_gate_lp FAIL $(LOAD_GATE_NETLIST) has no weight load gate (u_load_gate), so it was built without eco/lp"; exit 1; fi

# The tile's floorplan check must fail on an outline other than release
# 1.2's, and on a floor over the utilization that the version's cells give.
LP_FLOORPLAN_TEST := $(LP_CHECKS_DIR)/tests/floorplan
test-checks-lp: test-check-floorplan-lp test-power-breakdown test-check-load-gate-lp
LOAD_GATE_TEST := $(LP_CHECKS_DIR)/tests/load_gate
test-check-load-gate-lp:
	@rm -rf $(LOAD_GATE_TEST) && mkdir -p $(LOAD_GATE_TEST)
	grep -v 'u_load_gate\.' $(LP_TILE_DIR)/final.v >$(LOAD_GATE_TEST)/no_gate.v
	$(EXPECT_FAIL) load_gate_lp $(LOAD_GATE_TEST)/no_gate.log -- \
	    $(MAKE) --no-print-directory check-load-gate-lp LOAD_GATE_NETLIST=$(LOAD_GATE_TEST)/no_gate.v
test-check-floorplan-lp:
	@rm -rf $(LP_FLOORPLAN_TEST) && mkdir -p $(LP_FLOORPLAN_TEST)/outline $(LP_FLOORPLAN_TEST)/floor
	@sed 's/^set fixed_outline {62.802 41.850}$$/set fixed_outline {62.802 42.120}/' $(call level_settings,tile) \
	    >$(LP_FLOORPLAN_TEST)/outline/settings.tcl
	@! cmp -s $(call level_settings,tile) $(LP_FLOORPLAN_TEST)/outline/settings.tcl || \
	    { echo "test-check-floorplan-lp: $(call level_settings,tile) sets no outline of 62.802 x 41.850 um"; exit 1; }
	@$(call grade_floorplan_expect,beam_tile,$(LP_FLOORPLAN_TEST)/outline/settings.tcl,$(LP_TILE_DIR)/final.odb,$(LP_FLOORPLAN_TEST)/outline,outline)
	@sed 's/^set fixed_outline_floor .*/set fixed_outline_floor 0.65/' $(call level_settings,tile) \
	    >$(LP_FLOORPLAN_TEST)/floor/settings.tcl
	@! cmp -s $(call level_settings,tile) $(LP_FLOORPLAN_TEST)/floor/settings.tcl || \
	    { echo "test-check-floorplan-lp: $(call level_settings,tile) sets no fixed_outline_floor"; exit 1; }
	@$(call grade_floorplan_expect,beam_tile,$(LP_FLOORPLAN_TEST)/floor/settings.tcl,$(LP_TILE_DIR)/final.odb,$(LP_FLOORPLAN_TEST)/floor,utilization)

# Hand-off views of both levels: the tile's as for release 1.0, and the
# top's with the power check's reports of the version
.PHONY: handoff-lp
handoff-lp: lp-tile-handoff lp-top-gds lp-top-abstract
	@$(LP_CHECK_MAKE) TOP_RTL="$(REPAIR_RTL)" top-handoff-1.0 \
	    TOP_HANDOFF_TITLE="rumonge_bfn hand-off, low-power version (release 1.5)" TOP_HANDOFF_POWER_RUN=check-power-lp

TOP_ALL += handoff-lp

# Power of the routed levels by unit and cell class, on the workload run's
# activity from the power check: release 1.2's levels (check-power-symbol)
# and the version's (check-power-lp).
# $(call power_breakdown,POWER_DIR,TILE_SDC,TOP_SDC,OUT,TITLE)
power_breakdown = mkdir -p $(4) && \
    tiles=$$(sed -n 's/^ *beam_tile \\\{0,1\}\([^ ]*\) .*/\1/p' $(1)/inputs/top.final.v | sed 's|^|TOP/rumonge_bfn_tb/dut/|' | tr '\n' ' ') && \
    test -n "$$tiles" && \
    env CHECK_DB=$(1)/inputs/tile.final.odb CHECK_SDC=$(2) CHECK_SPEF=$(1)/inputs/tile.abstract_tt.spef CHECK_CLOCKED=1 \
        CHECK_SCOPES="$$tiles" CHECK_ACTIVITY=$(1)/activity/workload.saif CHECK_OUT=$(4)/tile.tsv \
        $(PNR_RUN) scripts/power_breakdown.tcl >$(4)/tile.log 2>&1 && \
    env CHECK_DB=$(1)/inputs/top.final.odb CHECK_SDC=$(3) CHECK_SPEF=$(1)/inputs/top.abstract_ss.spef CHECK_CLOCKED=1 \
        CHECK_SCOPES=TOP/rumonge_bfn_tb/dut CHECK_ACTIVITY=$(1)/activity/workload.saif CHECK_OUT=$(4)/top.tsv \
        CHECK_MACRO_LIBS="$(CHECK_MACRO_LIBS)" $(PNR_RUN) scripts/power_breakdown.tcl >$(4)/top.log 2>&1 && \
    $(PYTHON) scripts/power_breakdown.py $(4)/tile.tsv --level tile --scale 16 --title "$(5): beam_tile, mean of 16 instances, mW" >$(4)/tile.txt && \
    $(PYTHON) scripts/power_breakdown.py $(4)/top.tsv --level top --title "$(5): rumonge_bfn's own cells, mW" >$(4)/top.txt && \
    cat $(4)/tile.txt $(4)/top.txt
# The breakdown must fail on the version's top with the cone and driver
# columns emptied, which leaves most of its power with no unit, and on a
# table without its header.
BREAKDOWN_TEST := $(LP_CHECKS_DIR)/tests/breakdown
test-power-breakdown: lp-analysis
	@rm -rf $(BREAKDOWN_TEST) && mkdir -p $(BREAKDOWN_TEST)
	awk -F'\t' -v OFS='\t' 'NR > 1 { $$6 = ""; $$7 = "" } { print }' $(LP_BUILD)/analysis/lp/top.tsv >$(BREAKDOWN_TEST)/no_units.tsv
	$(EXPECT_FAIL) power_breakdown $(BREAKDOWN_TEST)/no_units.log -- \
	    $(PYTHON) scripts/power_breakdown.py $(BREAKDOWN_TEST)/no_units.tsv --level top --title test
	@grep -q '^power_breakdown: .* mW is not attributed to a unit' $(BREAKDOWN_TEST)/no_units.log || \
	    { echo "test-power-breakdown: $(BREAKDOWN_TEST)/no_units.log does not fail on the unattributed power"; exit 1; }
	tail -n +2 $(LP_BUILD)/analysis/lp/top.tsv >$(BREAKDOWN_TEST)/no_header.tsv
	$(EXPECT_FAIL) power_breakdown $(BREAKDOWN_TEST)/no_header.log -- \
	    $(PYTHON) scripts/power_breakdown.py $(BREAKDOWN_TEST)/no_header.tsv --level top --title test
	@grep -q '^power_breakdown: .* has no table of instances' $(BREAKDOWN_TEST)/no_header.log || \
	    { echo "test-power-breakdown: $(BREAKDOWN_TEST)/no_header.log does not fail on the missing header"; exit 1; }

lp-analysis-1.2: check-power-symbol
	@$(call power_breakdown,$(SYMBOL_CHECKS_DIR)/power,$(beam_tile_SDC),$(rumonge_bfn_SDC),$(LP_BUILD)/analysis/1.2,release 1.2 workload run)
lp-analysis: check-power-lp
	@$(call power_breakdown,$(LP_CHECKS_DIR)/power,constraints/beam_tile_lp.func.sdc,constraints/rumonge_bfn_lp.func.sdc,$(LP_BUILD)/analysis/lp,low-power version workload run)

endif
