# Low-power version: both levels implemented again from synthesis at
# 1.125 GHz, from release 1.2's sources with the power patches of eco/lp, in
# release 1.2's floorplan. Each target runs the level's own target in a make
# of its own, with GRADE=lp, on a build folder of its own, so that every
# stage of releases 1.0 to 1.4 keeps its recipe and its stamp.

ifeq ($(GRADE),)

LP_BUILD    := $(BUILD)/lp
LP_SRC      := $(LP_BUILD)/src
LP_TILE_DIR := $(LP_BUILD)/beam_tile
LP_TOP_DIR  := $(LP_BUILD)/rumonge_bfn
LP_PATCHES  := $(addprefix eco/lp/,rtl.patch)
LP_UNLISTED = $(filter-out $(LP_PATCHES),$(wildcard eco/lp/*.patch))

# The copy is release 1.2's copy with the power patches. The patches touch
# no model, case or testbench file, so release 1.2's cases stand.
.PHONY: lp-src
lp-src: repair-src
	@test -z "$(LP_UNLISTED)" || { echo "lp-src: $(LP_UNLISTED) not in LP_PATCHES"; exit 1; }
	@for patch in $(LP_PATCHES); do test -s $$patch || { echo "lp-src: $$patch is empty"; exit 1; }; done
	@$(STAGE) -d $(LP_BUILD) -n src -i "$(RESTART_FROZEN) $(RESTART_PATCHES) $(SYMBOL_PATCHES) $(REPAIR_PATCHES) $(LP_PATCHES)" \
	    -o "$(LP_SRC)/rtl/beam_tile.sv" -- \
	    sh -c 'rm -rf $(LP_SRC) && mkdir -p $(LP_SRC) && \
	        cp -r $(REPAIR_SRC)/rtl $(REPAIR_SRC)/model $(REPAIR_SRC)/sim $(REPAIR_SRC)/tb $(REPAIR_SRC)/tests \
	            $(REPAIR_SRC)/design.json $(LP_SRC)/ && \
	        for patch in $(LP_PATCHES); do patch -p1 -s -d $(LP_SRC) <$$patch || exit 1; done'

# The top reads release 1.2's patched copy of the sources, and the tile its
# own files from the copy. Synthesis weighs power at both levels.
LP_TILE_RTL = $(LP_SRC)/rtl/beam_tile.sv $(LP_SRC)/rtl/bfn_clock_gate.sv
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP_BUILD) GRADE=lp TOP_RTL="$(REPAIR_RTL)" TILE_RTL="$(LP_TILE_RTL)" \
    SYNTH_POWER=$(LP_SYNTH_POWER) TILE_HANDOFF_TITLE="beam_tile hand-off, low-power version (release 1.5)"
LP_SYNTH_POWER ?= 100

LP_TILE_TARGETS := $(GRADE_TILE_TARGETS)
LP_TOP_TARGETS  := $(GRADE_TOP_TARGETS)

.PHONY: lp lp-tile lp-top lp-stage-report lp-pictures $(addprefix lp-,$(LP_TILE_TARGETS) $(LP_TOP_TARGETS))

# lp-tile-final, lp-top-groute and so on: one stage and those before it
$(addprefix lp-,$(LP_TILE_TARGETS)): lp-src
	@$(LP_MAKE) $(patsubst lp-%,%,$@)
$(addprefix lp-,$(LP_TOP_TARGETS)): lp-src
	@$(LP_MAKE) $(patsubst lp-%,%,$@)

lp-stage-report:
	@$(LP_MAKE) stage-report LEVEL=$(LEVEL) FROM=$(FROM) TO='$(TO)'

lp-pictures: lp-tile-final lp-top-final
	$(PYTHON) scripts/layout_picture.py --def $(LP_TILE_DIR)/final.def --lef $(TECH_LEF) $(CELL_LEFS) \
	    --title "beam_tile, low-power version, routed" --out $(LP_TILE_DIR)/beam_tile_lp.png
	$(PYTHON) scripts/layout_picture.py --def $(LP_TOP_DIR)/final.def \
	    --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS:$(TILE_DIR)/%=$(LP_TILE_DIR)/%) \
	    --title "rumonge_bfn, low-power version, routed, supply mesh not drawn" --out $(LP_TOP_DIR)/rumonge_bfn_lp.png

# Sign-off of both levels; the top's levels check finds the tile's run by
# its GDS.
.PHONY: signoff-tile-lp signoff-lp
signoff-tile-lp:
	$(SIGNOFF) run signoff/beam_tile_lp.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/beam_tile_lp -j $(SIGNOFF_JOBS)
signoff-lp:
	$(SIGNOFF) run signoff/rumonge_bfn_lp.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rumonge_bfn_lp -j $(SIGNOFF_JOBS)

# CI of the low-power version: the function group on the tile's design file
# with the patched tile, the tile through global placement with the flow's
# checks and the floorplan check, and the early checks of both levels.
.PHONY: ci-lp ci-function-lp ci-tile-lp ci-early-lp
ci-lp: ci-function-lp ci-tile-lp ci-early-lp
ci-function-lp: lp-src
	$(SIGNOFF) run signoff/beam_tile_lp.toml --only $(CI_FUNCTION) --out $(BUILD)/signoff/ci-function-lp -j $(SIGNOFF_JOBS)
ci-tile-lp: lp-tile-checks lp-tile-floorplan-check
ci-early-lp: lp-tile-stitch lp-top-synth
	$(SIGNOFF) run signoff/beam_tile_lp.toml --early $(LP_TILE_DIR)/stitch.def --out $(BUILD)/signoff/ci-early-tile-lp -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/rumonge_bfn_lp.toml --early $(LP_TOP_DIR)/synth.v --out $(BUILD)/signoff/ci-early-top-lp -j $(SIGNOFF_JOBS)

lp-tile: lp-tile-handoff lp-tile-typical lp-tile-picture
lp-top: lp-top-gds lp-top-abstract lp-top-final-picture lp-top-bumps
lp: lp-tile lp-top

TOP_ALL += lp

endif
