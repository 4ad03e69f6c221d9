# Symbol ECO on release 1.1: the restart copy of the sources with the symbol
# patches, its synthesis, and the functional ECO on the restart ECO's routed
# database. The tile is not touched, and releases 1.0 and 1.1 keep building
# from their own sources.

SYMBOL_DIR     := $(BUILD)/symbol
SYMBOL_SRC     := $(SYMBOL_DIR)/src
SYMBOL_PATCHES := $(sort $(wildcard eco/symbol/*.patch))
SYMBOL_DESIGN  := eco/symbol/design.json

.PHONY: symbol-src

# The copy takes the restart copy, the committed cases and the patches. The
# patched model regenerates the cases, which must equal the copy's own, so
# that a case that the model changes comes in the tests patch.
symbol-src: restart-src
	@test -n "$(filter %/rtl.patch,$(SYMBOL_PATCHES))" || { echo "symbol-src: no rtl.patch in $(SYMBOL_PATCHES) eco/symbol"; exit 1; }
	@for patch in $(SYMBOL_PATCHES); do test -s $$patch || { echo "symbol-src: $$patch is empty"; exit 1; }; done
	@$(STAGE) -d $(SYMBOL_DIR) -n src -i "$(RESTART_FROZEN) $(RESTART_PATCHES) $(SYMBOL_PATCHES) $(SYMBOL_DESIGN)" -o "$(SYMBOL_SRC)/cases.ok" -- \
	    sh -c 'rm -rf $(SYMBOL_SRC) && mkdir -p $(SYMBOL_SRC)/tests && \
	        cp -r $(RESTART_SRC)/rtl $(RESTART_SRC)/model $(RESTART_SRC)/sim $(RESTART_SRC)/tb $(RESTART_SRC)/design.json $(SYMBOL_SRC)/ && \
	        cp $(RESTART_SRC)/tests/test_model.py $(SYMBOL_SRC)/tests/ && cp -r tests/cases $(SYMBOL_SRC)/tests/ && \
	        rm -rf $(SYMBOL_SRC)/model/__pycache__ && \
	        for patch in $(SYMBOL_PATCHES); do patch -p1 -s -d $(SYMBOL_SRC) <$$patch || exit 1; done && \
	        cd $(SYMBOL_SRC) && python3 model/bfn_model.py gen --out generated >gen.log && \
	        diff -r generated tests/cases -x README.rst -x checks -x check_floorplan -x flow_checks && \
	        python3 model/bfn_model.py check --cases tests/cases >check.log && touch cases.ok'

SYMBOL_TOP_DIR := $(SYMBOL_DIR)/rumonge_bfn
SYMBOL_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(SYMBOL_DESIGN)"))["files"]))')

.PHONY: symbol-synth

# the patched RTL, synthesized as the top was, with the tiles as black boxes
symbol-synth: private export DONT_USE_CELLS := $(filter-out DFFASRHQN*,$(DONT_USE_CELLS))
symbol-synth: symbol-src
	@$(STAGE) -d $(SYMBOL_TOP_DIR) -n synth -o "$(SYMBOL_TOP_DIR)/synth.v" \
	    -i "$(SYMBOL_SRC)/rtl $(TOP_SRAM_LIBS) $(rumonge_bfn_SDC) tools/synth.tcl tools/tools.mk" -- \
	    env SYNTH_TOP=$(TOP) SYNTH_OUT=$(SYMBOL_TOP_DIR) SYNTH_FILES="$(SYMBOL_RTL)" SYNTH_SDC=$(rumonge_bfn_SDC) \
	        SYNTH_BLACKBOXES=beam_tile SYNTH_MACRO_LIBS="$(TOP_SRAM_LIBS)" $(SYNTH_RUN)

# The router runs the ECO's stages on the top's scripts, in the ECO's folder.
symbol_stage = $(STAGE) -d $(SYMBOL_TOP_DIR) -n $(1) \
    -i "$(2) flow/top/settings.tcl $(rumonge_bfn_SDC) $(FLOW_COMMON) $(3)" -o "$(4)" -- \
    env FLOW_LEVEL=$(TOP) FLOW_STAGE=$(1) FLOW_BUILD=$(SYMBOL_TOP_DIR) FLOW_SDC=$(rumonge_bfn_SDC) \
        FLOW_SETTINGS=flow/top/settings.tcl ECO_CONE=$(SYMBOL_TOP_DIR)/cone.tcl $(PNR_RUN) $(2)

.PHONY: symbol-start symbol-cone symbol-eco symbol-final symbol-gds symbol-abstract symbol-picture symbol \
        symbol-equivalence symbol-views top-handoff

# start: the restart ECO's database before fill
symbol-start: restart-eco
	@mkdir -p $(SYMBOL_TOP_DIR)
	@install -C -m 644 $(RESTART_TOP_DIR)/eco.odb $(SYMBOL_TOP_DIR)/start.odb
	@$(call symbol_stage,start,flow/top/restart_start.tcl,$(SYMBOL_TOP_DIR)/start.odb,$(SYMBOL_TOP_DIR)/start.def)

# Changed endpoints and added registers, against the restart ECO's netlist,
# whose cones the start database holds
symbol-cone: symbol-synth restart-synth
	@$(STAGE) -d $(SYMBOL_TOP_DIR) -n cone -o "$(SYMBOL_TOP_DIR)/cone.tcl $(SYMBOL_TOP_DIR)/cone.rpt" \
	    -i "scripts/eco_cone.py $(RESTART_TOP_DIR)/synth.v $(SYMBOL_TOP_DIR)/synth.v $(RESTART_CONE_LIBS) $(RESTART_MACRO_LIBS)" -- \
	    $(PYTHON) scripts/eco_cone.py --old $(RESTART_TOP_DIR)/synth.v --new $(SYMBOL_TOP_DIR)/synth.v --added-registers \
	        --liberty $(RESTART_CONE_LIBS) --macro-liberty $(RESTART_MACRO_LIBS) --work $(SYMBOL_TOP_DIR)/cone \
	        --prefix eco_symbol --tcl $(SYMBOL_TOP_DIR)/cone.tcl --report $(SYMBOL_TOP_DIR)/cone.rpt

# the ECO itself, the restart ECO's stage with the added flops; it stops
# before detailed route when global route misses
symbol-eco: symbol-start symbol-cone
	@$(call symbol_stage,eco,flow/top/symbol.tcl,flow/top/restart.tcl $(TOP_BACK) flow/top/clock_plan.tcl $(SYMBOL_TOP_DIR)/start.odb $(SYMBOL_TOP_DIR)/cone.tcl,$(SYMBOL_TOP_DIR)/eco.odb $(SYMBOL_TOP_DIR)/frozen.toml)

symbol-final: symbol-eco
	@$(call symbol_stage,final,flow/top/final.tcl,$(TOP_BACK) flow/top/clock_plan.tcl $(SYMBOL_TOP_DIR)/eco.odb,$(SYMBOL_TOP_DIR)/final.odb $(SYMBOL_TOP_DIR)/final.def $(SYMBOL_TOP_DIR)/final.v $(SYMBOL_TOP_DIR)/final.sdc)

# GDS, picture and views of the ECO, as for the top
symbol-gds: symbol-final $(if $(filter $(TILE_DIR)/%,$(TOP_TILE_GDS)),tile-gds)
	@$(STAGE) -d $(SYMBOL_TOP_DIR) -n gds -o "$(SYMBOL_TOP_DIR)/final.gds" \
	    -i "scripts/stream_gds.py $(SYMBOL_TOP_DIR)/final.def $(KLAYOUT_TECH) $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) $(CELL_GDS) $(TOP_TILE_GDS)" -- \
	    $(PYTHON) $(TOP_STREAM) --def $(SYMBOL_TOP_DIR)/final.def --out $(SYMBOL_TOP_DIR)/final.gds

# The added flops keep the RTL's register names, so the ECO stage lists them
# and the picture matches them by name, brackets taken literally.
SYMBOL_FLOPS = $(SYMBOL_TOP_DIR)/reports/symbol.flops.txt
symbol-picture: symbol-final
	@$(STAGE) -d $(SYMBOL_TOP_DIR) -n final_picture -o "$(SYMBOL_TOP_DIR)/final.png" \
	    -i "scripts/layout_picture.py $(SYMBOL_TOP_DIR)/final.def $(SYMBOL_FLOPS) $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)" -- \
	    sh -c 'flops=$$(cut -d" " -f1 $(SYMBOL_FLOPS) | sed "s/\[/[[]/g" | paste -sd, -) && test -n "$$flops" && \
	        $(PYTHON) scripts/layout_picture.py --def $(SYMBOL_TOP_DIR)/final.def --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) \
	        --group "flops added by the ECO=$$flops" "cells added by the ECO=eco_symbol_*" \
	        --title "rumonge_bfn after the symbol ECO, supply mesh not drawn" --out $(SYMBOL_TOP_DIR)/final.png'

symbol-abstract: symbol-final
	@$(call symbol_stage,abstract_ss,flow/top/abstract.tcl,$(TOP_FLOW) $(SYMBOL_TOP_DIR)/final.odb,$(SYMBOL_TOP_DIR)/rumonge_bfn.lef $(SYMBOL_TOP_DIR)/rumonge_bfn_ss.lib $(SYMBOL_TOP_DIR)/abstract_ss.spef)
	@$(call symbol_stage,abstract_ff,flow/top/abstract.tcl,$(TOP_FLOW) $(TOP_MACRO_LIBS_FF) $(SYMBOL_TOP_DIR)/final.odb,$(SYMBOL_TOP_DIR)/rumonge_bfn_ff.lib)

symbol: symbol-gds symbol-abstract symbol-picture

# the ECO's netlist against the patched RTL, in functional mode
symbol-equivalence: symbol-final symbol-synth
	@$(STAGE) -d $(SYMBOL_TOP_DIR) -n equivalence -o "" \
	    -i "$(SYMBOL_TOP_DIR)/final.v $(SYMBOL_TOP_DIR)/stages $(SYMBOL_SRC)/rtl $(TOP_SRAM_LIBS) $(EQUIVALENCE_INPUTS)" -- \
	    env EQUIV_CLOCKS="core_clk fabric_clk" EQUIV_CONSTANTS=scan_en=0 EQUIV_REMOVE=scan_out \
	        EQUIV_MACRO_LIBS="$(TOP_SRAM_LIBS)" EQUIV_BLACKBOXES=beam_tile \
	    $(EQUIVALENCE_RUN) $(TOP) $(SYMBOL_TOP_DIR)/final.v $(SYMBOL_TOP_DIR)/stages $(SYMBOL_TOP_DIR)/equivalence $(SYMBOL_RTL)

# Hand-off views of release 1.2, from the ECO. Those of 1.1 are
# top-handoff-1.1 and those of 1.0 top-handoff-1.0. The tile's views are
# those of 1.0, and the manifest gives their checksums.
SYMBOL_HANDOFF := $(SYMBOL_TOP_DIR)/handoff
SYMBOL_POWER_DIR = $(SYMBOL_CHECKS_DIR)/power
SYMBOL_POWER_REPORTS = $(SYMBOL_POWER_DIR)/power_summary.txt $(SYMBOL_POWER_DIR)/power/beam_tile.power.rpt \
    $(SYMBOL_POWER_DIR)/power/rumonge_bfn.power.rpt
symbol_timing = $(call symbol_stage,timing_$(1),flow/top/handoff.tcl,$(TOP_FLOW) $(TOP_MACRO_LIBS_FF) flow/handoff.tcl \
    $(TOP_SHIFT_SDC) $(SDC_HELPER_DIR)/sdc.tcl $(SYMBOL_TOP_DIR)/final.odb \
    $(SYMBOL_HANDOFF)/rumonge_bfn_$(lastword $(subst _, ,$(1))).spef, \
    $(SYMBOL_HANDOFF)/timing/rumonge_bfn_$(1).rpt $(SYMBOL_HANDOFF)/timing/rumonge_bfn_$(1).sdc)
symbol-views: symbol-gds symbol-abstract
	@mkdir -p $(SYMBOL_HANDOFF)/timing
	install -C -m 644 $(SYMBOL_TOP_DIR)/final.gds $(SYMBOL_HANDOFF)/rumonge_bfn.gds
	install -C -m 644 $(SYMBOL_TOP_DIR)/final.v $(SYMBOL_HANDOFF)/rumonge_bfn.v
	install -C -m 644 $(SYMBOL_TOP_DIR)/rumonge_bfn.lef $(SYMBOL_TOP_DIR)/rumonge_bfn_ss.lib $(SYMBOL_TOP_DIR)/rumonge_bfn_ff.lib \
	    $(TOP_MODE_SDC) $(SYMBOL_HANDOFF)/
	for corner in ss ff; do \
	    install -C -m 644 $(SYMBOL_TOP_DIR)/abstract_$$corner.spef $(SYMBOL_HANDOFF)/rumonge_bfn_$$corner.spef || exit 1; \
	done
	@$(call symbol_timing,func_ss)
	@$(call symbol_timing,func_ff)
	@$(call symbol_timing,shift_ss)
	@$(call symbol_timing,shift_ff)
top-handoff: tile-handoff symbol-views check-power-symbol
	@mkdir -p $(SYMBOL_HANDOFF)/power
	cp -p $(SYMBOL_POWER_REPORTS) $(SYMBOL_HANDOFF)/power/
	$(PYTHON) scripts/handoff_manifest.py --folder $(SYMBOL_HANDOFF) --title "rumonge_bfn hand-off, release 1.2 (symbol ECO)" \
	    --stage $(SYMBOL_TOP_DIR)/gds.stamp rumonge_bfn.gds \
	    --stage $(SYMBOL_TOP_DIR)/final.stamp rumonge_bfn.v \
	    --stage $(SYMBOL_TOP_DIR)/abstract_ss.stamp rumonge_bfn.lef rumonge_bfn_ss.lib rumonge_bfn_ss.spef \
	    --stage $(SYMBOL_TOP_DIR)/abstract_ff.stamp rumonge_bfn_ff.lib rumonge_bfn_ff.spef \
	    $(foreach run,$(TOP_TIMING),--stage $(SYMBOL_TOP_DIR)/timing_$(run).stamp timing/rumonge_bfn_$(run).rpt timing/rumonge_bfn_$(run).sdc) \
	    --committed $(TOP_MODE_SDC) \
	    --run "make check-power-symbol, the testbench's runs on the routed netlists" $(addprefix power/,$(notdir $(SYMBOL_POWER_REPORTS))) \
	    --note "The layout is the symbol ECO on the restart ECO's routed database (make symbol); the tile is the released one." \
	    --note "Tile views as released: beam_tile.gds $(call tile_sum,beam_tile.gds), beam_tile_ss.lib $(call tile_sum,beam_tile_ss.lib), beam_tile_ff.lib $(call tile_sum,beam_tile_ff.lib), beam_tile.lef $(call tile_sum,beam_tile.lef)." \
	    --note "The kit has one set of extraction rules, so the SPEF of each corner holds the same extraction, written in that corner's session." \
	    --note "timing/*.sdc are the constraints as the timer held them in each report's session, with the reference pins of the port budgets resolved." \
	    --note "Read as they stand, the mode SDC files give the constraints that sign-off times. The flow sets flow_timing_view to write the Liberty views without port drivers." \
	    --note "GDS are streamed without timestamps." \
	    --note "Power figures are estimates: the SRAMs have a typical-only model."

