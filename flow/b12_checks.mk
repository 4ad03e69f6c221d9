# The project's own checks on the 12-beam derivative: its routed top, the
# derivative's copy of the RTL, testbench and check benches, its limits, and
# release 1.2's tile as it stands in the tile's build.

ifeq ($(GRADE)$(VARIANT),)

B12_TOP       ?= rumonge_bfn_b12
B12_TOP_DIR   ?= $(BUILD)/b12/$(B12_TOP)
B12_SRC       ?= $(BUILD)/b12/src
B12_DESIGN    ?= designs/rumonge_bfn_b12.json
B12_CHECKS_DIR := $(BUILD)/b12/checks
B12_SETTINGS  := flow/top/settings_b12.tcl
B12_LIMITS    := signoff/rumonge_bfn_b12.limits.toml
B12_TILES     := 12
B12_CHAINS    := 18

# The flat timing check edits a copy of the top's constraints, and the
# derivative's files source the top's own beside them by their own path,
# so the check reads a copy of each with that file written in.
B12_FLAT_SDC_DIR := $(B12_CHECKS_DIR)/constraints
B12_FLAT_SDC = $(foreach mode,func shift,$(B12_FLAT_SDC_DIR)/$(B12_TOP).$(mode).sdc)

# Each check of flow/checks.mk runs in a make of its own on the
# derivative's folders, so every stage of releases 1.0 to 1.3 keeps its
# recipe and its stamp. The power check reads the derivative's functional
# constraints in place of the top's.
B12_CHECK_VARS = CHECKS_DIR=$(B12_CHECKS_DIR) CHECK_TOP_DIR=$(B12_TOP_DIR) \
    CHECK_DESIGN=$(B12_DESIGN) CHECK_BENCH_DIR=$(B12_SRC)/tb CHECK_BENCHES_DIR=$(B12_SRC)/tb/checks \
    CHECK_LIMITS=$(B12_LIMITS) CHECK_TOP_MODULE=$(B12_TOP) \
    rumonge_bfn_SDC=constraints/$(B12_TOP).func.sdc \
    rumonge_bfn_SDC_BASE="constraints/rumonge_bfn.func.sdc constraints/rumonge_bfn.shift.sdc" \
    FLAT_SDC_func=$(word 1,$(B12_FLAT_SDC)) FLAT_SDC_shift=$(word 2,$(B12_FLAT_SDC))
B12_CHECK_MAKE = $(MAKE) --no-print-directory $(B12_CHECK_VARS)
B12_CHECKS := $(addsuffix -b12,$(CHECKS))

.PHONY: checks-b12 check-cells-b12 check-floorplan-b12 $(B12_CHECKS)

# every check, with the cell models first, so that checks run side by side
# find them up to date
checks-b12:
	@$(MAKE) --no-print-directory check-cells-b12
	@$(MAKE) --no-print-directory $(B12_CHECKS) check-floorplan-b12

# check-slvt-b12 and so on: one check of flow/checks.mk on the derivative
B12_OWN_RECIPES := check-scan-flush-top-b12 check-power-b12 check-flat-timing-b12
$(filter-out $(B12_OWN_RECIPES),$(B12_CHECKS)) check-cells-b12: %-b12: b12-src
	$(MAKE) --no-print-directory $(B12_CHECK_VARS) $*

# The flush goes through every chain that the top's netlist holds, and the
# derivative must hold all of its chains.
check-scan-flush-top-b12: b12-src
	$(MAKE) --no-print-directory $(B12_CHECK_VARS) check-scan-flush-top
	@chains=$$(grep -c '^chain ' $(B12_CHECKS_DIR)/scan_flush_$(B12_TOP)/chains.txt); \
	    test "$$chains" -eq $(B12_CHAINS) || \
	    { echo "CHECK scan_flush_$(B12_TOP) FAIL $$chains chains traced, not $(B12_CHAINS)"; exit 1; }

# The power figures must come from the netlists at 12 tiles.
check-power-b12: b12-src
	$(MAKE) --no-print-directory $(B12_CHECK_VARS) check-power
	@grep -q '^beam_tile cells ($(B12_TILES) instances)' $(B12_CHECKS_DIR)/power/power_summary.txt || \
	    { for check in idle_power partial_load_power; do \
	          echo "CHECK $$check FAIL $(B12_CHECKS_DIR)/power/power_summary.txt holds no $(B12_TILES) tiles"; done; exit 1; }

check-flat-timing-b12: b12-src
	@mkdir -p $(B12_FLAT_SDC_DIR)
	@for mode in func shift; do \
	    base=constraints/rumonge_bfn.$$mode.sdc; \
	    awk -v base=$$base -v name=$$(basename $$base) \
	        'index($$0, "[info script]") && $$1 == "source" && $$NF == name "]" { while ((getline line < base) > 0) print line; read++; next } \
	         { print } END { exit read != 1 }' \
	        constraints/$(B12_TOP).$$mode.sdc >$(B12_FLAT_SDC_DIR)/$(B12_TOP).$$mode.sdc || \
	        { echo "flat_timing: constraints/$(B12_TOP).$$mode.sdc does not source $$base once"; \
	          echo "CHECK flat_timing_$$mode FAIL cannot run"; exit 1; }; \
	done
	$(MAKE) --no-print-directory $(B12_CHECK_VARS) check-flat-timing

# Floorplan, scan and spare cells on the routed database, with the
# derivative's settings
B12_FLOORPLAN_DIR := $(B12_CHECKS_DIR)/floorplan
# $(call b12_floorplan,DATABASE,STAGE_DIR)
b12_floorplan = $(STAGE) -d $(2) -n floorplan_check -o "" \
    -i "scripts/check_floorplan.tcl flow/top/settings.tcl $(B12_SETTINGS) $(1)" -- \
    env CHECK_LEVEL=$(B12_TOP) CHECK_DB=$(1) CHECK_SETTINGS=$(B12_SETTINGS) $(PNR_RUN) scripts/check_floorplan.tcl
check-floorplan-b12:
	@log=$(B12_FLOORPLAN_DIR)/logs/floorplan_check.log; \
	test -f $(B12_TOP_DIR)/final.odb || { echo "CHECK floorplan_$(B12_TOP) FAIL cannot run: no $(B12_TOP_DIR)/final.odb"; exit 1; }; \
	if $(call b12_floorplan,$(B12_TOP_DIR)/final.odb,$(B12_FLOORPLAN_DIR)); then \
	    figure=$$(sed -n 's/^check_floorplan: pass \(aspect\|utilization\|port_reach\): //p' $$log | \
	        awk '{ printf "%s%s", separator, $$0; separator = ", " }'); \
	    chains=$$(grep -c '^check_floorplan: pass scan: chain ' $$log); \
	    spares=$$(sed -n 's/^check_floorplan: pass spares: \([0-9]*\) clusters, .*, farthest \([0-9.]*\) um .*/\1 spare clusters, registers at most \2 um from a spare flop/p' $$log); \
	    echo "CHECK floorplan_$(B12_TOP) PASS $$figure, $$chains chains, $$spares"; \
	else \
	    faults=$$(sed -n 's/^check_floorplan: $(B12_TOP) FAILED, \([0-9]*\) faults$$/\1/p' $$log 2>/dev/null); \
	    if [ -z "$$faults" ]; then \
	        echo "CHECK floorplan_$(B12_TOP) FAIL cannot run, see $$log"; \
	    else \
	        noun=faults; [ "$$faults" -eq 1 ] && noun=fault; \
	        echo "CHECK floorplan_$(B12_TOP) FAIL $$faults $$noun, first $$(grep -m 1 '^check_floorplan: FAIL ' $$log | cut -d' ' -f3-)"; \
	    fi; \
	    exit 1; \
	fi

# Bad inputs. Those of the spare cells run now, on copies of the repaired 16-tile
# top with clusters added; the others need the derivative's layout.
.PHONY: test-checks-b12 test-check-spares test-check-floorplan-spares test-check-clock-gating-spares \
        test-check-flat-timing-spares test-check-floorplan-b12 test-check-clock-gating-b12 test-check-top-module-b12
test-checks-b12: test-check-spares test-check-floorplan-b12 test-check-clock-gating-b12 test-check-top-module-b12 test-b12-equivalence
test-check-spares: test-check-floorplan-spares test-check-clock-gating-spares test-check-flat-timing-spares

B12_TEST_DIR := $(B12_CHECKS_DIR)/tests
FLOORPLAN_MUTATIONS := tests/cases/check_floorplan/spare_mutations.tcl

# $(call b12_mutation,NAMES,GOOD,WORK): a copy of GOOD with the named
# mutations of the floorplan check's cases applied in turn
b12_mutation = mkdir -p $(3) && \
    env MUTATION="$(1)" GOOD_DB=$(2) BAD_DB=$(3)/final.odb $(PNR_RUN) $(FLOORPLAN_MUTATIONS) >$(3)/mutation.log 2>&1 || \
        { echo "$@: could not make $(1), see $(3)/mutation.log"; exit 1; }
# $(call b12_floorplan_expect,LEVEL,SETTINGS,DATABASE,WORK,RULES): the check
# fails on every rule named, or passes where RULES is empty
b12_floorplan_expect = \
    env CHECK_LEVEL=$(1) CHECK_DB=$(3) CHECK_SETTINGS=$(2) $(PNR_RUN) scripts/check_floorplan.tcl >$(4)/floorplan.log 2>&1; \
    status=$$?; \
    if [ -z "$(5)" ]; then \
        test $$status -eq 0 || { echo "$@: $(4) fails the floorplan check, see $(4)/floorplan.log"; exit 1; }; \
        echo "$@: $(4) passes the floorplan check"; \
    else \
        test $$status -ne 0 || { echo "$@: $(4) passes the floorplan check"; exit 1; }; \
        for rule in $(5); do \
            grep -q "^check_floorplan: FAIL $$rule:" $(4)/floorplan.log || \
                { echo "$@: $(4) does not fail on rule $$rule, see $(4)/floorplan.log"; exit 1; }; \
        done; \
        echo "$@: $(4) fails on $(5): $$(grep -m 1 '^check_floorplan: FAIL ' $(4)/floorplan.log | cut -d' ' -f3-)"; \
    fi

# The repaired 16-tile top with a cluster in each 40 um square that holds a
# register passes at the top's level with the derivative's settings, and
# fails once a cluster loses its flop, a cluster's flop or a lone flop with
# tied inputs stands without the prefix, a spare input is driven, a spare
# output is used, or one cluster is all there is. With the top's own
# settings, which place no spares, a lone tied flop fails the scan rule
# until it carries the prefix.
SPARE_TEST := $(B12_TEST_DIR)/spares
SPARE_GOOD := $(REPAIR_TOP_DIR)/final.odb
SPARE_CASES := clusters:spare_clusters: \
    flop_removed:spare_clusters+spare_flop_removed:spares \
    flop_renamed:spare_clusters+spare_flop_renamed:scan+spares \
    stray_flop:spare_clusters+stray_flop:scan+spares \
    input_driven:spare_clusters+spare_input_driven:spares \
    output_used:spare_clusters+spare_output_used:spares \
    one_cluster:spare_one_cluster:spares
test-check-floorplan-spares:
	@rm -rf $(SPARE_TEST) && mkdir -p $(SPARE_TEST)
	@for case in $(SPARE_CASES); do \
	    name=$${case%%:*}; rest=$${case#*:}; mutations=$$(echo $${rest%%:*} | tr + ' '); rules=$$(echo $${rest#*:} | tr + ' '); \
	    work=$(SPARE_TEST)/$$name; \
	    $(call b12_mutation,$$mutations,$(SPARE_GOOD),$$work); \
	    $(call b12_floorplan_expect,rumonge_bfn,$(B12_SETTINGS),$$work/final.odb,$$work,$$rules); \
	done
	@for case in stray_flop:scan spare_flop:; do \
	    name=$${case%%:*}; rule=$${case#*:}; work=$(SPARE_TEST)/top_$$name; \
	    $(call b12_mutation,$$name,$(SPARE_GOOD),$$work); \
	    $(call b12_floorplan_expect,rumonge_bfn,flow/top/settings.tcl,$$work/final.odb,$$work,$$rule); \
	done

# Release 1.2's netlists with the flop of the gating check's stray case in
# the top: the check fails on its tied clock, and passes with the flop
# renamed with the spare prefix.
SPARE_GATING_TEST := $(B12_TEST_DIR)/clock_gating
SPARE_STRAY := $(CHECK_CASES)/clock_gating_stray.v
# $(call with_stray,NETLIST,OUT,PREFIX): NETLIST with the stray flop of the
# small case, renamed to PREFIX, before its last endmodule
with_stray = sed -n 's/stray_/$(3)/g; /^ wire $(3)\|^ TIELOx1\|^ SDFHx1/p' $(SPARE_STRAY) >$(2).cells && \
    test $$(wc -l <$(2).cells) -eq 4 && \
    awk -v cells=$(2).cells -v last=$$(grep -n '^endmodule' $(1) | tail -n 1 | cut -d: -f1) \
        'NR == last { while ((getline line < cells) > 0) print line } { print }' $(1) >$(2)
test-check-clock-gating-spares:
	@rm -rf $(SPARE_GATING_TEST) && mkdir -p $(SPARE_GATING_TEST)
	@$(call with_stray,$(REPAIR_TOP_DIR)/final.v,$(SPARE_GATING_TEST)/top_stray.v,stray_)
	@$(call with_stray,$(REPAIR_TOP_DIR)/final.v,$(SPARE_GATING_TEST)/top_spare.v,spare_)
	$(EXPECT_FAIL) clock_gating $(SPARE_GATING_TEST)/top_stray.log -- \
	    $(CHECK_PYTHON) scripts/check_clock_gating.py $(SPARE_GATING_TEST)/top_stray.v $(CHECK_TILE_NETLIST) --top rumonge_bfn \
	    --liberty $(LIBS_SS) $(CHECK_MACRO_LIBS)
	@grep -q 'stray_flop has its clock tied' $(SPARE_GATING_TEST)/top_stray.log || \
	    { echo "$@: $(SPARE_GATING_TEST)/top_stray.log does not fail on the tied clock"; exit 1; }
	$(CHECK_PYTHON) scripts/check_clock_gating.py $(SPARE_GATING_TEST)/top_spare.v $(CHECK_TILE_NETLIST) --top rumonge_bfn \
	    --liberty $(LIBS_SS) $(CHECK_MACRO_LIBS) >$(SPARE_GATING_TEST)/top_spare.log
	@grep -q '^CHECK clock_gating PASS .*, 1 spare flop left out$$' $(SPARE_GATING_TEST)/top_spare.log

# Flat timing of the repaired 16-tile top with the same flop in it: unclocked when
# it lacks the prefix, left out with it.
SPARE_FLAT_TEST := $(B12_TEST_DIR)/flat_timing
SPARE_FLAT_MAKE = $(MAKE) --no-print-directory check-flat-timing CHECK_TOP_DIR=$(REPAIR_TOP_DIR)
test-check-flat-timing-spares:
	@rm -rf $(SPARE_FLAT_TEST) && mkdir -p $(SPARE_FLAT_TEST)
	@$(call with_stray,$(REPAIR_TOP_DIR)/final.v,$(SPARE_FLAT_TEST)/top_stray.v,stray_)
	@$(call with_stray,$(REPAIR_TOP_DIR)/final.v,$(SPARE_FLAT_TEST)/top_spare.v,spare_)
	$(EXPECT_FAIL) flat_timing_func $(SPARE_FLAT_TEST)/stray.log -- \
	    $(SPARE_FLAT_MAKE) CHECKS_DIR=$(SPARE_FLAT_TEST)/stray CHECK_TOP_NETLIST=$(SPARE_FLAT_TEST)/top_stray.v
	@grep -q '^flat_timing_func: unclocked registers' $(SPARE_FLAT_TEST)/stray.log || \
	    { echo "$@: $(SPARE_FLAT_TEST)/stray.log does not fail on an unclocked register"; exit 1; }
	$(SPARE_FLAT_MAKE) CHECKS_DIR=$(SPARE_FLAT_TEST)/spare CHECK_TOP_NETLIST=$(SPARE_FLAT_TEST)/top_spare.v \
	    >$(SPARE_FLAT_TEST)/spare.log 2>&1 || \
	    { cat $(SPARE_FLAT_TEST)/spare.log; exit 1; }
	@grep -q '^flat_timing_func: 1 spare flop with a tied clock left out' $(SPARE_FLAT_TEST)/spare.log

# The derivative's routed database fails the floorplan check with a
# cluster's flop removed, a cluster's flop renamed without the prefix, a
# lone tied flop without it, a pin moved off its edge, a cell in the edge
# band and a scan chain cut.
B12_FLOORPLAN_TEST := $(B12_TEST_DIR)/floorplan
B12_FLOORPLAN_CASES := spare_flop_removed:spares spare_flop_renamed:scan+spares stray_flop:scan+spares \
    pin_west:pins keepout:keepout chain_cut:scan
test-check-floorplan-b12:
	@test -f $(B12_TOP_DIR)/final.odb || { echo "test-check-floorplan-b12: no $(B12_TOP_DIR)/final.odb"; exit 1; }
	@rm -rf $(B12_FLOORPLAN_TEST) && mkdir -p $(B12_FLOORPLAN_TEST)
	@for case in $(B12_FLOORPLAN_CASES); do \
	    name=$${case%%:*}; rules=$$(echo $${case#*:} | tr + ' '); work=$(B12_FLOORPLAN_TEST)/$$name; \
	    $(call b12_mutation,$$name,$(B12_TOP_DIR)/final.odb,$$work); \
	    $(call b12_floorplan_expect,$(B12_TOP),$(B12_SETTINGS),$$work/final.odb,$$work,$$rules); \
	done

# The gating check's bad inputs, the last on the derivative's top, and
# the derivative's netlist with its first spare flop renamed without the
# prefix, which fails on its tied clock.
B12_GATING_TEST := $(B12_TEST_DIR)/clock_gating
test-check-clock-gating-b12:
	$(B12_CHECK_MAKE) test-check-clock-gating
	@rm -rf $(B12_GATING_TEST) && mkdir -p $(B12_GATING_TEST)
	@flop=$$(grep -o '^ *SDFHx1_ASAP7_75t_[A-Z]* spare_[A-Za-z0-9]*_flop ' $(B12_TOP_DIR)/final.v | awk 'NR == 1 { print $$2 }'); \
	    test -n "$$flop" || { echo "test-check-clock-gating-b12: no spare flop in $(B12_TOP_DIR)/final.v"; exit 1; }; \
	    sed "s/ $$flop / stray_flop /" $(B12_TOP_DIR)/final.v >$(B12_GATING_TEST)/$(B12_TOP)_stray.v
	$(EXPECT_FAIL) clock_gating $(B12_GATING_TEST)/stray.log -- \
	    $(B12_CHECK_MAKE) check-clock-gating CHECK_TOP_NETLIST=$(B12_GATING_TEST)/$(B12_TOP)_stray.v
	@grep -q 'stray_flop has its clock tied' $(B12_GATING_TEST)/stray.log || \
	    { echo "test-check-clock-gating-b12: $(B12_GATING_TEST)/stray.log does not fail on the tied clock"; exit 1; }

# The derivative's checks fail when they are given release 1.2's top module
# or check benches.
B12_TOP_MODULE_TEST := $(B12_TEST_DIR)/top_module
test-check-top-module-b12: check-cells-b12
	$(EXPECT_FAIL) slvt_share $(B12_TOP_MODULE_TEST)/slvt.log -- \
	    $(B12_CHECK_MAKE) check-slvt CHECK_TOP_MODULE=rumonge_bfn
	$(EXPECT_FAIL) clock_gating $(B12_TOP_MODULE_TEST)/clock_gating.log -- \
	    $(B12_CHECK_MAKE) check-clock-gating CHECK_TOP_MODULE=rumonge_bfn
	$(EXPECT_FAIL) scan_flush_$(B12_TOP) $(B12_TOP_MODULE_TEST)/scan_flush.log -- \
	    $(B12_CHECK_MAKE) check-scan-flush-top CHECKS_DIR=$(B12_TOP_MODULE_TEST) CHECK_BENCHES_DIR=tb/checks

endif
