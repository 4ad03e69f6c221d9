# The project's own checks on the 1.2 GHz grade's routed levels, with the
# grade's design file, constraints and limits, release 1.2's patched RTL and
# testbench, and the testbench at the grade's core clock.

ifeq ($(GRADE),)

GRADE_CHECKS_DIR := $(GRADE_BUILD)/checks
GRADE_PERIOD_NS = $(shell $(PYTHON) -c 'import json; print(next(clock["period_ns"] for clock in json.load(open("$(GRADE_DESIGN)"))["clocks"] if clock["port"] == "core_clk"))')
GRADE_LIMITS := signoff/rumonge_bfn_$(GRADE_NAME).limits.toml

# The flat timing check edits a copy of the top's constraints, and the
# grade's own file sources the 1.125 GHz file beside it by its own path. So
# the check reads a copy of each grade file with that file written in at
# its source line.
GRADE_FLAT_SDC_DIR := $(GRADE_CHECKS_DIR)/constraints
GRADE_FLAT_SDC = $(foreach mode,func shift,$(GRADE_FLAT_SDC_DIR)/rumonge_bfn_$(GRADE_NAME).$(mode).sdc)

# Each check of flow/checks.mk runs in a make of its own with the grade's
# build folder, so every stage of releases 1.0 to 1.2 keeps its recipe and
# its stamp. In that make the levels are those of the grade, and the
# constraints are the grade's files.
GRADE_CHECK_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) GRADE=$(GRADE_NAME) \
    CHECKS_DIR=$(GRADE_CHECKS_DIR) CHECK_TOP_DIR=$(GRADE_TOP_DIR) CHECK_DESIGN=$(GRADE_DESIGN) \
    CHECK_BENCH_DIR=$(REPAIR_SRC)/tb CHECK_PLUSARGS=+period_ns=$(GRADE_PERIOD_NS) CHECK_LIMITS=$(GRADE_LIMITS) \
    FLAT_SDC_func=$(word 1,$(GRADE_FLAT_SDC)) FLAT_SDC_shift=$(word 2,$(GRADE_FLAT_SDC))

.PHONY: checks-$(GRADE_NAME) check-operand-hold-$(GRADE_NAME) check-power-$(GRADE_NAME) \
        check-flat-timing-$(GRADE_NAME) check-floorplan-tile-$(GRADE_NAME) check-floorplan-top-$(GRADE_NAME) \
        check-lef-tile-$(GRADE_NAME) check-lef-top-$(GRADE_NAME) test-checks-$(GRADE_NAME) test-compare-lef \
        test-check-floorplan-$(GRADE_NAME) test-check-flat-timing-$(GRADE_NAME) test-check-bench-clock-$(GRADE_NAME)

# Every check, with the cell models first, so that checks run side by side
# find them up to date. The list comes from flow/checks.mk, which is read
# after this file.
GRADE_OWN_CHECKS := check-floorplan-tile-$(GRADE_NAME) check-floorplan-top-$(GRADE_NAME) \
    check-lef-tile-$(GRADE_NAME) check-lef-top-$(GRADE_NAME)
checks-$(GRADE_NAME):
	@$(MAKE) --no-print-directory check-cells-$(GRADE_NAME)
	@$(MAKE) --no-print-directory $(addsuffix -$(GRADE_NAME),$(CHECKS)) $(GRADE_OWN_CHECKS)

# check-slvt-1200mhz and so on: one check of flow/checks.mk on the grade
check-%-$(GRADE_NAME): repair-src
	$(GRADE_CHECK_MAKE) check-$*

# The testbench must have run at the grade's clock.
# $(call grade_bench_clock,LOGS,CHECKS): every log names that clock, or each
# check fails
grade_bench_clock = for log in $(1); do grep -q "^run .*, core clock $(GRADE_PERIOD_NS) ns," $$log || \
    { for check in $(2); do echo "CHECK $$check FAIL $$log does not run at $(GRADE_PERIOD_NS) ns"; done; exit 1; }; done
check-operand-hold-$(GRADE_NAME): repair-src
	$(GRADE_CHECK_MAKE) check-operand-hold
	@$(call grade_bench_clock,$(GRADE_CHECKS_DIR)/operand_hold/run.log,operand_hold)
check-power-$(GRADE_NAME): repair-src
	$(GRADE_CHECK_MAKE) check-power
	@$(call grade_bench_clock,$(GRADE_CHECKS_DIR)/power/activity/*.log,idle_power partial_load_power)

check-flat-timing-$(GRADE_NAME): repair-src
	@mkdir -p $(GRADE_FLAT_SDC_DIR)
	@for mode in func shift; do \
	    base=constraints/rumonge_bfn.$$mode.sdc; \
	    awk -v base=$$base -v name=$$(basename $$base) \
	        'index($$0, "[info script]") && $$1 == "source" && $$NF == name "]" { while ((getline line < base) > 0) print line; read++; next } \
	         { print } END { exit read != 1 }' \
	        constraints/rumonge_bfn_$(GRADE_NAME).$$mode.sdc >$(GRADE_FLAT_SDC_DIR)/rumonge_bfn_$(GRADE_NAME).$$mode.sdc || \
	        { echo "flat_timing: constraints/rumonge_bfn_$(GRADE_NAME).$$mode.sdc does not source $$base once"; \
	          echo "CHECK flat_timing_$$mode FAIL cannot run"; exit 1; }; \
	done
	$(GRADE_CHECK_MAKE) check-flat-timing

# Floorplan and scan targets on both routed levels. The Makefile's
# floorplan_check reads the grade's settings files while GRADE and its
# suffix are set, here for these targets alone.
GRADE_FLOORPLAN_TARGETS := check-floorplan-tile-$(GRADE_NAME) check-floorplan-top-$(GRADE_NAME) \
    test-check-floorplan-$(GRADE_NAME)
$(GRADE_FLOORPLAN_TARGETS): GRADE := $(GRADE_NAME)
$(GRADE_FLOORPLAN_TARGETS): grade_suffix := _$(GRADE_NAME)

# $(call grade_floorplan,LEVEL,FLOW_DIR,DATABASE,WORK): the check and its verdict
grade_floorplan = \
    log=$(4)/logs/floorplan_check.log; \
    test -f $(3) || { echo "CHECK floorplan_$(1) FAIL cannot run: no $(3)"; exit 1; }; \
    if $(call floorplan_check,$(1),$(2),$(3),$(4)); then \
        figure=$$(sed -n 's/^check_floorplan: pass \(aspect\|utilization\|port_reach\): //p' $$log | \
            awk '{ printf "%s%s", separator, $$0; separator = ", " }'); \
        chains=$$(grep -c '^check_floorplan: pass scan: chain ' $$log); \
        noun=chains; [ "$$chains" -eq 1 ] && noun=chain; \
        echo "CHECK floorplan_$(1) PASS $$figure, $$chains $$noun"; \
    else \
        faults=$$(sed -n 's/^check_floorplan: $(1) FAILED, \([0-9]*\) faults$$/\1/p' $$log 2>/dev/null); \
        if [ -z "$$faults" ]; then \
            echo "CHECK floorplan_$(1) FAIL cannot run, see $$log"; \
        else \
            noun=faults; [ "$$faults" -eq 1 ] && noun=fault; \
            echo "CHECK floorplan_$(1) FAIL $$faults $$noun, first $$(grep -m 1 '^check_floorplan: FAIL ' $$log | cut -d' ' -f3-)"; \
        fi; \
        exit 1; \
    fi
check-floorplan-tile-$(GRADE_NAME):
	@$(call grade_floorplan,beam_tile,tile,$(GRADE_TILE_DIR)/final.odb,$(GRADE_CHECKS_DIR)/floorplan_beam_tile)
check-floorplan-top-$(GRADE_NAME):
	@$(call grade_floorplan,rumonge_bfn,top,$(GRADE_TOP_DIR)/final.odb,$(GRADE_CHECKS_DIR)/floorplan_rumonge_bfn)

# Both levels' LEF views against release 1.2's in outline and pins
COMPARE_LEF := $(PYTHON) scripts/compare_lef.py
check-lef-tile-$(GRADE_NAME):
	$(COMPARE_LEF) --level beam_tile $(TILE_DIR)/beam_tile.lef $(GRADE_TILE_DIR)/beam_tile.lef
check-lef-top-$(GRADE_NAME):
	$(COMPARE_LEF) --level rumonge_bfn $(REPAIR_TOP_DIR)/rumonge_bfn.lef $(GRADE_TOP_DIR)/rumonge_bfn.lef

# Bad inputs of the new checks
test-checks-$(GRADE_NAME): test-compare-lef test-check-floorplan-$(GRADE_NAME) test-check-flat-timing-$(GRADE_NAME) \
    test-check-bench-clock-$(GRADE_NAME)

# the operand hold's log with the testbench at the 1.125 GHz clock
BENCH_CLOCK_TEST := $(GRADE_CHECKS_DIR)/tests/bench_clock
test-check-bench-clock-$(GRADE_NAME): check-operand-hold-$(GRADE_NAME)
	@rm -rf $(BENCH_CLOCK_TEST) && mkdir -p $(BENCH_CLOCK_TEST)
	sed 's/, core clock $(GRADE_PERIOD_NS) ns,/, core clock 0.889 ns,/' $(GRADE_CHECKS_DIR)/operand_hold/run.log \
	    >$(BENCH_CLOCK_TEST)/run.log
	$(EXPECT_FAIL) operand_hold $(BENCH_CLOCK_TEST)/expect.log -- \
	    sh -c '$(call grade_bench_clock,$(BENCH_CLOCK_TEST)/run.log,operand_hold)'

# The tile's LEF passes against itself. A copy with the first pin's first
# shape moved by one M5 track and the second pin removed must fail on both,
# and so must a copy with a statement that the compare does not know.
LEF_TEST := $(GRADE_CHECKS_DIR)/tests/lef
LEF_REFERENCE = $(TILE_DIR)/beam_tile.lef
test-compare-lef:
	@rm -rf $(LEF_TEST) && mkdir -p $(LEF_TEST)
	$(COMPARE_LEF) --level beam_tile $(LEF_REFERENCE) $(LEF_REFERENCE) >$(LEF_TEST)/same.log
	awk '/^  PIN / { pins++ } pins == 2 { if ($$0 ~ /^  END /) pins++; next } \
	     pins == 1 && !moved && $$1 == "RECT" { $$2 += 0.288; $$4 += 0.288; moved = 1; $$0 = "        " $$0 } { print }' \
	    $(LEF_REFERENCE) >$(LEF_TEST)/moved_removed.lef
	@first=$$(sed -n 's/^  PIN //p' $(LEF_REFERENCE) | sed -n 1p); second=$$(sed -n 's/^  PIN //p' $(LEF_REFERENCE) | sed -n 2p); \
	    $(EXPECT_FAIL) lef_beam_tile $(LEF_TEST)/moved_removed.log -- \
	        $(COMPARE_LEF) --level beam_tile $(LEF_REFERENCE) $(LEF_TEST)/moved_removed.lef || exit 1; \
	    grep -qF "differs: pin $$first on M5: 1 shape not in the reference" $(LEF_TEST)/moved_removed.log && \
	    grep -qF "differs: pin $$second is missing" $(LEF_TEST)/moved_removed.log || \
	        { echo "test-compare-lef: $(LEF_TEST)/moved_removed.log does not name both faults"; exit 1; }
	awk '{ print } /^  PIN / && !added { print "    PLACEMENT 1 ;"; added = 1 }' $(LEF_REFERENCE) >$(LEF_TEST)/unread.lef
	$(EXPECT_FAIL) lef_beam_tile $(LEF_TEST)/unread.log -- \
	    $(COMPARE_LEF) --level beam_tile $(LEF_REFERENCE) $(LEF_TEST)/unread.lef
	@grep -q '^compare_lef: cannot read .*unread.lef line [0-9]*: PLACEMENT 1 ;' $(LEF_TEST)/unread.log || \
	    { echo "test-compare-lef: $(LEF_TEST)/unread.log does not fail on the unknown line"; exit 1; }

# The floorplan check on the grade's routed levels. The tile fails with a
# fixed outline whose ceiling lies under its utilization, and with a scan
# chain cut behind the inverter pairs of its routed netlist; the top fails
# on a pin moved off its edge, a cell in the edge band and a chain cut.
GRADE_FLOORPLAN_TEST := $(GRADE_CHECKS_DIR)/tests/floorplan
# $(call grade_floorplan_expect,LEVEL,SETTINGS,DATABASE,WORK,RULE)
grade_floorplan_expect = \
    $(EXPECT_FAIL) floorplan_$(1) $(4)/check.log -- sh -c "env CHECK_LEVEL=$(1) CHECK_DB=$(3) CHECK_SETTINGS=$(2) \
        $(PNR_RUN) scripts/check_floorplan.tcl >$(4)/floorplan.log 2>&1; status=\$$?; \
        grep -m 1 '^check_floorplan: FAIL ' $(4)/floorplan.log | sed 's/^check_floorplan: /CHECK floorplan_$(1) /'; \
        exit \$$status" && \
    grep -q "^check_floorplan: FAIL $(5):" $(4)/floorplan.log || \
        { echo "test-check-floorplan-$(GRADE_NAME): $(4) does not fail on rule $(5)"; exit 1; }
# $(call grade_floorplan_mutation,NAME,GOOD,WORK): a bad copy from the floorplan check's own cases
grade_floorplan_mutation = mkdir -p $(3) && \
    env MUTATION=$(1) GOOD_DB=$(2) BAD_DB=$(3)/final.odb $(PNR_RUN) tests/cases/check_floorplan/mutations.tcl \
        >$(3)/mutation.log 2>&1 || { echo "test-check-floorplan-$(GRADE_NAME): could not make $(1), see $(3)/mutation.log"; exit 1; }
test-check-floorplan-$(GRADE_NAME):
	@rm -rf $(GRADE_FLOORPLAN_TEST) && mkdir -p $(GRADE_FLOORPLAN_TEST)/ceiling
	@sed 's/^set fixed_outline_utilization .*/set fixed_outline_utilization 0.60/' $(call level_settings,tile) \
	    >$(GRADE_FLOORPLAN_TEST)/ceiling/settings.tcl
	@cmp -s $(call level_settings,tile) $(GRADE_FLOORPLAN_TEST)/ceiling/settings.tcl && \
	    { echo "test-check-floorplan-$(GRADE_NAME): $(call level_settings,tile) sets no fixed_outline_utilization"; exit 1; } || true
	@$(call grade_floorplan_expect,beam_tile,$(GRADE_FLOORPLAN_TEST)/ceiling/settings.tcl,$(GRADE_TILE_DIR)/final.odb,$(GRADE_FLOORPLAN_TEST)/ceiling,utilization)
	@$(call grade_floorplan_mutation,chain_cut,$(GRADE_TILE_DIR)/final.odb,$(GRADE_FLOORPLAN_TEST)/tile_chain_cut)
	@$(call grade_floorplan_expect,beam_tile,$(call level_settings,tile),$(GRADE_FLOORPLAN_TEST)/tile_chain_cut/final.odb,$(GRADE_FLOORPLAN_TEST)/tile_chain_cut,scan)
	@for case in pin_west:pins keepout:keepout chain_cut:scan; do \
	    name=$${case%%:*}; rule=$${case#*:}; work=$(GRADE_FLOORPLAN_TEST)/top_$$name; \
	    $(call grade_floorplan_mutation,$$name,$(GRADE_TOP_DIR)/final.odb,$$work); \
	    $(call grade_floorplan_expect,rumonge_bfn,$(call level_settings,top),$$work/final.odb,$$work,$$rule); \
	done

# The grade's functional constraints with a core period of 400 ps must miss
# setup in flat timing, so that the check is seen to read the grade's file.
GRADE_FLAT_TEST := $(GRADE_CHECKS_DIR)/tests/flat_timing
test-check-flat-timing-$(GRADE_NAME): check-flat-timing-$(GRADE_NAME)
	@rm -rf $(GRADE_FLAT_TEST) && mkdir -p $(GRADE_FLAT_TEST)
	sed 's/^set ::core_period [0-9.]*$$/set ::core_period 400/' $(word 1,$(GRADE_FLAT_SDC)) \
	    >$(GRADE_FLAT_TEST)/rumonge_bfn_$(GRADE_NAME).func.sdc
	@! cmp -s $(word 1,$(GRADE_FLAT_SDC)) $(GRADE_FLAT_TEST)/rumonge_bfn_$(GRADE_NAME).func.sdc || \
	    { echo "test-check-flat-timing-$(GRADE_NAME): no core period to change in $(word 1,$(GRADE_FLAT_SDC))"; exit 1; }
	$(EXPECT_FAIL) flat_timing_func $(GRADE_FLAT_TEST)/fast_clock.log -- \
	    $(GRADE_CHECK_MAKE) check-flat-timing CHECKS_DIR=$(GRADE_FLAT_TEST) \
	    FLAT_SDC_func=$(GRADE_FLAT_TEST)/rumonge_bfn_$(GRADE_NAME).func.sdc
	@grep -Eq '^CHECK flat_timing_func FAIL between registers: setup SS -' $(GRADE_FLAT_TEST)/fast_clock.log || \
	    { echo "test-check-flat-timing-$(GRADE_NAME): $(GRADE_FLAT_TEST)/fast_clock.log does not miss setup between registers"; exit 1; }

endif
