# Gap analysis of the 1.2 GHz grade: release 1.2's routed tile and top timed
# by sign-off with the grade's constraints, and with the released ones beside
# them, then sorted into endpoint classes.

ifeq ($(GRADE),)

GAP_DIR  := $(BUILD)/gap_1200mhz
GAP_RUNS := $(BUILD)/signoff

# The top reads the released tile's views from its hand-off folder. Another
# folder holding the same files (release 1.2's manifest names them in the
# tile's build folder) can be given on the command line.
GAP_TILE_VIEWS ?= $(TILE_DIR)/handoff

GAP_TILE_CONFIG    := $(GAP_DIR)/beam_tile_1200mhz.toml
GAP_TOP_CONFIG     := $(GAP_DIR)/rumonge_bfn_1200mhz.toml
GAP_TOP_889_CONFIG := $(GAP_DIR)/rumonge_bfn_symbol.toml

GAP_TILE_LAYOUT := $(TILE_DIR)/synth.v $(TILE_DIR)/final.def $(TILE_DIR)/final.gds
GAP_TOP_LAYOUT  := $(SYMBOL_TOP_DIR)/synth.v $(SYMBOL_TOP_DIR)/final.def $(SYMBOL_TOP_DIR)/final.gds
GAP_TILE_VIEW_FILES := $(addprefix $(GAP_TILE_VIEWS)/,beam_tile.lef beam_tile_ss.lib beam_tile_tt.lib beam_tile_ff.lib)

# Each configuration must name only release 1.2's files.
gap_no_grade_files = ! grep -n 'grade_1200mhz' $(1) || \
    { echo "gap: a configuration still names the grade's own build"; exit 1; }

.PHONY: gap-1200mhz gap-configs gap-tile-1200mhz gap-top-1200mhz gap-tile-889 gap-top-889 gap-classes \
        test-timing-classes

# The layouts are only read here, so they are checked for, never made.
gap-configs:
	@mkdir -p $(GAP_DIR)
	ls $(GAP_TILE_LAYOUT) $(GAP_TOP_LAYOUT) $(GAP_TILE_VIEW_FILES) >/dev/null
	sed -e 's|build/grade_1200mhz/beam_tile/|$(TILE_DIR)/|g' signoff/beam_tile_1200mhz.toml >$(GAP_TILE_CONFIG)
	sed -e 's|build/grade_1200mhz/beam_tile/handoff/|$(GAP_TILE_VIEWS)/|g' \
	    -e 's|build/grade_1200mhz/beam_tile/|$(TILE_DIR)/|g' \
	    -e 's|build/grade_1200mhz/rumonge_bfn/|$(SYMBOL_TOP_DIR)/|g' signoff/rumonge_bfn_1200mhz.toml >$(GAP_TOP_CONFIG)
	sed -e 's|build/beam_tile/handoff/|$(GAP_TILE_VIEWS)/|g' signoff/rumonge_bfn_symbol.toml >$(GAP_TOP_889_CONFIG)
	@$(call gap_no_grade_files,$(GAP_TILE_CONFIG) $(GAP_TOP_CONFIG))
	for config in $(GAP_TILE_CONFIG) $(GAP_TOP_CONFIG) $(GAP_TOP_889_CONFIG); do \
	    $(SIGNOFF) validate $$config || exit 1; \
	done

# A slack check that finds failing endpoints ends in SIGNOFF FAIL, which is
# the expected outcome at the grade's period. Any other failure of the run
# (a configuration it cannot read, a crash) stops make, and the class script
# fails on a mode or corner that has no slack file.
gap_slack = $(SIGNOFF) run $(1) --only slack --out $(GAP_RUNS)/$(2) -j $(SIGNOFF_JOBS) >$(GAP_DIR)/$(2).log 2>&1; \
    status=$$?; tail -n 1 $(GAP_DIR)/$(2).log; \
    [ $$status -eq 0 ] || { [ $$status -eq 1 ] && tail -n 1 $(GAP_DIR)/$(2).log | grep -q '^SIGNOFF FAIL'; } || \
    { echo "gap: $(2) did not time, see $(GAP_DIR)/$(2).log"; exit 1; }

gap-tile-1200mhz:
	@$(call gap_slack,$(GAP_TILE_CONFIG),gap-tile-1200mhz)
gap-top-1200mhz:
	@$(call gap_slack,$(GAP_TOP_CONFIG),gap-top-1200mhz)
gap-tile-889:
	@$(call gap_slack,signoff/beam_tile.toml,gap-tile-889)
gap-top-889:
	@$(call gap_slack,$(GAP_TOP_889_CONFIG),gap-top-889)

# class tables of both levels, 0.833 ns beside 0.889 ns
GAP_CLASSES := $(PYTHON) scripts/timing_classes.py
gap-classes:
	$(GAP_CLASSES) --level tile --paths 0.833=$(GAP_RUNS)/gap-tile-1200mhz 0.889=$(GAP_RUNS)/gap-tile-889 \
	    >$(GAP_DIR)/tile_classes.txt
	$(GAP_CLASSES) --level top --paths 0.833=$(GAP_RUNS)/gap-top-1200mhz 0.889=$(GAP_RUNS)/gap-top-889 \
	    >$(GAP_DIR)/top_classes.txt
	cat $(GAP_DIR)/tile_classes.txt $(GAP_DIR)/top_classes.txt

# one run at a time, each at -j $(SIGNOFF_JOBS)
gap-1200mhz: gap-configs
	$(MAKE) --no-print-directory gap-tile-1200mhz
	$(MAKE) --no-print-directory gap-tile-889
	$(MAKE) --no-print-directory gap-top-1200mhz
	$(MAKE) --no-print-directory gap-top-889
	$(MAKE) --no-print-directory gap-classes

# The class script must sort a good slack file and fail on a slack line that
# it cannot read and on a corner that has no slack file.
CLASSES_TEST := $(BUILD)/tests/timing_classes
classes_case = mkdir -p $(CLASSES_TEST)/$(1)/timing/func/SS $(CLASSES_TEST)/$(1)/timing/func/FF && \
    printf 'slack\tmax\tsetup\t0\t%s\tsum_i[3]$$_DFF_P_/D\tstage2_i[3]$$_DFF_P_/QN\nslack\tmin\thold\t0\t0.021\tsum_i[3]$$_DFF_P_/D\tsum_i[3]$$_DFF_P_/QN\n' $(2) \
        >$(CLASSES_TEST)/$(1)/timing/func/SS/sta.tsv && \
    cp $(CLASSES_TEST)/$(1)/timing/func/SS/sta.tsv $(CLASSES_TEST)/$(1)/timing/func/FF/sta.tsv
test-timing-classes:
	@rm -rf $(CLASSES_TEST) && mkdir -p $(CLASSES_TEST)
	$(call classes_case,good,-0.0104)
	$(GAP_CLASSES) --level tile --modes func good=$(CLASSES_TEST)/good >$(CLASSES_TEST)/good.log
	grep -q '^accumulator loop	-10.4	21.0	21.0	1/0/0$$' $(CLASSES_TEST)/good.log
	$(call classes_case,broken,-0.01x)
	$(EXPECT_FAIL) timing_classes $(CLASSES_TEST)/broken.log -- \
	    $(GAP_CLASSES) --level tile --modes func broken=$(CLASSES_TEST)/broken
	grep -q "cannot read 'slack.*-0.01x" $(CLASSES_TEST)/broken.log
	$(call classes_case,missing,-0.0104)
	rm $(CLASSES_TEST)/missing/timing/func/FF/sta.tsv
	$(EXPECT_FAIL) timing_classes $(CLASSES_TEST)/missing.log -- \
	    $(GAP_CLASSES) --level tile --modes func missing=$(CLASSES_TEST)/missing
	grep -q 'cannot read .*func/FF/sta.tsv' $(CLASSES_TEST)/missing.log

endif
