# The project's own checks on the restart ECO: its routed top, the patched
# RTL and testbench, and the tile, SRAM models and limits of release 1.0.

RESTART_TOP_DIR    ?= $(RESTART_DIR)/rumonge_bfn
RESTART_CHECKS_DIR ?= $(RESTART_DIR)/checks

# Each check runs in a make of its own on the ECO's folders, so the recipes
# and stamps of release 1.0 stay as they are.
RESTART_CHECK_VARS = CHECKS_DIR=$(RESTART_CHECKS_DIR) CHECK_TOP_DIR=$(RESTART_TOP_DIR) \
    CHECK_DESIGN=$(RESTART_DESIGN) CHECK_BENCH_DIR=$(RESTART_SRC)/tb
RESTART_CHECKS := $(addsuffix -restart,$(CHECKS))

.PHONY: checks-restart check-cells-restart check-floorplan-restart test-check-floorplan-restart $(RESTART_CHECKS)

checks-restart: $(RESTART_CHECKS) check-floorplan-restart

# The cell models come first, so that checks run side by side find them up
# to date and never write them at the same time.
$(RESTART_CHECKS) check-cells-restart: %-restart: restart-src
	$(MAKE) --no-print-directory $* $(RESTART_CHECK_VARS)
$(RESTART_CHECKS): check-cells-restart

# floorplan and scan targets on the ECO's routed database
RESTART_FLOORPLAN_DIR = $(RESTART_CHECKS_DIR)/floorplan
RESTART_FLOORPLAN_LOG = $(RESTART_FLOORPLAN_DIR)/logs/floorplan_check.log
check-floorplan-restart:
	@test -f $(RESTART_TOP_DIR)/final.odb || \
	    { echo "CHECK floorplan_rumonge_bfn FAIL cannot run: no $(RESTART_TOP_DIR)/final.odb"; exit 1; }
	@if $(call floorplan_check,rumonge_bfn,top,$(RESTART_TOP_DIR)/final.odb,$(RESTART_FLOORPLAN_DIR)); then \
	    figure=$$(sed -n 's/^check_floorplan: pass \(aspect\|utilization\|port_reach\): //p' $(RESTART_FLOORPLAN_LOG) | \
	        awk '{ printf "%s%s", separator, $$0; separator = ", " }'); \
	    chains=$$(grep -c '^check_floorplan: pass scan: chain ' $(RESTART_FLOORPLAN_LOG)); \
	    echo "CHECK floorplan_rumonge_bfn PASS $$figure, $$chains chains"; \
	else \
	    faults=$$(sed -n 's/^check_floorplan: rumonge_bfn FAILED, \([0-9]*\) faults$$/\1/p' $(RESTART_FLOORPLAN_LOG) 2>/dev/null); \
	    if [ -z "$$faults" ]; then \
	        echo "CHECK floorplan_rumonge_bfn FAIL cannot run, see $(RESTART_FLOORPLAN_LOG)"; \
	    else \
	        noun=faults; [ "$$faults" -eq 1 ] && noun=fault; \
	        echo "CHECK floorplan_rumonge_bfn FAIL $$faults $$noun, first $$(grep -m 1 '^check_floorplan: FAIL ' $(RESTART_FLOORPLAN_LOG) | cut -d' ' -f3-)"; \
	    fi; \
	    exit 1; \
	fi

# The floorplan check must fail on copies of the ECO's database with a pin
# moved off its edge, a cell in the edge band and a scan chain cut, each on
# its own rule. The copies come from the floorplan check's own bad inputs.
RESTART_FLOORPLAN_TEST  = $(RESTART_CHECKS_DIR)/tests/floorplan
RESTART_FLOORPLAN_CASES = pin_west:pins keepout:keepout chain_cut:scan
test-check-floorplan-restart:
	@rm -rf $(RESTART_FLOORPLAN_TEST)
	@for case in $(RESTART_FLOORPLAN_CASES); do \
	    name=$${case%%:*}; rule=$${case#*:}; work=$(RESTART_FLOORPLAN_TEST)/$$name; \
	    mkdir -p $$work; \
	    env MUTATION=$$name GOOD_DB=$(RESTART_TOP_DIR)/final.odb BAD_DB=$$work/final.odb \
	        $(PNR_RUN) tests/cases/check_floorplan/mutations.tcl >$$work/mutation.log 2>&1 || \
	        { echo "test-check-floorplan-restart: could not make $$name, see $$work/mutation.log"; exit 1; }; \
	    $(EXPECT_FAIL) floorplan_rumonge_bfn $$work/check.log -- \
	        $(MAKE) --no-print-directory check-floorplan-restart RESTART_TOP_DIR=$$work RESTART_CHECKS_DIR=$$work || exit 1; \
	    grep -Eq '^CHECK floorplan_rumonge_bfn FAIL [0-9]+ faults?, ' $$work/check.log && \
	        grep -q "^check_floorplan: FAIL $$rule:" $$work/floorplan/logs/floorplan_check.log || \
	        { echo "test-check-floorplan-restart: $$name does not fail on rule $$rule"; exit 1; }; \
	done
