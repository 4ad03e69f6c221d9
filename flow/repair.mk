# Repair of release 1.2's sources: the symbol copy with the repair patches
# of eco/repair. Every laid-out build of the current releases reads this
# copy: the 16-tile top, the 1.2 GHz grade, the 12-beam derivative and the
# low-power version.

REPAIR_DIR     := $(BUILD)/repair
REPAIR_SRC     := $(REPAIR_DIR)/src
REPAIR_DESIGN  := eco/repair/design.json

# The series applies in this order. A patch in eco/repair that the list
# leaves out stops the build rather than being skipped.
REPAIR_PATCHES := $(wildcard $(addprefix eco/repair/,rtl.patch model.patch tests.patch tb.patch))
REPAIR_UNLISTED = $(filter-out $(REPAIR_PATCHES),$(wildcard eco/repair/*.patch))

.PHONY: repair-src

# The copy takes release 1.2's copy with its cases and the patches. The
# patched model regenerates every case, which must equal the copy's own, so
# a case that the model changes comes in the tests patch.
repair-src: symbol-src
	@test -z "$(REPAIR_UNLISTED)" || { echo "repair-src: $(REPAIR_UNLISTED) not in REPAIR_PATCHES"; exit 1; }
	@test -n "$(filter %/rtl.patch,$(REPAIR_PATCHES))" || { echo "repair-src: no rtl.patch in eco/repair"; exit 1; }
	@for patch in $(REPAIR_PATCHES); do test -s $$patch || { echo "repair-src: $$patch is empty"; exit 1; }; done
	@$(STAGE) -d $(REPAIR_DIR) -n src -i "$(RESTART_FROZEN) $(RESTART_PATCHES) $(SYMBOL_PATCHES) $(REPAIR_PATCHES)" -o "$(REPAIR_SRC)/cases.ok" -- \
	    sh -c 'rm -rf $(REPAIR_SRC) && mkdir -p $(REPAIR_SRC)/tests && \
	        cp -r $(SYMBOL_SRC)/rtl $(SYMBOL_SRC)/model $(SYMBOL_SRC)/sim $(SYMBOL_SRC)/tb $(SYMBOL_SRC)/design.json $(REPAIR_SRC)/ && \
	        cp $(SYMBOL_SRC)/tests/test_model.py $(REPAIR_SRC)/tests/ && cp -r $(SYMBOL_SRC)/tests/cases $(REPAIR_SRC)/tests/ && \
	        rm -rf $(REPAIR_SRC)/model/__pycache__ && \
	        for patch in $(REPAIR_PATCHES); do patch -p1 -s -d $(REPAIR_SRC) <$$patch || exit 1; done && \
	        cd $(REPAIR_SRC) && python3 model/bfn_model.py gen --out generated >gen.log && \
	        diff -r generated tests/cases -x README.rst -x checks -x check_floorplan -x flow_checks && \
	        python3 model/bfn_model.py check --cases tests/cases >check.log && touch cases.ok'

REPAIR_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(REPAIR_DESIGN)"))["files"]))')

ifeq ($(GRADE)$(VARIANT),)

# The repaired 16-tile top: release 1.2's top implemented again from
# synthesis, with release 1.2's floorplan, settings and constraints, in a
# make of its own on the folder build/repair. The tile enters as released,
# from the tile's own build.
REPAIR_TOP_DIR := $(REPAIR_DIR)/rumonge_bfn
REPAIR_TILE_VARS = TOP_TILE_LEF=$(TILE_DIR)/beam_tile.lef TOP_TILE_LIB=$(TILE_DIR)/beam_tile_ss.lib \
    TOP_TILE_LIB_FF=$(TILE_DIR)/beam_tile_ff.lib TOP_TILE_GDS=$(TILE_DIR)/final.gds CHECK_TILE_DIR=$(TILE_DIR)
REPAIR_MAKE = $(MAKE) --no-print-directory BUILD=$(REPAIR_DIR) TOP_RTL="$(REPAIR_RTL)" $(REPAIR_TILE_VARS)

REPAIR_TOP_TARGETS := top-synth top-floorplan top-scan top-place top-stitch top-placed top-checks top-bumps \
    top-cts top-groute top-route top-eco top-final top-gds top-final-picture top-abstract

.PHONY: repair repair-stage-report repair-equivalence $(addprefix repair-,$(REPAIR_TOP_TARGETS))

# repair-top-groute and so on: one stage and those before it. Synthesis
# needs no tile, so CI's early checks build none.
$(addprefix repair-,$(filter-out top-synth,$(REPAIR_TOP_TARGETS))): repair-src tile-abstract tile-gds
	@$(REPAIR_MAKE) $(patsubst repair-%,%,$@)
repair-top-synth: repair-src
	@$(REPAIR_MAKE) top-synth

repair-stage-report:
	@$(REPAIR_MAKE) stage-report LEVEL=top FROM=$(FROM) TO='$(TO)'

# the routed netlist against the repaired RTL, in functional mode
repair-equivalence: repair-top-final
	@$(STAGE) -d $(REPAIR_TOP_DIR) -n equivalence -o "" \
	    -i "$(REPAIR_TOP_DIR)/final.v $(REPAIR_TOP_DIR)/stages $(REPAIR_SRC)/rtl $(TOP_SRAM_LIBS) $(EQUIVALENCE_INPUTS)" -- \
	    env EQUIV_CLOCKS="core_clk fabric_clk" EQUIV_CONSTANTS=scan_en=0 EQUIV_REMOVE=scan_out \
	        EQUIV_MACRO_LIBS="$(TOP_SRAM_LIBS)" EQUIV_BLACKBOXES=beam_tile \
	    $(EQUIVALENCE_RUN) $(TOP) $(REPAIR_TOP_DIR)/final.v $(REPAIR_TOP_DIR)/stages $(REPAIR_TOP_DIR)/equivalence $(REPAIR_RTL)

# Sign-off of the repaired top; its levels check finds the tile's run by
# its GDS.
.PHONY: signoff-repair ci-function-repair ci-early-repair
signoff-repair:
	$(SIGNOFF) run signoff/rumonge_bfn_repair.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rumonge_bfn_repair -j $(SIGNOFF_JOBS)

# CI: the reference model's tests and the function group on the repaired
# sources, and the early checks on the top's synthesized netlist
ci-function-repair: repair-src
	cd $(REPAIR_SRC) && python3 tests/test_model.py
	$(SIGNOFF) run signoff/rumonge_bfn_repair.toml --only $(CI_FUNCTION) --out $(BUILD)/signoff/ci-function-repair -j $(SIGNOFF_JOBS)
ci-early-repair: repair-top-synth
	$(SIGNOFF) run signoff/rumonge_bfn_repair.toml --early $(REPAIR_TOP_DIR)/synth.v --out $(BUILD)/signoff/ci-early-top-repair -j $(SIGNOFF_JOBS)

# The project's own checks on the repaired top with release 1.2's tile, in
# a make of their own on the repair's folders
REPAIR_CHECKS_DIR := $(REPAIR_DIR)/checks
REPAIR_CHECK_MAKE = $(REPAIR_MAKE) CHECKS_DIR=$(REPAIR_CHECKS_DIR) CHECK_TOP_DIR=$(REPAIR_TOP_DIR) \
    CHECK_DESIGN=$(REPAIR_DESIGN) CHECK_BENCH_DIR=$(REPAIR_SRC)/tb
REPAIR_OWN_CHECKS := check-floorplan-repair

.PHONY: checks-repair check-floorplan-repair handoff-repair

checks-repair:
	@$(MAKE) --no-print-directory check-cells-repair
	@$(MAKE) --no-print-directory $(addsuffix -repair,$(CHECKS)) $(REPAIR_OWN_CHECKS)

# check-slvt-repair and so on: one check of flow/checks.mk on the repair
check-%-repair: repair-src
	$(REPAIR_CHECK_MAKE) check-$*

# floorplan and scan targets on the routed top
check-floorplan-repair:
	@$(call floorplan_check,rumonge_bfn,top,$(REPAIR_TOP_DIR)/final.odb,$(REPAIR_CHECKS_DIR)/floorplan)

# Hand-off views of the repaired top, with its power check's reports
handoff-repair: repair-top-gds repair-top-abstract tile-handoff
	@$(REPAIR_CHECK_MAKE) top-handoff-1.0 \
	    TOP_HANDOFF_TITLE="rumonge_bfn hand-off, repair of release 1.2 (release 1.6)" TOP_HANDOFF_POWER_RUN=check-power-repair

repair: repair-top-gds repair-top-abstract repair-top-final-picture repair-top-bumps repair-equivalence handoff-repair

TOP_ALL += repair

endif
