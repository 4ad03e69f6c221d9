# 12-beam derivative of release 1.2: the symbol copy of the sources with the
# derivative's patches, and its function checks

B12_DIR     := $(BUILD)/b12
B12_SRC     := $(B12_DIR)/src
B12_DESIGN  := designs/rumonge_bfn_b12.json

# The series applies in this order. A patch in eco/b12 that the list leaves
# out stops the build rather than being skipped.
B12_PATCHES := $(addprefix eco/b12/,rtl.patch model.patch tests.patch tb.patch)
B12_UNLISTED = $(filter-out $(B12_PATCHES),$(wildcard eco/b12/*.patch))

.PHONY: b12-src ci-function-b12

# The copy takes release 1.2's copy with its cases and the patches. The
# patched model regenerates every case, which must equal the copy's own, so
# the 12-tile cases come in the tests patch.
b12-src: repair-src
	@test -z "$(B12_UNLISTED)" || { echo "b12-src: $(B12_UNLISTED) not in B12_PATCHES"; exit 1; }
	@for patch in $(B12_PATCHES); do test -s $$patch || { echo "b12-src: $$patch is empty"; exit 1; }; done
	@$(STAGE) -d $(B12_DIR) -n src -i "$(RESTART_FROZEN) $(RESTART_PATCHES) $(SYMBOL_PATCHES) $(REPAIR_PATCHES) $(B12_PATCHES) $(B12_DESIGN)" -o "$(B12_SRC)/cases.ok" -- \
	    sh -c 'rm -rf $(B12_SRC) && mkdir -p $(B12_SRC)/tests && \
	        cp -r $(REPAIR_SRC)/rtl $(REPAIR_SRC)/model $(REPAIR_SRC)/sim $(REPAIR_SRC)/tb $(REPAIR_SRC)/design.json $(B12_SRC)/ && \
	        cp $(REPAIR_SRC)/tests/test_model.py $(B12_SRC)/tests/ && cp -r $(REPAIR_SRC)/tests/cases $(B12_SRC)/tests/ && \
	        rm -rf $(B12_SRC)/model/__pycache__ && \
	        for patch in $(B12_PATCHES); do patch -p1 -s -d $(B12_SRC) <$$patch || exit 1; done && \
	        cd $(B12_SRC) && python3 model/bfn_model.py gen --out generated >gen.log && \
	        diff -r generated tests/cases -x README.rst -x checks -x check_floorplan -x flow_checks && \
	        python3 model/bfn_model.py check --cases tests/cases >check.log && touch cases.ok'

ci-function-b12: b12-src
	cd $(B12_SRC) && python3 tests/test_model.py
	$(SIGNOFF) run signoff/rumonge_bfn_b12.toml --only $(CI_FUNCTION) --out $(BUILD)/signoff/ci-function-b12 -j $(SIGNOFF_JOBS)
