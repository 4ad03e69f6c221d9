# Restart ECO on the released top: a patched copy of the frozen sources, its
# synthesis, and the functional ECO on the top's routed database. The tile
# is not touched, and the frozen sources keep building release 1.0.

RESTART_DIR     := $(BUILD)/restart
RESTART_SRC     := $(RESTART_DIR)/src
RESTART_PATCHES := $(sort $(wildcard eco/restart/*.patch))
RESTART_DESIGN  := eco/restart/design.json
RESTART_FROZEN  := rtl model sim tb tests/test_model.py tests/cases design.json

.PHONY: restart-src

# The copy takes the frozen sources and the patches. The patched model
# regenerates the fixed cases, which must equal the committed ones, because
# the testbench reads those.
restart-src:
	@for patch in $(RESTART_PATCHES); do test -s $$patch || { echo "restart-src: $$patch is empty"; exit 1; }; done
	@$(STAGE) -d $(RESTART_DIR) -n src -i "$(RESTART_FROZEN) $(RESTART_PATCHES) $(RESTART_DESIGN)" -o "$(RESTART_SRC)/cases.ok" -- \
	    sh -c 'rm -rf $(RESTART_SRC) && mkdir -p $(RESTART_SRC)/tests && \
	        cp -r rtl model sim tb design.json $(RESTART_SRC)/ && cp tests/test_model.py $(RESTART_SRC)/tests/ && \
	        for patch in $(RESTART_PATCHES); do patch -p1 -s -d $(RESTART_SRC) <$$patch || exit 1; done && \
	        cd $(RESTART_SRC) && python3 model/bfn_model.py gen --out tests/cases >gen.log && \
	        diff -r tests/cases $(CURDIR)/tests/cases -x README.rst -x checks -x check_floorplan -x flow_checks && \
	        python3 model/bfn_model.py check --cases tests/cases >check.log && touch cases.ok'

RESTART_TOP_DIR := $(RESTART_DIR)/rumonge_bfn
RESTART_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(RESTART_DESIGN)"))["files"]))')

.PHONY: restart-synth

# the patched RTL, synthesized as the top was, with the tiles as black boxes
restart-synth: private export DONT_USE_CELLS := $(filter-out DFFASRHQN*,$(DONT_USE_CELLS))
restart-synth: restart-src
	@$(STAGE) -d $(RESTART_TOP_DIR) -n synth -o "$(RESTART_TOP_DIR)/synth.v" \
	    -i "$(RESTART_SRC)/rtl $(TOP_SRAM_LIBS) $(rumonge_bfn_SDC) tools/synth.tcl tools/tools.mk" -- \
	    env SYNTH_TOP=$(TOP) SYNTH_OUT=$(RESTART_TOP_DIR) SYNTH_FILES="$(RESTART_RTL)" SYNTH_SDC=$(rumonge_bfn_SDC) \
	        SYNTH_BLACKBOXES=beam_tile SYNTH_MACRO_LIBS="$(TOP_SRAM_LIBS)" $(SYNTH_RUN)

# The router runs the ECO's stages on the top's scripts, in the ECO's folder.
restart_stage = $(STAGE) -d $(RESTART_TOP_DIR) -n $(1) \
    -i "$(2) flow/top/settings.tcl $(rumonge_bfn_SDC) $(FLOW_COMMON) $(3)" -o "$(4)" -- \
    env FLOW_LEVEL=$(TOP) FLOW_STAGE=$(1) FLOW_BUILD=$(RESTART_TOP_DIR) FLOW_SDC=$(rumonge_bfn_SDC) \
        FLOW_SETTINGS=flow/top/settings.tcl RESTART_CONE=$(RESTART_TOP_DIR)/cone.tcl $(PNR_RUN) $(2)

.PHONY: top-handoff-1.1 restart-start restart-cone restart-eco restart-final restart-gds restart-abstract restart-picture restart

# start: the top's database after the link input hold step
restart-start: top-eco
	@mkdir -p $(RESTART_TOP_DIR)
	@install -C -m 644 $(TOP_DIR)/eco.odb $(RESTART_TOP_DIR)/start.odb
	@$(call restart_stage,start,flow/top/restart_start.tcl,$(RESTART_TOP_DIR)/start.odb,$(RESTART_TOP_DIR)/start.def)

# changed endpoints and their cones, from the netlist that the start was built from
RESTART_CONE_LIBS := $(LIBS_SS)
RESTART_MACRO_LIBS = $(TOP_SRAM_LIBS) $(TOP_TILE_LIB)
restart-cone: restart-synth top-synth
	@$(STAGE) -d $(RESTART_TOP_DIR) -n cone -o "$(RESTART_TOP_DIR)/cone.tcl $(RESTART_TOP_DIR)/cone.rpt" \
	    -i "scripts/eco_cone.py $(TOP_DIR)/synth.v $(RESTART_TOP_DIR)/synth.v $(RESTART_CONE_LIBS) $(RESTART_MACRO_LIBS)" -- \
	    $(PYTHON) scripts/eco_cone.py --old $(TOP_DIR)/synth.v --new $(RESTART_TOP_DIR)/synth.v \
	        --liberty $(RESTART_CONE_LIBS) --macro-liberty $(RESTART_MACRO_LIBS) --work $(RESTART_TOP_DIR)/cone \
	        --prefix eco_restart --tcl $(RESTART_TOP_DIR)/cone.tcl --report $(RESTART_TOP_DIR)/cone.rpt

# the ECO itself; it stops before detailed route when global route misses
restart-eco: restart-start restart-cone
	@$(call restart_stage,eco,flow/top/restart.tcl,$(TOP_BACK) flow/top/clock_plan.tcl $(RESTART_TOP_DIR)/start.odb $(RESTART_TOP_DIR)/cone.tcl,$(RESTART_TOP_DIR)/eco.odb $(RESTART_TOP_DIR)/frozen.toml)

restart-final: restart-eco
	@$(call restart_stage,final,flow/top/final.tcl,$(TOP_BACK) flow/top/clock_plan.tcl $(RESTART_TOP_DIR)/eco.odb,$(RESTART_TOP_DIR)/final.odb $(RESTART_TOP_DIR)/final.def $(RESTART_TOP_DIR)/final.v $(RESTART_TOP_DIR)/final.sdc)

# GDS, picture and views of the ECO, as for the top
restart-gds: restart-final $(if $(filter $(TILE_DIR)/%,$(TOP_TILE_GDS)),tile-gds)
	@$(STAGE) -d $(RESTART_TOP_DIR) -n gds -o "$(RESTART_TOP_DIR)/final.gds" \
	    -i "scripts/stream_gds.py $(RESTART_TOP_DIR)/final.def $(KLAYOUT_TECH) $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) $(CELL_GDS) $(TOP_TILE_GDS)" -- \
	    $(PYTHON) $(TOP_STREAM) --def $(RESTART_TOP_DIR)/final.def --out $(RESTART_TOP_DIR)/final.gds

restart-picture: restart-final
	@$(STAGE) -d $(RESTART_TOP_DIR) -n final_picture -o "$(RESTART_TOP_DIR)/final.png" \
	    -i "scripts/layout_picture.py $(RESTART_TOP_DIR)/final.def $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS)" -- \
	    $(PYTHON) scripts/layout_picture.py --def $(RESTART_TOP_DIR)/final.def --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) \
	    --group "added by the ECO=eco_restart_*" \
	    --title "rumonge_bfn after the restart ECO, supply mesh not drawn" --out $(RESTART_TOP_DIR)/final.png

restart-abstract: restart-final
	@$(call restart_stage,abstract_ss,flow/top/abstract.tcl,$(TOP_FLOW) $(RESTART_TOP_DIR)/final.odb,$(RESTART_TOP_DIR)/rumonge_bfn.lef $(RESTART_TOP_DIR)/rumonge_bfn_ss.lib $(RESTART_TOP_DIR)/abstract_ss.spef)
	@$(call restart_stage,abstract_ff,flow/top/abstract.tcl,$(TOP_FLOW) $(TOP_MACRO_LIBS_FF) $(RESTART_TOP_DIR)/final.odb,$(RESTART_TOP_DIR)/rumonge_bfn_ff.lib)

restart: restart-gds restart-abstract restart-picture

# the ECO's netlist against the patched RTL, in functional mode
restart-equivalence: restart-final restart-synth
	@$(STAGE) -d $(RESTART_TOP_DIR) -n equivalence -o "" \
	    -i "$(RESTART_TOP_DIR)/final.v $(RESTART_TOP_DIR)/stages $(RESTART_SRC)/rtl $(TOP_SRAM_LIBS) $(EQUIVALENCE_INPUTS)" -- \
	    env EQUIV_CLOCKS="core_clk fabric_clk" EQUIV_CONSTANTS=scan_en=0 EQUIV_REMOVE=scan_out \
	        EQUIV_MACRO_LIBS="$(TOP_SRAM_LIBS)" EQUIV_BLACKBOXES=beam_tile \
	    $(EQUIVALENCE_RUN) $(TOP) $(RESTART_TOP_DIR)/final.v $(RESTART_TOP_DIR)/stages $(RESTART_TOP_DIR)/equivalence $(RESTART_RTL)

# Hand-off views of release 1.1, from the ECO, as top-handoff-1.0 gives
# those of 1.0 and top-handoff those of the newest release. The tile's views
# are those of 1.0, and the manifest gives their checksums.
RESTART_HANDOFF := $(RESTART_TOP_DIR)/handoff
RESTART_POWER_DIR = $(RESTART_CHECKS_DIR)/power
RESTART_POWER_REPORTS = $(RESTART_POWER_DIR)/power_summary.txt $(RESTART_POWER_DIR)/power/beam_tile.power.rpt \
    $(RESTART_POWER_DIR)/power/rumonge_bfn.power.rpt
restart_timing = $(call restart_stage,timing_$(1),flow/top/handoff.tcl,$(TOP_FLOW) $(TOP_MACRO_LIBS_FF) flow/handoff.tcl \
    $(TOP_SHIFT_SDC) $(SDC_HELPER_DIR)/sdc.tcl $(RESTART_TOP_DIR)/final.odb \
    $(RESTART_HANDOFF)/rumonge_bfn_$(lastword $(subst _, ,$(1))).spef, \
    $(RESTART_HANDOFF)/timing/rumonge_bfn_$(1).rpt $(RESTART_HANDOFF)/timing/rumonge_bfn_$(1).sdc)
tile_sum = $$(sha256sum $(TILE_DIR)/handoff/$(1) | cut -c1-64)
.PHONY: restart-views
restart-views: restart-gds restart-abstract
	@mkdir -p $(RESTART_HANDOFF)/timing
	install -C -m 644 $(RESTART_TOP_DIR)/final.gds $(RESTART_HANDOFF)/rumonge_bfn.gds
	install -C -m 644 $(RESTART_TOP_DIR)/final.v $(RESTART_HANDOFF)/rumonge_bfn.v
	install -C -m 644 $(RESTART_TOP_DIR)/rumonge_bfn.lef $(RESTART_TOP_DIR)/rumonge_bfn_ss.lib $(RESTART_TOP_DIR)/rumonge_bfn_ff.lib \
	    $(TOP_MODE_SDC) $(RESTART_HANDOFF)/
	for corner in ss ff; do \
	    install -C -m 644 $(RESTART_TOP_DIR)/abstract_$$corner.spef $(RESTART_HANDOFF)/rumonge_bfn_$$corner.spef || exit 1; \
	done
	@$(call restart_timing,func_ss)
	@$(call restart_timing,func_ff)
	@$(call restart_timing,shift_ss)
	@$(call restart_timing,shift_ff)
top-handoff-1.1: tile-handoff restart-views check-power-restart
	@mkdir -p $(RESTART_HANDOFF)/power
	cp -p $(RESTART_POWER_REPORTS) $(RESTART_HANDOFF)/power/
	$(PYTHON) scripts/handoff_manifest.py --folder $(RESTART_HANDOFF) --title "rumonge_bfn hand-off, release 1.1 (restart ECO)" \
	    --stage $(RESTART_TOP_DIR)/gds.stamp rumonge_bfn.gds \
	    --stage $(RESTART_TOP_DIR)/final.stamp rumonge_bfn.v \
	    --stage $(RESTART_TOP_DIR)/abstract_ss.stamp rumonge_bfn.lef rumonge_bfn_ss.lib rumonge_bfn_ss.spef \
	    --stage $(RESTART_TOP_DIR)/abstract_ff.stamp rumonge_bfn_ff.lib rumonge_bfn_ff.spef \
	    $(foreach run,$(TOP_TIMING),--stage $(RESTART_TOP_DIR)/timing_$(run).stamp timing/rumonge_bfn_$(run).rpt timing/rumonge_bfn_$(run).sdc) \
	    --committed $(TOP_MODE_SDC) \
	    --run "make check-power-restart, the testbench's runs on the routed netlists" $(addprefix power/,$(notdir $(RESTART_POWER_REPORTS))) \
	    --note "The layout is the restart ECO on the released top's routed database (make restart); the tile is the released one." \
	    --note "Tile views as released: beam_tile.gds $(call tile_sum,beam_tile.gds), beam_tile_ss.lib $(call tile_sum,beam_tile_ss.lib), beam_tile_ff.lib $(call tile_sum,beam_tile_ff.lib), beam_tile.lef $(call tile_sum,beam_tile.lef)." \
	    --note "The kit has one set of extraction rules, so the SPEF of each corner holds the same extraction, written in that corner's session." \
	    --note "timing/*.sdc are the constraints as the timer held them in each report's session, with the reference pins of the port budgets resolved." \
	    --note "Read as they stand, the mode SDC files give the constraints that sign-off times. The flow sets flow_timing_view to write the Liberty views without port drivers." \
	    --note "Power figures are estimates: the SRAMs have a typical-only model."

