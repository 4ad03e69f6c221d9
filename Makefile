# rumonge-bfn: synthesis, layout and checks of the tile and the top

THREADS ?= 4
BUILD   ?= build
STAGE   := scripts/stage.sh

.DEFAULT_GOAL := all

include tools/tools.mk

# ASAP7 kit as the flow installation lays it out
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF     := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef

# Speed grade or version: empty for the released 1.125 GHz levels, 1200mhz
# for the 1.2 GHz grade (flow/grade.mk) and lp for the low-power version
# (flow/lp.mk), each built in a folder of its own with its constraints and
# settings files (NAME_1200mhz, NAME_lp).
GRADE ?=
grade_suffix := $(if $(GRADE),_$(GRADE))

# Derivative: empty for the 16-tile node, b12 for the 12-beam derivative,
# whose top flow/b12.mk builds in a folder of its own with the top's
# settings_b12.tcl.
VARIANT ?=
level_suffix = $(grade_suffix)$(if $(VARIANT),_$(VARIANT))

# Threshold flavours of the cells. The 1.2 GHz grade also reads SLVT, which
# only setup repair may place, on the paths that fail (flow/common.tcl), up
# to 28% of the cells. The low-power version closes without it.
SLVT_GRADES := 1200mhz
VT_FLAVOURS ?= RVT LVT $(if $(filter $(SLVT_GRADES),$(GRADE)),SLVT)
SLVT_REPAIR_CELLS := $(if $(filter $(SLVT_GRADES),$(GRADE)),*_ASAP7_75t_SL)
kit_libs = $(foreach vt,$(VT_FLAVOURS), \
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
vt_tag = $(patsubst SLVT,SL,$(patsubst LVT,L,$(patsubst RVT,R,$(1))))
LIBS_SS   := $(strip $(call kit_libs,SS))
LIBS_FF   := $(strip $(call kit_libs,FF))
LIBS_TT   := $(strip $(call kit_libs,TT))
CELL_LEFS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
CELL_GDS  := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
PYTHON ?= python3

# Flops without a scan twin, scan flops (swapped in after the floorplan),
# negative-edge flops and latches stay out of synthesis and repair.
DONT_USE_CELLS := SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* $(SLVT_REPAIR_CELLS)

# helper for port budgets against the mean clock arrival
SDC_HELPER_DIR := /opt/signoff

# These settings reach every tool, and a change of any of them redoes the stages.
STAGE_ENV := PLATFORM_DIR TECH_LEF CELL_LEFS LIBS_SS LIBS_FF LIBS_TT DONT_USE_CELLS SDC_HELPER_DIR \
    $(if $(GRADE),GRADE SLVT_REPAIR_CELLS)
export THREADS STAGE_ENV $(STAGE_ENV)

FLOW_COMMON := flow/common.tcl tools/tools.mk $(PNR_TOOL_SCRIPT)

# One layout stage of a level: $(call pnr_stage,LEVEL,FLOW_DIR,STAGE,INPUTS,OUTPUTS[,SCRIPT])
# runs flow/FLOW_DIR/SCRIPT.tcl (default STAGE) on the level's settings and constraints.
# A grade's or derivative's settings file reads the level's own first.
stage_script = flow/$(2)/$(if $(6),$(6),$(3)).tcl
level_settings = flow/$(1)/settings$(level_suffix).tcl
pnr_stage = $(STAGE) -d $(BUILD)/$(1) -n $(3) \
    -i "$(stage_script) flow/$(2)/settings.tcl $(if $(level_suffix),$(call level_settings,$(2))) $($(1)_SDC) $($(1)_SDC_BASE) $(FLOW_COMMON) $(4)" -o "$(5)" -- \
    env FLOW_LEVEL=$(1) FLOW_STAGE=$(3) FLOW_BUILD=$(BUILD)/$(1) FLOW_SDC=$($(1)_SDC) \
        FLOW_SETTINGS=$(call level_settings,$(2)) $(PNR_RUN) $(stage_script)

# Synthesis of a level: $(call synth_stage,LEVEL,FILES,BLACKBOXES,MACRO_LIBS)
synth_stage = $(STAGE) -d $(BUILD)/$(1) -n synth \
    -i "$(2) $(4) $($(1)_SDC) $($(1)_SDC_BASE) tools/synth.tcl tools/tools.mk" -o "$(BUILD)/$(1)/synth.v" -- \
    env SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1) SYNTH_FILES="$(2)" SYNTH_SDC=$($(1)_SDC) \
        SYNTH_BLACKBOXES="$(3)" SYNTH_MACRO_LIBS="$(4)" $(if $(SYNTH_POWER),SYNTH_POWER=$(SYNTH_POWER)) $(SYNTH_RUN)

# Floorplan and scan targets of a level: $(call floorplan_check,LEVEL,FLOW_DIR,DATABASE[,STAGE_DIR]),
# with its stamp and log in STAGE_DIR, by default the level's build folder
floorplan_check = $(STAGE) -d $(if $(4),$(4),$(BUILD)/$(1)) -n floorplan_check -o "" \
    -i "scripts/check_floorplan.tcl flow/$(2)/settings.tcl $(if $(level_suffix),$(call level_settings,$(2))) $(3)" -- \
    env CHECK_LEVEL=$(1) CHECK_DB=$(3) CHECK_SETTINGS=$(call level_settings,$(2)) $(PNR_RUN) scripts/check_floorplan.tcl

# Timing of a saved stage, by endpoint and with its worst paths, into the
# level's reports/report_FROM.paths.rpt: make stage-report LEVEL=top FROM=groute
LEVEL ?= top
FROM  ?= groute
stage_level = $(if $(filter top,$(LEVEL)),$(TOP),beam_tile)
.PHONY: stage-report
stage-report:
	rm -f $(BUILD)/$(stage_level)/reports/report_$(FROM).paths.rpt
	env FLOW_LEVEL=$(stage_level) FLOW_STAGE=report_$(FROM) FLOW_BUILD=$(BUILD)/$(stage_level) \
	    FLOW_SDC=$($(stage_level)_SDC) FLOW_SETTINGS=$(call level_settings,$(LEVEL)) REPORT_FROM=$(FROM) REPORT_TO='$(TO)' \
	    $(PNR_RUN) flow/$(LEVEL)/report.tcl

include flow/tile.mk
-include flow/top.mk
-include flow/restart.mk
-include flow/symbol.mk
-include flow/repair.mk
-include flow/b12_source.mk
-include flow/grade.mk
-include flow/lp.mk
-include flow/b12.mk
-include flow/grade_gap.mk
-include flow/grade_checks.mk
-include flow/lp_checks.mk
include flow/checks.mk
-include flow/restart_checks.mk
-include flow/symbol_checks.mk
-include flow/b12_checks.mk

# Release manifests: the checksums of the netlist, GDS, LEF, Liberty and SPEF
# of releases 1.0 to 1.4 and 1.6, committed under runs/. make manifest-R
# writes one from the build folder, and make compare-R rebuilds that
# release's views and fails on any view that differs from the record or is
# missing. Release 1.6 holds every build, so the views of the grade, the
# derivative and the low-power version carry their folder's name.
manifest_tile = beam_tile.v=$(1)/final.v beam_tile.gds=$(1)/final.gds beam_tile.lef=$(1)/beam_tile.lef \
    $(foreach corner,ss ff tt,beam_tile_$(corner).lib=$(1)/beam_tile_$(corner).lib beam_tile_$(corner).spef=$(1)/abstract_$(corner).spef)
manifest_top = rumonge_bfn.v=$(1)/final.v rumonge_bfn.gds=$(1)/final.gds rumonge_bfn.lef=$(1)/rumonge_bfn.lef \
    $(foreach corner,ss ff,rumonge_bfn_$(corner).lib=$(1)/rumonge_bfn_$(corner).lib rumonge_bfn_$(corner).spef=$(1)/abstract_$(corner).spef)
manifest_b12 = rumonge_bfn_b12.v=$(1)/final.v rumonge_bfn_b12.gds=$(1)/final.gds rumonge_bfn_b12.lef=$(1)/rumonge_bfn_b12.lef \
    $(foreach corner,ss ff,rumonge_bfn_b12_$(corner).lib=$(1)/rumonge_bfn_b12_$(corner).lib \
        rumonge_bfn_b12_$(corner).spef=$(1)/abstract_$(corner).spef)
MANIFEST_VIEWS_1.0 = $(call manifest_tile,$(TILE_DIR)) $(call manifest_top,$(TOP_DIR))
MANIFEST_VIEWS_1.1 = $(call manifest_tile,$(TILE_DIR)) $(call manifest_top,$(RESTART_TOP_DIR))
MANIFEST_VIEWS_1.2 = $(call manifest_tile,$(TILE_DIR)) $(call manifest_top,$(SYMBOL_TOP_DIR))
MANIFEST_VIEWS_1.3 = $(call manifest_tile,$(GRADE_TILE_DIR)) $(call manifest_top,$(GRADE_TOP_DIR))
MANIFEST_VIEWS_1.4 = $(call manifest_tile,$(TILE_DIR)) $(call manifest_b12,$(B12_TOP_DIR))
MANIFEST_VIEWS_1.6 = $(call manifest_tile,$(TILE_DIR)) $(call manifest_top,$(REPAIR_TOP_DIR)) \
    $(addprefix 1200mhz/,$(call manifest_tile,$(GRADE_TILE_DIR)) $(call manifest_top,$(GRADE_TOP_DIR))) \
    $(addprefix b12/,$(call manifest_b12,$(B12_TOP_DIR))) \
    $(addprefix lp/,$(call manifest_tile,$(LP_TILE_DIR)) $(call manifest_top,$(LP_TOP_DIR)))
MANIFEST_TITLE_1.0 := rumonge_bfn release 1.0, the tile and the top as released
MANIFEST_TITLE_1.1 := rumonge_bfn release 1.1, the tile as released and the restart ECO
MANIFEST_TITLE_1.2 := rumonge_bfn release 1.2, the tile as released and the symbol ECO
MANIFEST_TITLE_1.3 := rumonge_bfn release 1.3, both levels of the 1.2 GHz grade
MANIFEST_TITLE_1.4 := rumonge_bfn release 1.4, the tile as released and the 12-beam derivative's top
MANIFEST_TITLE_1.6 := rumonge_bfn release 1.6, the tile, the repaired top, both grade levels, the derivative's top and both low-power levels
RELEASE_MANIFEST := $(PYTHON) scripts/release_manifest.py

.PHONY: views-1.0 views-1.1 views-1.2 views-1.3 views-1.4 views-1.6 \
        manifest-1.0 manifest-1.1 manifest-1.2 manifest-1.3 manifest-1.4 manifest-1.6 \
        compare-1.0 compare-1.1 compare-1.2 compare-1.3 compare-1.4 compare-1.6 \
        test-release-manifest
views-1.0: tile-gds tile-abstract top-gds top-abstract
views-1.1: tile-gds tile-abstract restart-gds restart-abstract
views-1.2: tile-gds tile-abstract symbol-gds symbol-abstract
views-1.3: grade-tile-gds grade-tile-abstract grade-top-gds grade-top-abstract
views-1.4: tile-gds tile-abstract b12-top-gds b12-top-abstract
views-1.6: tile-gds tile-abstract repair-top-gds repair-top-abstract grade-tile-gds grade-tile-abstract \
    grade-top-gds grade-top-abstract b12-top-gds b12-top-abstract lp-tile-gds lp-tile-abstract lp-top-gds lp-top-abstract
manifest-1.0 manifest-1.1 manifest-1.2 manifest-1.3 manifest-1.4 manifest-1.6: manifest-%: views-%
	$(RELEASE_MANIFEST) write --release $* --title "$(MANIFEST_TITLE_$*)" --build $(BUILD) \
	    --out runs/manifest-$*.txt $(MANIFEST_VIEWS_$*)
compare-1.0 compare-1.1 compare-1.2 compare-1.3 compare-1.4 compare-1.6: compare-%: views-%
	$(RELEASE_MANIFEST) compare --release $* --build $(BUILD) runs/manifest-$*.txt

# The comparison must fail on a record with one checksum altered, one that
# names a file the build lacks, and one with a line it cannot read. The good
# record passes first, on the views as they stand.
MANIFEST_TEST := $(BUILD)/tests/manifest
test-release-manifest:
	@rm -rf $(MANIFEST_TEST) && mkdir -p $(MANIFEST_TEST)
	$(RELEASE_MANIFEST) compare --release 1.0 --build $(BUILD) runs/manifest-1.0.txt >$(MANIFEST_TEST)/good.log
	awk '$$1 == "rumonge_bfn_ss.lib" { last = substr($$3, 64); $$3 = substr($$3, 1, 63) (last == "0" ? "1" : "0") } { print }' \
	    runs/manifest-1.0.txt >$(MANIFEST_TEST)/altered.txt
	$(EXPECT_FAIL) manifest_1.0 $(MANIFEST_TEST)/altered.log -- \
	    $(RELEASE_MANIFEST) compare --release 1.0 --build $(BUILD) $(MANIFEST_TEST)/altered.txt
	grep -q '^manifest_1.0: differs: rumonge_bfn_ss.lib: .* the record has ' $(MANIFEST_TEST)/altered.log
	sed 's|  rumonge_bfn/final.gds$$|  rumonge_bfn/missing.gds|' runs/manifest-1.0.txt >$(MANIFEST_TEST)/missing.txt
	$(EXPECT_FAIL) manifest_1.0 $(MANIFEST_TEST)/missing.log -- \
	    $(RELEASE_MANIFEST) compare --release 1.0 --build $(BUILD) $(MANIFEST_TEST)/missing.txt
	grep -q '^manifest_1.0: differs: rumonge_bfn.gds: no file ' $(MANIFEST_TEST)/missing.log
	{ cat runs/manifest-1.0.txt; echo "rumonge_bfn.def build/rumonge_bfn/final.def"; } >$(MANIFEST_TEST)/unread.txt
	$(EXPECT_FAIL) manifest_1.0 $(MANIFEST_TEST)/unread.log -- \
	    $(RELEASE_MANIFEST) compare --release 1.0 --build $(BUILD) $(MANIFEST_TEST)/unread.txt
	grep -q "cannot read 'rumonge_bfn.def" $(MANIFEST_TEST)/unread.log

# Sign-off checks that CI runs: the function group on the RTL with coverage
# and mutants on the tile and the frozen top, and the early checks of each
# level's constraints and taps, on the placed tile and on the top's
# synthesized netlist. flow/grade.mk adds the grade's tile and early checks,
# and flow/b12.mk the derivative's function group and early checks. The
# function checks of the restart and symbol ECOs and of the grade run as
# ci-function-restart, ci-function-symbol and ci-function-1200mhz. A failing
# check stops make.
SIGNOFF      ?= signoff
SIGNOFF_JOBS ?= $(THREADS)
CI_FUNCTION  ?= lock,design,bench,coverage,mutants

.PHONY: ci-model ci-function ci-function-symbol ci-function-restart ci-early unit
ci-model:
	python3 tests/test_model.py

# unit testbenches of the chain, the control unit and the tile on the RTL
unit:
	scripts/run_unit_benches.sh -w $(BUILD)/unit -j $(THREADS)

# the top-level testbench at 13 and 14 tiles
.PHONY: sim-odd-tiles
sim-odd-tiles:
	BUILD=$(BUILD) THREADS=$(THREADS) scripts/sim_odd_tiles.sh

ci-function: ci-function-repair
	$(SIGNOFF) run signoff/beam_tile.toml --only $(CI_FUNCTION) --out $(BUILD)/signoff/ci-function-tile -j $(SIGNOFF_JOBS)
ci-function-symbol: symbol-src
	cd $(SYMBOL_SRC) && python3 tests/test_model.py
	$(SIGNOFF) run signoff/rumonge_bfn_symbol.toml --only $(CI_FUNCTION) --out $(BUILD)/signoff/ci-function-symbol -j $(SIGNOFF_JOBS)
ci-function-restart: restart-src
	cd $(RESTART_SRC) && python3 tests/test_model.py
	$(SIGNOFF) run signoff/rumonge_bfn_restart.toml --only $(CI_FUNCTION) --out $(BUILD)/signoff/ci-function-restart -j $(SIGNOFF_JOBS)

ci-early: tile-stitch ci-early-repair
	$(SIGNOFF) run signoff/beam_tile.toml --early $(BUILD)/beam_tile/stitch.def --out $(BUILD)/signoff/ci-early-tile -j $(SIGNOFF_JOBS)

# Every level from the committed sources, and the checks that CI runs; the
# top's make include adds its own targets to both lists.
.PHONY: all ci test-checks
all: tile $(TOP_ALL)
ci: ci-model unit ci-function ci-tile $(TOP_CI) ci-early ci-1200mhz ci-early-b12 ci-lp
test-checks: test-check-floorplan test-flow-checks test-timing-classes test-checks-1200mhz \
    test-checks-b12 test-checks-lp $(TOP_TEST_CHECKS)

# Every level of release 1.6 from the committed sources: the tile, the
# repaired 16-tile top, both levels of the 1.2 GHz grade, the 12-beam
# derivative and both low-power levels; the sign-off command on each of
# them; the project's own checks on the four tops; and the release's views
# against runs/manifest-1.6.txt. The sign-off runs go one after another, and
# the own checks and the comparison run beside them. Every step runs, and
# make fails if any did. SIGNOFF_FLAGS=--release holds the runs to the
# release bars. The sign-off command runs on the tops of releases 1.0, 1.1
# and 1.2 as signoff-top, signoff-restart and signoff-symbol.
SIGNOFF_FLAGS  ?=
SIGNOFF_RUNS   := signoff-tile signoff-repair signoff-tile-1200mhz signoff-1200mhz signoff-b12 signoff-tile-lp signoff-lp
SIGNOFF_BESIDE := checks-repair checks-1200mhz checks-b12 checks-lp compare-1.6
SIGNOFF_STEPS  := $(SIGNOFF_RUNS) $(SIGNOFF_BESIDE)
.PHONY: signoff signoff-runs signoff-beside signoff-tile signoff-top signoff-restart signoff-symbol
signoff: all
	@rm -f $(foreach step,$(SIGNOFF_STEPS),$(BUILD)/$(step).status)
	-$(MAKE) --no-print-directory -j 2 signoff-runs signoff-beside
	@for step in $(SIGNOFF_STEPS); do grep -qx 0 $(BUILD)/$$step.status 2>/dev/null || { echo "signoff: $$step failed"; exit 1; }; done
	@echo "signoff: $(SIGNOFF_STEPS) passed"
signoff-runs:
	-@for step in $(SIGNOFF_RUNS); do $(MAKE) --no-print-directory $$step; echo $$? >$(BUILD)/$$step.status; done
signoff-beside:
	-@for step in $(SIGNOFF_BESIDE); do $(MAKE) --no-print-directory -k $$step; echo $$? >$(BUILD)/$$step.status; done
signoff-tile:
	$(SIGNOFF) run signoff/beam_tile.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/beam_tile -j $(SIGNOFF_JOBS)
signoff-top:
	$(SIGNOFF) run signoff/rumonge_bfn.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rumonge_bfn -j $(SIGNOFF_JOBS)
signoff-restart:
	$(SIGNOFF) run signoff/rumonge_bfn_restart.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rumonge_bfn_restart -j $(SIGNOFF_JOBS)
signoff-symbol:
	$(SIGNOFF) run signoff/rumonge_bfn_symbol.toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/rumonge_bfn_symbol -j $(SIGNOFF_JOBS)
