# The project's own checks on the symbol ECO: its routed top, the patched
# RTL and testbench, and the tile, SRAM models and limits of release 1.0.

SYMBOL_TOP_DIR    ?= $(SYMBOL_DIR)/rumonge_bfn
SYMBOL_CHECKS_DIR ?= $(SYMBOL_DIR)/checks

# Each check runs in a make of its own on the ECO's folders, so the recipes
# and stamps of releases 1.0 and 1.1 stay as they are.
SYMBOL_CHECK_VARS = CHECKS_DIR=$(SYMBOL_CHECKS_DIR) CHECK_TOP_DIR=$(SYMBOL_TOP_DIR) \
    CHECK_DESIGN=$(SYMBOL_DESIGN) CHECK_BENCH_DIR=$(SYMBOL_SRC)/tb
SYMBOL_CHECKS := $(addsuffix -symbol,$(CHECKS))

.PHONY: checks-symbol check-cells-symbol check-floorplan-symbol test-check-floorplan-symbol $(SYMBOL_CHECKS)

checks-symbol: $(SYMBOL_CHECKS) check-floorplan-symbol

# The cell models come first, so that checks run side by side find them up
# to date and never write them at the same time.
$(SYMBOL_CHECKS) check-cells-symbol: %-symbol: symbol-src
	$(MAKE) --no-print-directory $* $(SYMBOL_CHECK_VARS)
$(SYMBOL_CHECKS): check-cells-symbol

# floorplan and scan targets on the ECO's routed database
SYMBOL_FLOORPLAN_DIR = $(SYMBOL_CHECKS_DIR)/floorplan
SYMBOL_FLOORPLAN_LOG = $(SYMBOL_FLOORPLAN_DIR)/logs/floorplan_check.log
check-floorplan-symbol:
	@test -f $(SYMBOL_TOP_DIR)/final.odb || \
	    { echo "CHECK floorplan_rumonge_bfn FAIL cannot run: no $(SYMBOL_TOP_DIR)/final.odb"; exit 1; }
	@if $(call floorplan_check,rumonge_bfn,top,$(SYMBOL_TOP_DIR)/final.odb,$(SYMBOL_FLOORPLAN_DIR)); then \
	    figure=$$(sed -n 's/^check_floorplan: pass \(aspect\|utilization\|port_reach\): //p' $(SYMBOL_FLOORPLAN_LOG) | \
	        awk '{ printf "%s%s", separator, $$0; separator = ", " }'); \
	    chains=$$(grep -c '^check_floorplan: pass scan: chain ' $(SYMBOL_FLOORPLAN_LOG)); \
	    echo "CHECK floorplan_rumonge_bfn PASS $$figure, $$chains chains"; \
	else \
	    faults=$$(sed -n 's/^check_floorplan: rumonge_bfn FAILED, \([0-9]*\) faults$$/\1/p' $(SYMBOL_FLOORPLAN_LOG) 2>/dev/null); \
	    if [ -z "$$faults" ]; then \
	        echo "CHECK floorplan_rumonge_bfn FAIL cannot run, see $(SYMBOL_FLOORPLAN_LOG)"; \
	    else \
	        noun=faults; [ "$$faults" -eq 1 ] && noun=fault; \
	        echo "CHECK floorplan_rumonge_bfn FAIL $$faults $$noun, first $$(grep -m 1 '^check_floorplan: FAIL ' $(SYMBOL_FLOORPLAN_LOG) | cut -d' ' -f3-)"; \
	    fi; \
	    exit 1; \
	fi

# The floorplan check must fail on copies of the ECO's database with a pin
# moved off its edge, a cell in the edge band and a scan chain cut, each on
# its own rule. The copies come from the floorplan check's own bad inputs.
SYMBOL_FLOORPLAN_TEST  = $(SYMBOL_CHECKS_DIR)/tests/floorplan
SYMBOL_FLOORPLAN_CASES = pin_west:pins keepout:keepout chain_cut:scan
test-check-floorplan-symbol:
	@rm -rf $(SYMBOL_FLOORPLAN_TEST)
	@for case in $(SYMBOL_FLOORPLAN_CASES); do \
	    name=$${case%%:*}; rule=$${case#*:}; work=$(SYMBOL_FLOORPLAN_TEST)/$$name; \
	    mkdir -p $$work; \
	    env MUTATION=$$name GOOD_DB=$(SYMBOL_TOP_DIR)/final.odb BAD_DB=$$work/final.odb \
	        $(PNR_RUN) tests/cases/check_floorplan/mutations.tcl >$$work/mutation.log 2>&1 || \
	        { echo "test-check-floorplan-symbol: could not make $$name, see $$work/mutation.log"; exit 1; }; \
	    $(EXPECT_FAIL) floorplan_rumonge_bfn $$work/check.log -- \
	        $(MAKE) --no-print-directory check-floorplan-symbol SYMBOL_TOP_DIR=$$work SYMBOL_CHECKS_DIR=$$work || exit 1; \
	    grep -Eq '^CHECK floorplan_rumonge_bfn FAIL [0-9]+ faults?, ' $$work/check.log && \
	        grep -q "^check_floorplan: FAIL $$rule:" $$work/floorplan/logs/floorplan_check.log || \
	        { echo "test-check-floorplan-symbol: $$name does not fail on rule $$rule"; exit 1; }; \
	done
