# The project's own checks of the targets that sign-off does not measure.
# Each prints "CHECK NAME PASS|FAIL FIGURE" and fails when it cannot run.
# They read the netlists and databases that the flow leaves in the build
# folder and do not rebuild them.

include tools/sim.mk

# An ECO runs them on its own top, RTL and testbench, in a work folder of its
# own, through CHECKS_DIR, CHECK_TOP_DIR, CHECK_DESIGN and CHECK_BENCH_DIR
# (and CHECK_TILE_DIR where the tile lies outside the build folder),
# and a derivative also with its top module and check benches
# (CHECK_TOP_MODULE, CHECK_BENCHES_DIR).
CHECKS_DIR    ?= $(BUILD)/checks
CHECK_TOP_DIR ?= $(BUILD)/rumonge_bfn
CHECK_TILE_DIR ?= $(BUILD)/beam_tile
CHECK_DESIGN  ?= design.json
CHECK_PYTHON := python3
CHECK_TOP_MODULE  ?= rumonge_bfn
CHECK_BENCHES_DIR ?= tb/checks

# The scripts take both from the environment, and they reach it only when
# they differ from these defaults, so that the releases' stage commands and
# their stamps stay as they were.
top_module_env = $(if $(filter-out rumonge_bfn,$(CHECK_TOP_MODULE)), CHECK_TOP_MODULE=$(CHECK_TOP_MODULE))
benches_env = $(if $(filter-out tb/checks,$(CHECK_BENCHES_DIR)), CHECK_BENCHES_DIR=$(CHECK_BENCHES_DIR))

comma := ,
empty :=
space := $(empty) $(empty)

# Layout stages measured: the routed levels. A placed level can be measured
# with CHECK_TILE_STAGE=placed, CHECK_TOP_STAGE=placed, CHECK_SCAN_STAGE=stitch
# and empty parasitics.
CHECK_TILE_STAGE ?= final
CHECK_TOP_STAGE  ?= final
CHECK_SCAN_STAGE ?= final
CHECK_TILE_NETLIST = $(CHECK_TILE_DIR)/$(CHECK_TILE_STAGE).v
CHECK_TOP_NETLIST  = $(CHECK_TOP_DIR)/$(CHECK_TOP_STAGE).v

# stages from which a level has its clock tree
check_clocked = $(if $(filter floorplan scan place stitch placed,$(1)),0,1)

# Extracted parasitics of the routed levels for the power check; empty for
# estimates from placement. The kit has one set of extraction rules, so the
# top's slow-corner file holds the same parasitics as a typical one would.
CHECK_TILE_SPEF ?= $(CHECK_TILE_DIR)/abstract_tt.spef
CHECK_TOP_SPEF  ?= $(CHECK_TOP_DIR)/abstract_ss.spef

# macros and their models
CHECK_MACROS      := fakeram7_256x256 fakeram_256x128
CHECK_MACRO_LIBS  := $(foreach ram,$(CHECK_MACROS),$(LIB_DIR)/$(ram).lib)
CHECK_MACRO_MODELS := $(foreach ram,$(CHECK_MACROS),sim/$(ram).sv)

# RTL and testbench as the design description lists them. CHECK_BENCH_DIR
# takes the testbench from another folder, such as a copy of a committed one.
CHECK_BENCH_DIR ?= tb
CHECK_RTL   := $(shell $(CHECK_PYTHON) -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN)"))["files"]))')
CHECK_BENCH := $(patsubst tb/%,$(CHECK_BENCH_DIR)/%,$(shell $(CHECK_PYTHON) -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN)"))["bench"]["files"]))'))

# Plusargs that every run of the testbench appends, such as a speed grade's
# +period_ns, and the limits file with the SRAMs' power figures
CHECK_PLUSARGS ?=
CHECK_LIMITS   ?= signoff/rumonge_bfn.limits.toml

# Cell models for the two-state gate simulations, and the kit's own models
# for the four-state runs
CHECK_CELLS := $(CHECKS_DIR)/cells
CHECK_KIT_MODELS := $(PLATFORM_DIR)/verilog/stdcell
CHECK_FOUR_STATE_CELLS := $(CHECK_KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                          $(CHECK_KIT_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

# Every check of the project's own, for the sign-off target, which runs
# them with make -k so that one failure does not hide the others
CHECKS := check-slvt check-clock-gating check-reset-x check-operand-hold check-scan-flush-tile \
          check-scan-flush-top check-power check-flat-timing

.PHONY: checks check-slvt check-clock-gating check-reset-x check-operand-hold check-scan-flush \
        check-scan-flush-tile check-scan-flush-top check-power check-flat-timing check-cells

checks: $(CHECKS)

check-cells:
	@$(STAGE) -d $(CHECKS_DIR) -n cells -i "scripts/check_cell_models.py $(CHECK_KIT_MODELS)" -o "$(CHECK_CELLS)/sequential.v" -- \
	    $(CHECK_PYTHON) scripts/check_cell_models.py $(CHECK_KIT_MODELS) $(CHECK_CELLS)

# SLVT share, per level and for the design with every tile counted
check-slvt:
	$(CHECK_PYTHON) scripts/check_slvt.py $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) --top $(CHECK_TOP_MODULE) \
	    --macros $(subst $(space),$(comma),$(CHECK_MACROS))

# flops behind clock gates, per level and for the design
check-clock-gating:
	$(CHECK_PYTHON) scripts/check_clock_gating.py $(CHECK_TOP_NETLIST) $(CHECK_TILE_NETLIST) --top $(CHECK_TOP_MODULE) \
	    --liberty $(LIBS_SS) $(CHECK_MACRO_LIBS)

# no output unknown after reset, four-state RTL run with every input idle
RESET_X_DIR := $(CHECKS_DIR)/reset_x
check-reset-x:
	@mkdir -p $(RESET_X_DIR)
	@printf '%s\n' $(CHECK_RTL) $(CHECK_MACRO_MODELS) $(CHECK_BENCHES_DIR)/reset_x_tb.sv >$(RESET_X_DIR)/files.f
	scripts/check_run.sh -n reset_x -l $(RESET_X_DIR)/run.log -t 600 -- \
	    $(call sim_four_state,reset_x_tb,$(RESET_X_DIR)/files.f,$(CHECK_FOUR_STATE_CELLS))

# Multiplier operands held on masked and idle beats, in the testbench's
# partial-load run on the RTL
OPERAND_DIR := $(CHECKS_DIR)/operand_hold
# $(call operand_hold_build,DIR,RTL)
operand_hold_build = $(STAGE) -d $(1) -n build -i "$(2) $(CHECK_MACRO_MODELS) $(CHECK_BENCH) $(CHECK_BENCHES_DIR)/operand_hold_tb.sv $(CHECK_CELLS)" \
    -o "$(1)/obj/Voperand_hold_tb" -- \
    $(SIM_TWO_STATE) --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module operand_hold_tb -j $(THREADS) \
        --Mdir $(1)/obj -I$(CHECK_BENCH_DIR) $(CHECK_CELLS)/sequential.v $(CHECK_MACRO_MODELS) $(2) $(CHECK_BENCH) $(CHECK_BENCHES_DIR)/operand_hold_tb.sv
check-operand-hold: check-cells
	@$(call operand_hold_build,$(OPERAND_DIR),$(CHECK_RTL))
	scripts/check_run.sh -n operand_hold -l $(OPERAND_DIR)/run.log -t 600 -r "BENCH PASS" -- \
	    $(OPERAND_DIR)/obj/Voperand_hold_tb +test=partial_load $(CHECK_PLUSARGS)

# scan flush through every chain of each level's stitched netlist
SCAN_LIBS := $(LIBS_SS) $(CHECK_MACRO_LIBS)
check-scan-flush: check-scan-flush-tile check-scan-flush-top
check-scan-flush-tile: check-cells
	scripts/check_scan_flush.sh -n scan_flush_beam_tile -w $(CHECKS_DIR)/scan_flush_beam_tile \
	    -d $(CHECK_BENCHES_DIR)/scan_flush_tile.sv -c $(CHECK_CELLS) -l "$(SCAN_LIBS)" -- \
	    $(CHECK_TILE_DIR)/$(CHECK_SCAN_STAGE).v
check-scan-flush-top: check-cells
	scripts/check_scan_flush.sh -n scan_flush_$(CHECK_TOP_MODULE) -w $(CHECKS_DIR)/scan_flush_$(CHECK_TOP_MODULE) \
	    -d $(CHECK_BENCHES_DIR)/scan_flush_top.sv -c $(CHECK_CELLS) -l "$(SCAN_LIBS)" -m "$(CHECK_MACRO_MODELS)" -- \
	    $(CHECK_TOP_DIR)/$(CHECK_SCAN_STAGE).v $(CHECK_TILE_DIR)/$(CHECK_SCAN_STAGE).v

# idle and partial-load power against full load, from the testbench's runs on
# the routed netlists with extracted parasitics, and the SRAMs scaled from the
# figures of the top's limits
POWER_DIR := $(CHECKS_DIR)/power
POWER_ENV = CHECK_WORK=$(POWER_DIR) CHECK_CELLS=$(CHECK_CELLS) CHECK_MODELS="$(CHECK_MACRO_MODELS)" \
    CHECK_BENCH="$(CHECK_BENCH)" CHECK_BENCH_DIR=$(CHECK_BENCH_DIR) \
    CHECK_TILE_NETLIST=$(CHECK_TILE_NETLIST) CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
    CHECK_TILE_DB=$(CHECK_TILE_DIR)/$(CHECK_TILE_STAGE).odb CHECK_TOP_DB=$(CHECK_TOP_DIR)/$(CHECK_TOP_STAGE).odb \
    CHECK_TILE_SDC=$(beam_tile_SDC) CHECK_TOP_SDC=$(rumonge_bfn_SDC) CHECK_TILE_SPEF=$(CHECK_TILE_SPEF) \
    CHECK_TOP_SPEF=$(CHECK_TOP_SPEF) CHECK_MACRO_LIBS="$(CHECK_MACRO_LIBS)" \
    CHECK_TILE_CLOCKED=$(call check_clocked,$(CHECK_TILE_STAGE)) CHECK_TOP_CLOCKED=$(call check_clocked,$(CHECK_TOP_STAGE)) \
    CHECK_LIMITS=$(CHECK_LIMITS)$(if $(CHECK_PLUSARGS), CHECK_PLUSARGS="$(CHECK_PLUSARGS)")$(top_module_env)$(benches_env)
# The hand-off and the sign-off target both ask for it, so it is a stage that
# runs again only when its inputs change, and its table is shown either way.
POWER_INPUTS = scripts/check_power.sh scripts/check_power.tcl scripts/power_sram.py scripts/power_summary.py \
    scripts/check_netlist_names.py $(CHECK_BENCHES_DIR)/activity.vlt $(CHECK_BENCHES_DIR)/activity_main.cpp $(CHECK_CELLS) \
    $(CHECK_TILE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_TILE_DIR)/$(CHECK_TILE_STAGE).odb \
    $(CHECK_TOP_DIR)/$(CHECK_TOP_STAGE).odb $(CHECK_TILE_SPEF) $(CHECK_TOP_SPEF) $(beam_tile_SDC) \
    $(rumonge_bfn_SDC) $(beam_tile_SDC_BASE) $(rumonge_bfn_SDC_BASE) $(CHECK_MACRO_MODELS) $(CHECK_MACRO_LIBS) \
    $(CHECK_BENCH) $(CHECK_LIMITS)
check-power: check-cells
	@$(STAGE) -d $(POWER_DIR) -n check -i "$(POWER_INPUTS)" -o "$(POWER_DIR)/power_summary.txt" -- \
	    env $(POWER_ENV) scripts/check_power.sh -- $(PNR_RUN) || { cat $(POWER_DIR)/power_summary.txt; exit 1; }
	@cat $(POWER_DIR)/power_summary.txt

# Each check must fail on a bad input. The inputs are in tests/cases/checks,
# or made here from the good ones.
CHECK_TESTS := test-check-slvt test-check-clock-gating test-check-reset-x test-check-operand-hold \
               test-check-scan-flush test-check-power test-check-flat-timing
CHECK_TEST_DIR := $(CHECKS_DIR)/tests
EXPECT_FAIL := scripts/check_expect_fail.sh
CHECK_CASES := tests/cases/checks

.PHONY: test-project-checks $(CHECK_TESTS)
test-project-checks: $(CHECK_TESTS)

# 30% SLVT, a netlist that is not one, a missing file, a level left out
test-check-slvt:
	$(EXPECT_FAIL) slvt_share $(CHECK_TEST_DIR)/slvt_over.log -- \
	    $(CHECK_PYTHON) scripts/check_slvt.py $(CHECK_CASES)/slvt_over.v
	$(EXPECT_FAIL) slvt_share $(CHECK_TEST_DIR)/slvt_unreadable.log -- \
	    $(CHECK_PYTHON) scripts/check_slvt.py $(CHECK_CASES)/unreadable.v
	$(EXPECT_FAIL) slvt_share $(CHECK_TEST_DIR)/slvt_missing.log -- \
	    $(CHECK_PYTHON) scripts/check_slvt.py $(CHECK_TEST_DIR)/missing.v
	$(EXPECT_FAIL) slvt_share $(CHECK_TEST_DIR)/slvt_no_tile.log -- \
	    $(CHECK_PYTHON) scripts/check_slvt.py $(CHECK_TOP_NETLIST) --macros $(subst $(space),$(comma),$(CHECK_MACROS))

# 72.7% behind gates, a gate with its enable tied high, a level left out, a
# flop with tied inputs that lacks the spare prefix; the same flop with the
# prefix passes
test-check-clock-gating:
	$(EXPECT_FAIL) clock_gating $(CHECK_TEST_DIR)/clock_gating_short.log -- \
	    $(CHECK_PYTHON) scripts/check_clock_gating.py $(CHECK_CASES)/clock_gating_short.v --liberty $(LIBS_SS)
	$(EXPECT_FAIL) clock_gating $(CHECK_TEST_DIR)/clock_gating_stray.log -- \
	    $(CHECK_PYTHON) scripts/check_clock_gating.py $(CHECK_CASES)/clock_gating_stray.v --liberty $(LIBS_SS)
	@grep -q 'stray_flop has its clock tied' $(CHECK_TEST_DIR)/clock_gating_stray.log || \
	    { echo "test-check-clock-gating: $(CHECK_TEST_DIR)/clock_gating_stray.log does not fail on the tied clock"; exit 1; }
	sed 's/stray_/spare_/g' $(CHECK_CASES)/clock_gating_stray.v >$(CHECK_TEST_DIR)/clock_gating_spare.v
	$(CHECK_PYTHON) scripts/check_clock_gating.py $(CHECK_TEST_DIR)/clock_gating_spare.v --liberty $(LIBS_SS) \
	    >$(CHECK_TEST_DIR)/clock_gating_spare.log
	@grep -q '^CHECK clock_gating PASS .*, 1 spare flop left out$$' $(CHECK_TEST_DIR)/clock_gating_spare.log
	$(EXPECT_FAIL) clock_gating $(CHECK_TEST_DIR)/clock_gating_unreadable.log -- \
	    $(CHECK_PYTHON) scripts/check_clock_gating.py $(CHECK_CASES)/unreadable.v --liberty $(LIBS_SS)
	$(EXPECT_FAIL) clock_gating $(CHECK_TEST_DIR)/clock_gating_no_tile.log -- \
	    $(CHECK_PYTHON) scripts/check_clock_gating.py $(CHECK_TOP_NETLIST) --liberty $(LIBS_SS) $(CHECK_MACRO_LIBS)

# a copy of the RTL with the RTL file that a sed script of the cases changes:
# $(call check_mutant,DIR,FILE,SED) writes DIR/FILE's name and fails if the
# script changes nothing
check_mutant = mkdir -p $(1) && sed -f $(3) $(2) >$(1)/$(notdir $(2)) && \
    if cmp -s $(2) $(1)/$(notdir $(2)); then echo "$(3) changes nothing in $(2)"; exit 1; fi

# the link's online level without its reset
RESET_X_TEST := $(CHECK_TEST_DIR)/reset_x
test-check-reset-x:
	@$(call check_mutant,$(RESET_X_TEST),rtl/bfn_link_holdoff.sv,$(CHECK_CASES)/reset_x.sed)
	@printf '%s\n' $(patsubst rtl/bfn_link_holdoff.sv,$(RESET_X_TEST)/bfn_link_holdoff.sv,$(CHECK_RTL)) \
	    $(CHECK_MACRO_MODELS) $(CHECK_BENCHES_DIR)/reset_x_tb.sv >$(RESET_X_TEST)/files.f
	$(EXPECT_FAIL) reset_x $(RESET_X_TEST)/expect.log -- \
	    scripts/check_run.sh -n reset_x -l $(RESET_X_TEST)/run.log -t 600 -- \
	    $(call sim_four_state,reset_x_tb,$(RESET_X_TEST)/files.f,$(CHECK_FOUR_STATE_CELLS))

# the tile's input register clocked whenever its root gate is open
OPERAND_TEST := $(CHECK_TEST_DIR)/operand_hold
test-check-operand-hold: check-cells
	@$(call check_mutant,$(OPERAND_TEST),rtl/beam_tile.sv,$(CHECK_CASES)/operand_hold.sed)
	@$(call operand_hold_build,$(OPERAND_TEST),$(patsubst rtl/beam_tile.sv,$(OPERAND_TEST)/beam_tile.sv,$(CHECK_RTL)))
	$(EXPECT_FAIL) operand_hold $(OPERAND_TEST)/expect.log -- \
	    scripts/check_run.sh -n operand_hold -l $(OPERAND_TEST)/run.log -t 600 -r "BENCH PASS" -- \
	    $(OPERAND_TEST)/obj/Voperand_hold_tb +test=partial_load $(CHECK_PLUSARGS)

# The tile's netlist with one scan connection cut: the trace fails on it,
# and so does the flush with the chains of the good netlist.
SCAN_TEST := $(CHECK_TEST_DIR)/scan_flush
test-check-scan-flush: check-scan-flush-tile
	@mkdir -p $(SCAN_TEST)
	$(CHECK_PYTHON) $(CHECK_CASES)/cut_scan_chain.py $(CHECK_TILE_DIR)/$(CHECK_SCAN_STAGE).v $(SCAN_TEST)/beam_tile_cut.v
	$(EXPECT_FAIL) scan_flush_beam_tile $(SCAN_TEST)/trace.log -- \
	    scripts/check_scan_flush.sh -n scan_flush_beam_tile -w $(SCAN_TEST)/traced -d $(CHECK_BENCHES_DIR)/scan_flush_tile.sv \
	    -c $(CHECK_CELLS) -l "$(SCAN_LIBS)" -- $(SCAN_TEST)/beam_tile_cut.v
	$(EXPECT_FAIL) scan_flush_beam_tile $(SCAN_TEST)/flush.log -- \
	    scripts/check_scan_flush.sh -n scan_flush_beam_tile -w $(SCAN_TEST)/flushed -d $(CHECK_BENCHES_DIR)/scan_flush_tile.sv \
	    -c $(CHECK_CELLS) -l "$(SCAN_LIBS)" -k $(CHECKS_DIR)/scan_flush_beam_tile/chains.txt -- $(SCAN_TEST)/beam_tile_cut.v

# One idle window given as all three runs, which selects no SRAM at full load,
# and no activity at all. The idle window is taken before the run's own checks
# end, with the simulation that check-power built. Then, from the windows that
# check-power wrote: the full-load window as all three runs, so that idle and
# partial load equal full load; the full-load window without the SRAMs' pins;
# the partial load with every SRAM selected in every cycle, which fails on
# the total while its standard cells alone pass; and the table of groups
# from a level whose clock group no longer adds up with the others.
POWER_TEST := $(CHECK_TEST_DIR)/power
POWER_WINDOWS := $(abspath $(POWER_DIR)/activity)
POWER_EDIT := $(CHECK_PYTHON) $(CHECK_CASES)/power_edit_saif.py
# $(call power_cause,LOG,PATTERN): the case failed for the reason it was made for
power_cause = grep -Eq '$(2)' $(1) || { echo "test-check-power: $(1) does not fail on '$(2)'"; exit 1; }
test-check-power:
	@for run in workload partial_load idle; do test -s $(POWER_WINDOWS)/$$run.saif || \
	    { echo "test-check-power: no $(POWER_WINDOWS)/$$run.saif, run check-power first"; exit 1; }; done
	@rm -rf $(POWER_TEST) && mkdir -p $(POWER_TEST)/activity $(POWER_TEST)/none $(POWER_TEST)/full \
	    $(POWER_TEST)/no_sram $(POWER_TEST)/busy_sram
	$(POWER_DIR)/obj/activity +test=idle $(CHECK_PLUSARGS) +activity_file=$(POWER_TEST)/activity/idle.saif \
	    +activity_from_ns=1000 +activity_to_ns=2000 >$(POWER_TEST)/idle.log 2>&1 || grep -q '^activity: ' $(POWER_TEST)/idle.log
	for run in workload partial_load; do cp $(POWER_TEST)/activity/idle.saif $(POWER_TEST)/activity/$$run.saif; done
	$(EXPECT_FAIL) idle_power $(POWER_TEST)/idle_as_full.log -- \
	    env $(POWER_ENV) CHECK_WORK=$(POWER_TEST)/work scripts/check_power.sh -a $(POWER_TEST)/activity -- $(PNR_RUN)
	@$(call power_cause,$(POWER_TEST)/idle_as_full.log,is selected in the workload run)
	$(EXPECT_FAIL) idle_power $(POWER_TEST)/no_activity.log -- \
	    env $(POWER_ENV) CHECK_WORK=$(POWER_TEST)/work scripts/check_power.sh -a $(POWER_TEST)/none -- $(PNR_RUN)
	@$(call power_cause,$(POWER_TEST)/no_activity.log,no activity .*/none/)
	for run in workload partial_load idle; do ln -s $(POWER_WINDOWS)/workload.saif $(POWER_TEST)/full/$$run.saif; done
	$(EXPECT_FAIL) partial_load_power $(POWER_TEST)/full_as_all.log -- \
	    env $(POWER_ENV) CHECK_WORK=$(POWER_TEST)/work scripts/check_power.sh -a $(POWER_TEST)/full -- $(PNR_RUN)
	@$(call power_cause,$(POWER_TEST)/full_as_all.log,^CHECK idle_power FAIL 100.0%)
	@$(call power_cause,$(POWER_TEST)/full_as_all.log,^CHECK partial_load_power FAIL 100.0%)
	$(POWER_EDIT) $(POWER_WINDOWS)/workload.saif $(POWER_TEST)/no_sram/workload.saif --instances 'u_sram\.u_macro$$'
	for run in partial_load idle; do ln -s $(POWER_WINDOWS)/$$run.saif $(POWER_TEST)/no_sram/$$run.saif; done
	$(EXPECT_FAIL) partial_load_power $(POWER_TEST)/no_sram.log -- \
	    env $(POWER_ENV) CHECK_WORK=$(POWER_TEST)/work scripts/check_power.sh -a $(POWER_TEST)/no_sram -- $(PNR_RUN)
	@$(call power_cause,$(POWER_TEST)/no_sram.log,no activity of .*u_sram\.u_macro/ce_in)
	$(POWER_EDIT) $(POWER_WINDOWS)/partial_load.saif $(POWER_TEST)/busy_sram/partial_load.saif \
	    --instances 'u_sram\.u_macro$$' --hold-high ce_in
	for run in workload idle; do ln -s $(POWER_WINDOWS)/$$run.saif $(POWER_TEST)/busy_sram/$$run.saif; done
	$(EXPECT_FAIL) partial_load_power $(POWER_TEST)/busy_sram.log -- \
	    env $(POWER_ENV) CHECK_WORK=$(POWER_TEST)/work scripts/check_power.sh -a $(POWER_TEST)/busy_sram -- $(PNR_RUN)
	@$(call power_cause,$(POWER_TEST)/busy_sram.log,^CHECK partial_load_power FAIL [0-9.]+% of full load with the SRAMs)
	@$(call power_cause,$(POWER_TEST)/busy_sram.log,^CHECK idle_power PASS)
	sed 's/^\(groups: [^ ]* workload clock \)[0-9.]*/\1999.0/' $(POWER_TEST)/work/power/top.log >$(POWER_TEST)/top_groups.log
	! $(CHECK_PYTHON) scripts/power_summary.py --levels $(POWER_TEST)/work/power/tile.log $(POWER_TEST)/top_groups.log \
	    --sram $(POWER_TEST)/work/power/sram.json --full workload --partial partial_load --idle idle --idle-limit 15 \
	    --partial-limit 35 --basis test --output $(POWER_TEST)/top_groups.txt >$(POWER_TEST)/top_groups.out
	@$(call power_cause,$(POWER_TEST)/top_groups.out,groups of [a-z0-9_]+ in workload add up to [0-9.]+ mW$(comma) not)

# Flat timing of the top with every tile's netlist and parasitics, in both
# modes, on the routed levels with their extracted parasitics. With the top
# placed (CHECK_TOP_STAGE=placed, FLAT_TOP_SPEF empty) its parasitics are
# estimated and its clocks ideal.
FLAT_DIR := $(CHECKS_DIR)/flat_timing
FLAT_TILE_STAGE ?= final
FLAT_TILE_SPEF  ?= $(CHECK_TILE_DIR)/abstract_ss.spef
FLAT_TOP_SPEF   ?= $(CHECK_TOP_DIR)/abstract_ss.spef
FLAT_TOP_CLOCKED ?= $(call check_clocked,$(CHECK_TOP_STAGE))
FLAT_SDC_func   ?= constraints/rumonge_bfn.func.sdc
FLAT_SDC_shift  ?= constraints/rumonge_bfn.shift.sdc
FLAT_ENV = CHECK_WORK=$(FLAT_DIR) CHECK_TOP_NETLIST=$(CHECK_TOP_NETLIST) \
    CHECK_TILE_NETLIST=$(CHECK_TILE_DIR)/$(FLAT_TILE_STAGE).v CHECK_TOP_SPEF=$(FLAT_TOP_SPEF) \
    CHECK_TOP_DB=$(CHECK_TOP_DIR)/$(CHECK_TOP_STAGE).odb CHECK_TILE_SPEF=$(FLAT_TILE_SPEF) \
    CHECK_TILE_DB=$(CHECK_TILE_DIR)/$(FLAT_TILE_STAGE).odb CHECK_TOP_CLOCKED=$(FLAT_TOP_CLOCKED) \
    CHECK_SDC_func=$(FLAT_SDC_func) CHECK_SDC_shift=$(FLAT_SDC_shift) \
    CHECK_MACRO_LIBS="$(CHECK_MACRO_LIBS)"$(top_module_env)
check-flat-timing:
	env $(FLAT_ENV) scripts/check_flat_timing.sh -- $(PNR_RUN)

# A core clock of 400 ps in place of 889 misses setup, a tile without
# parasitics cannot be timed, and the upstream link's inputs 100 ps later
# than their budget miss setup on port paths alone.
FLAT_TEST := $(CHECK_TEST_DIR)/flat_timing
test-check-flat-timing:
	@$(call check_mutant,$(FLAT_TEST),constraints/rumonge_bfn.func.sdc,$(CHECK_CASES)/flat_timing.sed)
	$(EXPECT_FAIL) flat_timing_func $(FLAT_TEST)/fast_clock.log -- \
	    env $(FLAT_ENV) CHECK_WORK=$(FLAT_TEST)/fast_clock CHECK_SDC_func=$(FLAT_TEST)/rumonge_bfn.func.sdc \
	    scripts/check_flat_timing.sh -- $(PNR_RUN)
	$(EXPECT_FAIL) flat_timing_func $(FLAT_TEST)/no_parasitics.log -- \
	    env $(FLAT_ENV) CHECK_WORK=$(FLAT_TEST)/no_parasitics CHECK_TILE_SPEF=$(FLAT_TEST)/missing.spef \
	    scripts/check_flat_timing.sh -- $(PNR_RUN)
	@$(call check_mutant,$(FLAT_TEST)/port_budget,constraints/rumonge_bfn.func.sdc,$(CHECK_CASES)/flat_timing_port_budget.sed)
	$(EXPECT_FAIL) flat_timing_func $(FLAT_TEST)/port_budget.log -- \
	    env $(FLAT_ENV) CHECK_WORK=$(FLAT_TEST)/port_budget CHECK_SDC_func=$(FLAT_TEST)/port_budget/rumonge_bfn.func.sdc \
	    scripts/check_flat_timing.sh -- $(PNR_RUN)
	@grep -Eq '^CHECK flat_timing_func FAIL between registers: setup SS [0-9.]+ ps, FF [0-9.]+ ps, hold SS [0-9.]+ ps, FF [0-9.]+ ps, port paths: setup SS -' \
	    $(FLAT_TEST)/port_budget.log || { echo "test-check-flat-timing: $(FLAT_TEST)/port_budget.log does not fail on port setup alone"; exit 1; }
