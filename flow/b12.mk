# 12-beam derivative: release 1.2's sources with the derivative's patches
# (flow/b12_source.mk), its top implemented from synthesis on a die of its
# own, with release 1.2's tile as a hardened macro. Each target runs the
# top's own target in a make of its own on the folder build/b12, so that
# every stage of releases 1.0 to 1.3 keeps its recipe and its stamp.

# Clock insertion at the port registers and the tiles by segment, at SS
# and FF, with the tile's own tree from its hand-off timing reports:
# $(call insertion_stage,CORNER,TOP_DIR,LEVEL,SDC_FILES,SETTINGS)
INSERTION_TILE_DIR ?= build/beam_tile/handoff/timing
insertion_stage = $(STAGE) -d $(2) -n insertion_$(1) \
    -i "flow/top/insertion.tcl flow/top/settings.tcl $(5) $(4) $(FLOW_COMMON) $(TOP_FLOW) $(TOP_MACRO_LIBS_FF) \
        $(2)/final.odb $(2)/abstract_$(1).spef $(INSERTION_TILE_DIR)/beam_tile_func_$(1).rpt" \
    -o "$(2)/reports/insertion_$(1).rpt" -- \
    env FLOW_LEVEL=$(3) FLOW_STAGE=insertion_$(1) FLOW_BUILD=$(2) FLOW_SDC=$(firstword $(4)) \
        FLOW_SETTINGS=$(5) TILE_TIMING_DIR=$(INSERTION_TILE_DIR) $(PNR_RUN) flow/top/insertion.tcl

ifeq ($(VARIANT),)

# the same on release 1.2's top, for comparison
.PHONY: symbol-insertion
symbol-insertion: symbol-abstract tile-handoff
	@$(call insertion_stage,ss,$(SYMBOL_TOP_DIR),rumonge_bfn,$(rumonge_bfn_SDC),flow/top/settings.tcl)
	@$(call insertion_stage,ff,$(SYMBOL_TOP_DIR),rumonge_bfn,$(rumonge_bfn_SDC),flow/top/settings.tcl)
	@cat $(SYMBOL_TOP_DIR)/reports/insertion_ss.rpt $(SYMBOL_TOP_DIR)/reports/insertion_ff.rpt

B12_BUILD   := $(BUILD)/b12
B12_TOP     := rumonge_bfn_b12
B12_TOP_DIR := $(B12_BUILD)/$(B12_TOP)
B12_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/rumonge_bfn_b12.json"))["files"]))')

# The tile enters as released: its abstract, timing views and GDS from the
# tile's own build.
B12_MAKE = $(MAKE) --no-print-directory BUILD=$(B12_BUILD) VARIANT=b12 TOP=$(B12_TOP) TOP_RTL="$(B12_RTL)" \
    TOP_TILE_LEF=$(TILE_DIR)/beam_tile.lef TOP_TILE_LIB=$(TILE_DIR)/beam_tile_ss.lib \
    TOP_TILE_LIB_FF=$(TILE_DIR)/beam_tile_ff.lib TOP_TILE_GDS=$(TILE_DIR)/final.gds

B12_TOP_TARGETS := top-synth top-floorplan top-scan top-place top-stitch top-placed top-checks top-bumps \
    top-cts top-groute top-route top-eco top-final top-gds top-final-picture top-abstract

.PHONY: b12 b12-stage-report b12-picture b12-insertion $(addprefix b12-,$(B12_TOP_TARGETS))

# b12-top-groute and so on: one stage and those before it. Synthesis needs
# no tile, so CI's early checks build none.
$(addprefix b12-,$(filter-out top-synth,$(B12_TOP_TARGETS))): b12-src tile-abstract tile-gds
	@$(B12_MAKE) $(patsubst b12-%,%,$@)
b12-top-synth: b12-src
	@$(B12_MAKE) top-synth

b12-insertion: b12-src tile-handoff
	@$(B12_MAKE) insertion

b12-stage-report:
	@$(B12_MAKE) stage-report LEVEL=top FROM=$(FROM) TO='$(TO)'

# the routed derivative with its tiles, SRAMs and spare clusters marked
b12-picture: b12-top-final
	$(PYTHON) scripts/layout_picture.py --def $(B12_TOP_DIR)/final.def --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) \
	    --group "spare cells=spare_*" \
	    --title "rumonge_bfn_b12 routed, spare clusters marked, supply mesh not drawn" --out $(B12_TOP_DIR)/final_spares.png

# The derivative's routed netlist against its RTL in functional mode, with
# the symbol ECO's settings but one. The spare cells drive nothing, so they
# stand outside every compare point.
#
# At 12 tiles the collection stage reads its 12-bit beam mask past the end
# once the pair index has passed the last pair (stage1_enable in
# bfn_collect.sv), which the RTL leaves undefined. The pair index loaded on
# the same edge masks that value, but the equivalence checker finds no proof
# while the netlist must match every value there, so undefined values of the
# RTL may take any value here.
B12_EQUIVALENCE_ENV = env EQUIV_CLOCKS="core_clk fabric_clk" EQUIV_CONSTANTS=scan_en=0 EQUIV_REMOVE=scan_out \
    EQUIV_MACRO_LIBS="$(TOP_SRAM_LIBS)" EQUIV_BLACKBOXES=beam_tile EQUIV_UNDEFINED=any
.PHONY: b12-equivalence test-b12-equivalence
b12-equivalence: b12-top-final
	@$(STAGE) -d $(B12_TOP_DIR) -n equivalence -o "" \
	    -i "$(B12_TOP_DIR)/final.v $(B12_TOP_DIR)/stages $(B12_SRC)/rtl $(TOP_SRAM_LIBS) $(EQUIVALENCE_INPUTS)" -- \
	    $(B12_EQUIVALENCE_ENV) \
	    $(EQUIVALENCE_RUN) $(B12_TOP) $(B12_TOP_DIR)/final.v $(B12_TOP_DIR)/stages $(B12_TOP_DIR)/equivalence $(B12_RTL)

# The same check on the routed netlist with its first NOR2 of synthesis made
# a NAND2 must end in a difference (exit 1), neither a pass nor no answer.
B12_EQUIVALENCE_TEST := $(B12_TOP_DIR)/equivalence_test
test-b12-equivalence:
	@test -f $(B12_TOP_DIR)/final.v || { echo "$@: no $(B12_TOP_DIR)/final.v"; exit 1; }
	@rm -rf $(B12_EQUIVALENCE_TEST) && mkdir -p $(B12_EQUIVALENCE_TEST)
	@line=$$(grep -n -m 1 '^ *NOR2xp33_ASAP7_75t_R _' $(B12_TOP_DIR)/final.v | cut -d: -f1); \
	    test -n "$$line" || { echo "$@: no NOR2xp33 of synthesis in $(B12_TOP_DIR)/final.v"; exit 1; }; \
	    sed "$${line}s/NOR2xp33_/NAND2xp33_/" $(B12_TOP_DIR)/final.v >$(B12_EQUIVALENCE_TEST)/$(B12_TOP)_bad.v; \
	    echo "$@: line $$line changed: $$(sed -n "$${line}p" $(B12_EQUIVALENCE_TEST)/$(B12_TOP)_bad.v)"
	@status=0; \
	    $(B12_EQUIVALENCE_ENV) $(EQUIVALENCE_RUN) $(B12_TOP) $(B12_EQUIVALENCE_TEST)/$(B12_TOP)_bad.v $(B12_TOP_DIR)/stages \
	        $(B12_EQUIVALENCE_TEST)/run $(B12_RTL) >$(B12_EQUIVALENCE_TEST)/bad.log 2>&1 || status=$$?; \
	    test $$status -eq 1 || { echo "$@: exit $$status on one gate changed, not 1, see $(B12_EQUIVALENCE_TEST)/bad.log"; exit 1; }; \
	    echo "$@: one gate changed fails as it must: $$(grep '^equivalence:' $(B12_EQUIVALENCE_TEST)/bad.log)"

# Sign-off of the derivative; its levels check finds the tile's run by its GDS.
.PHONY: signoff-b12 ci-b12 ci-early-b12
signoff-b12:
	$(SIGNOFF) run signoff/$(B12_TOP).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(B12_TOP) -j $(SIGNOFF_JOBS)

# CI of the derivative: its function group (flow/b12_source.mk) and the
# early checks on its synthesized netlist
ci-b12: ci-function-b12 ci-early-b12
ci-early-b12: b12-top-synth
	$(SIGNOFF) run signoff/$(B12_TOP).toml --early $(B12_TOP_DIR)/synth.v --out $(BUILD)/signoff/ci-early-b12 -j $(SIGNOFF_JOBS)

# Hand-off of the derivative: its top's views (b12-views) and the power
# check's reports of its bench runs at 12 tiles (flow/b12_checks.mk). The
# tile's views are release 1.2's, in the tile's own hand-off.
B12_HANDOFF := $(B12_TOP_DIR)/handoff
B12_POWER_DIR = $(B12_BUILD)/checks/power
B12_POWER_REPORTS = $(B12_POWER_DIR)/power_summary.txt $(B12_POWER_DIR)/power/beam_tile.power.rpt \
    $(B12_POWER_DIR)/power/$(B12_TOP).power.rpt
B12_TIMING := func_ss func_ff shift_ss shift_ff
.PHONY: handoff-b12
handoff-b12: b12-src tile-handoff
	@$(B12_MAKE) b12-views
	@$(MAKE) --no-print-directory check-power-b12
	@mkdir -p $(B12_HANDOFF)/power
	cp -p $(B12_POWER_REPORTS) $(B12_HANDOFF)/power/
	$(PYTHON) scripts/handoff_manifest.py --folder $(B12_HANDOFF) --title "rumonge_bfn_b12 hand-off, 12-beam derivative (release 1.4)" \
	    --stage $(B12_TOP_DIR)/gds.stamp $(B12_TOP).gds \
	    --stage $(B12_TOP_DIR)/final.stamp $(B12_TOP).v \
	    --stage $(B12_TOP_DIR)/abstract_ss.stamp $(B12_TOP).lef $(B12_TOP)_ss.lib $(B12_TOP)_ss.spef \
	    --stage $(B12_TOP_DIR)/abstract_ff.stamp $(B12_TOP)_ff.lib $(B12_TOP)_ff.spef \
	    $(foreach run,$(B12_TIMING),--stage $(B12_TOP_DIR)/timing_$(run).stamp timing/$(B12_TOP)_$(run).rpt timing/$(B12_TOP)_$(run).sdc) \
	    --committed constraints/$(B12_TOP).func.sdc constraints/$(B12_TOP).shift.sdc constraints/rumonge_bfn.func.sdc constraints/rumonge_bfn.shift.sdc \
	    --run "make check-power-b12, the testbench's runs at 12 tiles on the routed netlists" $(addprefix power/,$(notdir $(B12_POWER_REPORTS))) \
	    --note "The tile is release 1.2's: beam_tile.gds $(call tile_sum,beam_tile.gds), beam_tile_ss.lib $(call tile_sum,beam_tile_ss.lib), beam_tile_ff.lib $(call tile_sum,beam_tile_ff.lib), beam_tile.lef $(call tile_sum,beam_tile.lef), in the tile's hand-off." \
	    --note "The kit has one set of extraction rules, so the SPEF of each corner holds the same extraction, written in that corner's session." \
	    --note "timing/*.sdc are the constraints as the timer held them in each report's session, with the reference pins of the port budgets resolved." \
	    --note "The mode SDC files read the top's own constraints, rumonge_bfn.func.sdc and rumonge_bfn.shift.sdc, which are handed off beside them." \
	    --note "The flow sets flow_timing_view to write the Liberty views without port drivers." \
	    --note "GDS are streamed without timestamps." \
	    --note "Power figures are estimates: the SRAMs have a typical-only model."

b12: b12-top-gds b12-top-abstract b12-top-final-picture b12-top-bumps b12-picture

TOP_ALL += handoff-b12

TOP_ALL += b12

else

# The derivative's constraints read the top's own.
$(TOP)_SDC := constraints/$(TOP).func.sdc
$(TOP)_SDC_BASE := constraints/rumonge_bfn.func.sdc constraints/rumonge_bfn.shift.sdc
TOP_SHIFT_SDC := constraints/$(TOP).shift.sdc

insertion: top-abstract
	@$(call insertion_stage,ss,$(TOP_DIR),$(TOP),$($(TOP)_SDC) $($(TOP)_SDC_BASE),$(call level_settings,top))
	@$(call insertion_stage,ff,$(TOP_DIR),$(TOP),$($(TOP)_SDC) $($(TOP)_SDC_BASE),$(call level_settings,top))
	@cat $(TOP_DIR)/reports/insertion_ss.rpt $(TOP_DIR)/reports/insertion_ff.rpt

# Hand-off views of the derivative's top, named after it: GDS, netlist,
# LEF, Liberty and SPEF at SS and FF, the constraints of both modes, and
# timing reports of each mode at SS and FF, one corner a session
.PHONY: b12-views
b12-views: top-gds top-abstract
	@mkdir -p $(TOP_HANDOFF)/timing
	install -C -m 644 $(TOP_DIR)/final.gds $(TOP_HANDOFF)/$(TOP).gds
	install -C -m 644 $(TOP_DIR)/final.v $(TOP_HANDOFF)/$(TOP).v
	install -C -m 644 $(TOP_DIR)/$(TOP).lef $(TOP_DIR)/$(TOP)_ss.lib $(TOP_DIR)/$(TOP)_ff.lib \
	    $($(TOP)_SDC) $(TOP_SHIFT_SDC) $($(TOP)_SDC_BASE) $(TOP_HANDOFF)/
	for corner in ss ff; do \
	    install -C -m 644 $(TOP_DIR)/abstract_$$corner.spef $(TOP_HANDOFF)/$(TOP)_$$corner.spef || exit 1; \
	done
	@$(call top_timing,func_ss)
	@$(call top_timing,func_ff)
	@$(call top_timing,shift_ss)
	@$(call top_timing,shift_ff)

endif
