# 1.2 GHz grade: both levels implemented again from synthesis at a core clock
# of 0.833 ns, from release 1.2's sources, in release 1.2's floorplan. Each
# target runs the level's own target in a make of its own, with GRADE set,
# on a build folder of its own, so that every stage of releases 1.0 to 1.2
# keeps its recipe and its stamp.

ifeq ($(GRADE),)

GRADE_NAME  := 1200mhz
GRADE_BUILD := $(BUILD)/grade_$(GRADE_NAME)
GRADE_TILE_DIR := $(GRADE_BUILD)/beam_tile
GRADE_TOP_DIR  := $(GRADE_BUILD)/rumonge_bfn
GRADE_DESIGN   := designs/rumonge_bfn_$(GRADE_NAME).json

# The top reads release 1.2's patched copy of the sources.
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE_BUILD) GRADE=$(GRADE_NAME) \
    TOP_RTL="$(REPAIR_RTL)" TILE_HANDOFF_TITLE="beam_tile hand-off, 1.2 GHz grade (release 1.3)"

GRADE_TILE_TARGETS := tile-synth tile-floorplan tile-scan tile-place tile-stitch tile-checks tile-placed \
    tile-cts tile-groute tile-route tile-eco tile-final tile-gds tile-typical tile-picture tile-abstract \
    tile-handoff tile-equivalence tile-floorplan-check
GRADE_TOP_TARGETS := top-synth top-floorplan top-scan top-place top-stitch top-placed top-checks top-bumps \
    top-cts top-groute top-route top-eco top-final top-gds top-final-picture top-abstract

.PHONY: grade grade-tile grade-top grade-stage-report grade-pictures $(addprefix grade-,$(GRADE_TILE_TARGETS) $(GRADE_TOP_TARGETS))

# grade-tile-final, grade-top-groute and so on: one stage and those before it
$(addprefix grade-,$(GRADE_TILE_TARGETS)):
	@$(GRADE_MAKE) $(patsubst grade-%,%,$@)
$(addprefix grade-,$(GRADE_TOP_TARGETS)): repair-src
	@$(GRADE_MAKE) $(patsubst grade-%,%,$@)

grade-stage-report:
	@$(GRADE_MAKE) stage-report LEVEL=$(LEVEL) FROM=$(FROM) TO='$(TO)'

# Pictures of the grade's routed levels with the SLVT cells marked
GRADE_CELL_LEFS := $(CELL_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
GRADE_SLVT_GROUP := --master-group "SLVT cells=*_ASAP7_75t_SL"
grade-pictures: grade-tile-final grade-top-final
	$(PYTHON) scripts/layout_picture.py --def $(GRADE_TILE_DIR)/final.def --lef $(TECH_LEF) $(GRADE_CELL_LEFS) \
	    --title "beam_tile at 1.2 GHz, SLVT cells marked" --out $(GRADE_TILE_DIR)/beam_tile_slvt.png $(GRADE_SLVT_GROUP)
	$(PYTHON) scripts/layout_picture.py --def $(GRADE_TOP_DIR)/final.def \
	    --lef $(TECH_LEF) $(GRADE_CELL_LEFS) $(TOP_MACRO_LEFS:$(TILE_DIR)/%=$(GRADE_TILE_DIR)/%) \
	    --title "rumonge_bfn at 1.2 GHz, SLVT cells marked, supply mesh not drawn" --out $(GRADE_TOP_DIR)/rumonge_bfn_slvt.png \
	    $(GRADE_SLVT_GROUP)

# Hand-off views of both grade levels: the tile's as for release 1.0, and
# the top's with the power check's reports of the grade (flow/grade_checks.mk)
.PHONY: handoff-$(GRADE_NAME)
handoff-$(GRADE_NAME): grade-tile-handoff grade-top-gds grade-top-abstract
	@$(GRADE_CHECK_MAKE) TOP_RTL="$(REPAIR_RTL)" top-handoff-1.0 \
	    TOP_HANDOFF_TITLE="rumonge_bfn hand-off, 1.2 GHz grade (release 1.3)" TOP_HANDOFF_POWER_RUN=check-power-$(GRADE_NAME)

# Sign-off of the grade's levels; the top's levels check finds the tile's run
# by its GDS.
.PHONY: signoff-tile-$(GRADE_NAME) signoff-$(GRADE_NAME)
signoff-tile-$(GRADE_NAME):
	$(SIGNOFF) run signoff/beam_tile_$(GRADE_NAME).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/beam_tile_$(GRADE_NAME) -j $(SIGNOFF_JOBS)
signoff-$(GRADE_NAME):
	$(SIGNOFF) run signoff/rumonge_bfn_$(GRADE_NAME).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rumonge_bfn_$(GRADE_NAME) -j $(SIGNOFF_JOBS)

# CI of the grade: the tile through global placement with the flow's
# checks, its equivalence with the RTL and the floorplan check, and the early
# checks of both levels, on the placed tile and the top's synthesized
# netlist. The function group on the top's configuration, with coverage and
# mutants, runs as ci-function-1200mhz, outside CI, since the derivative's
# took its time there.
.PHONY: ci-$(GRADE_NAME) ci-function-$(GRADE_NAME) ci-tile-$(GRADE_NAME) ci-early-$(GRADE_NAME)
ci-$(GRADE_NAME): ci-tile-$(GRADE_NAME) ci-early-$(GRADE_NAME)
ci-function-$(GRADE_NAME): repair-src
	cd $(REPAIR_SRC) && python3 tests/test_model.py
	$(SIGNOFF) run signoff/rumonge_bfn_$(GRADE_NAME).toml --only $(CI_FUNCTION) --out $(BUILD)/signoff/ci-function-$(GRADE_NAME) -j $(SIGNOFF_JOBS)
ci-tile-$(GRADE_NAME): grade-tile-checks grade-tile-equivalence grade-tile-floorplan-check
ci-early-$(GRADE_NAME): grade-tile-stitch grade-top-synth
	$(SIGNOFF) run signoff/beam_tile_$(GRADE_NAME).toml --early $(GRADE_TILE_DIR)/stitch.def \
	    --out $(BUILD)/signoff/ci-early-tile-$(GRADE_NAME) -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/rumonge_bfn_$(GRADE_NAME).toml --early $(GRADE_TOP_DIR)/synth.v \
	    --out $(BUILD)/signoff/ci-early-top-$(GRADE_NAME) -j $(SIGNOFF_JOBS)

grade-tile: grade-tile-handoff grade-tile-typical grade-tile-picture
grade-top: grade-top-gds grade-top-abstract grade-top-final-picture grade-top-bumps
grade: grade-tile grade-top

TOP_ALL += grade handoff-$(GRADE_NAME) grade-pictures

endif
