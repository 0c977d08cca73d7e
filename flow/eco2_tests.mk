# Lebrija-TSI ECO 2 checks of gap_fill on the patched sources

ECO2_TESTS_DIR = build/eco2_tests
ECO2_BAD       = $(ECO2_TESTS_DIR)/bad
comma         := ,

.PHONY: eco2-gating eco2-xcheck eco2-cases eco2-cases-bad eco2-bad-rtl eco2-reset-one-bad eco2-gap-from-register-bad \
        eco2-unread-bad eco2-late-bad eco2-always-filled-bad eco2-cleared-bad

# The gate monitor and the four-state reset check, which now run on the patched sources
eco2-gating: gating
eco2-xcheck: xcheck

# Release 1.3's cases from the patched model, which must equal the committed ones byte for byte
ECO2_CASES_MODEL     ?= $(SRC_DIR)/model
ECO2_CASES_OUT       ?= $(ECO2_TESTS_DIR)/cases
ECO2_CASES_REFERENCE ?= tests/cases
eco2-cases: $(SRC_DIR)/applied
	rm -rf $(ECO2_CASES_OUT)
	python3 $(ECO2_CASES_MODEL)/gen_cases.py --out $(ECO2_CASES_OUT)
	@folders=$$(cd $(ECO2_CASES_REFERENCE) && find . -mindepth 2 -name '*.hex' -printf '%h\n' | sort -u); \
	expected=$$(cd $(ECO2_CASES_REFERENCE) && find $$folders -name '*.hex' | sort); \
	written=$$(cd $(ECO2_CASES_OUT) && find . -type f | sort); \
	if [ "$$expected" != "$$written" ]; then \
	    echo "eco2-cases: FAIL the model wrote other files than $(ECO2_CASES_REFERENCE) holds:"; \
	    diff <(echo "$$expected") <(echo "$$written"); exit 1; \
	fi; \
	failed=0; \
	for file in $$written; do \
	    cmp -s $(ECO2_CASES_OUT)/$$file $(ECO2_CASES_REFERENCE)/$$file && continue; \
	    echo "eco2-cases: $${file#./} differs from $(ECO2_CASES_REFERENCE)"; failed=$$((failed + 1)); \
	done; \
	echo "eco2-cases: $$(echo "$$written" | wc -w) files compared, $$failed differ"; \
	test $$failed -eq 0

# The comparison on a model that sets gap_fill by default, and on a reference with one octet changed
eco2-cases-bad: CASES_DIR = $(ECO2_BAD)
eco2-cases-bad: $(SRC_DIR)/applied
	rm -rf $(ECO2_BAD)/model_gap_fill_set
	mkdir -p $(ECO2_BAD)/model_gap_fill_set
	cp -r $(SRC_DIR)/model $(ECO2_BAD)/model_gap_fill_set/
	patch -p1 --no-backup-if-mismatch -d $(ECO2_BAD)/model_gap_fill_set < tests/cases/eco2_model_gap_fill_set.patch
	$(call expect_failure,$(MAKE) --no-print-directory eco2-cases ECO2_CASES_MODEL=$(ECO2_BAD)/model_gap_fill_set/model \
	    ECO2_CASES_OUT=$(ECO2_BAD)/cases_gap_fill_set,eco2-cases-model-bad,model check: gap table gave)
	rm -rf $(ECO2_BAD)/cases_reference
	cp -r tests/cases $(ECO2_BAD)/cases_reference
	sed -i -f tests/cases/eco2_cases_one_octet.sed $(ECO2_BAD)/cases_reference/partial/expect.hex
	! cmp -s tests/cases/partial/expect.hex $(ECO2_BAD)/cases_reference/partial/expect.hex
	$(call expect_failure,$(MAKE) --no-print-directory eco2-cases ECO2_CASES_REFERENCE=$(ECO2_BAD)/cases_reference \
	    ECO2_CASES_OUT=$(ECO2_BAD)/cases_compare,eco2-cases-compare-bad,partial/expect.hex differs)

# The gap_fill checks on six bad copies of the patched RTL, each in its own folder
ECO2_BAD_CASES = eco2-reset-one-bad eco2-gap-from-register-bad eco2-unread-bad eco2-late-bad eco2-always-filled-bad \
                 eco2-cleared-bad
eco2-bad-rtl:
	@failed=0; \
	for case in $(ECO2_BAD_CASES); do \
	    $(MAKE) --no-print-directory $$case || failed=$$((failed + 1)); \
	done; \
	echo "eco2-bad-rtl: $$failed cases not caught"; \
	test $$failed -eq 0

$(ECO2_BAD_CASES): CASES_DIR = $(ECO2_BAD)

# Copy the patched sources and apply one bad patch on top
$(ECO2_BAD)/%/applied: tests/cases/eco2_%.patch $(SRC_DIR)/applied
	rm -rf $(ECO2_BAD)/$*
	mkdir -p $(ECO2_BAD)/$*
	cp -r $(SRC_DIR)/rtl $(SRC_DIR)/tb $(ECO2_BAD)/$*/
	patch -p1 --no-backup-if-mismatch -d $(ECO2_BAD)/$* < $<
	touch $@

# gap_fill set by the core reset, which only the read-back can show, because every code write
# also writes gap_fill and the frame copy is 8'hFF until the first egr_sync
eco2-reset-one-bad: $(ECO2_BAD)/gap_fill_reset_one/applied
	$(call expect_failure,GATING_RTL=$(ECO2_BAD)/gap_fill_reset_one/rtl GATING_TB=$(ECO2_BAD)/gap_fill_reset_one/tb \
	    GATING_ASSERTIONS=off GATING_RUNS="+test=core_reset +seed=5" GATING_OUT=$(ECO2_BAD)/gap_fill_reset_one/run \
	    tests/gating/run.sh,eco2-reset-one-bad,IDLE_CODE reads 01ff after a core reset$(comma) expected 00ff)

# Gaps filled from IDLE_CODE itself, so a new code reaches them before the frame start
eco2-gap-from-register-bad: $(ECO2_BAD)/gap_from_register/applied
	$(call expect_failure,GATING_RTL=$(ECO2_BAD)/gap_from_register/rtl GATING_TB=$(ECO2_BAD)/gap_from_register/tb \
	    GATING_ASSERTIONS=off GATING_RUNS="+test=scatter_enable +seed=10" GATING_OUT=$(ECO2_BAD)/gap_from_register/run \
	    tests/gating/run.sh,eco2-gap-from-register-bad,egr_data 5a in a gap with gap_fill set$(comma) expected the frame copy ff)

# IDLE_CODE read without bit 8
eco2-unread-bad: $(ECO2_BAD)/gap_fill_unread/applied
	$(call expect_failure,GATING_RTL=$(ECO2_BAD)/gap_fill_unread/rtl GATING_TB=$(ECO2_BAD)/gap_fill_unread/tb \
	    GATING_ASSERTIONS=off GATING_RUNS="+test=scatter_enable +seed=10" GATING_OUT=$(ECO2_BAD)/gap_fill_unread/run \
	    tests/gating/run.sh,eco2-unread-bad,IDLE_CODE reads 005a after a write of ff5a$(comma) expected 015a)

# gap_fill reaching egr_data one edge late, which only the writes near a frame start can show
eco2-late-bad: $(ECO2_BAD)/gap_fill_late/applied
	$(call expect_failure,GATING_RTL=$(ECO2_BAD)/gap_fill_late/rtl GATING_TB=$(ECO2_BAD)/gap_fill_late/tb \
	    GATING_ASSERTIONS=off GATING_RUNS="+test=scatter_enable +seed=10" GATING_OUT=$(ECO2_BAD)/gap_fill_late/run \
	    tests/gating/run.sh,eco2-late-bad,but the sync slot carries the new code)

# Gaps filled whatever gap_fill holds, seen where the sweep near frame starts clears gap_fill with a
# copy of 8'hC3. The release 1.4 testbench stops core_reset, which holds the case's own check, on
# the ring node's later view of the core reset before it gets there.
eco2-always-filled-bad: $(ECO2_BAD)/gap_always_filled/applied
	$(call expect_failure,GATING_RTL=$(ECO2_BAD)/gap_always_filled/rtl GATING_TB=$(ECO2_BAD)/gap_always_filled/tb \
	    GATING_ASSERTIONS=off GATING_RUNS="+test=scatter_enable +seed=10" GATING_OUT=$(ECO2_BAD)/gap_always_filled/run \
	    tests/gating/run.sh,eco2-always-filled-bad,egr_data c3 in a gap with gap_fill clear$(comma) expected ff)

# gap_fill cleared by a table clear, which empties the gaps of the one run that clears with it set
eco2-cleared-bad: $(ECO2_BAD)/gap_fill_cleared/applied
	$(call expect_failure,GATING_RTL=$(ECO2_BAD)/gap_fill_cleared/rtl GATING_TB=$(ECO2_BAD)/gap_fill_cleared/tb \
	    GATING_ASSERTIONS=off GATING_RUNS="+test=scatter_enable +seed=10" GATING_OUT=$(ECO2_BAD)/gap_fill_cleared/run \
	    tests/gating/run.sh,eco2-cleared-bad,egr_data ff in a gap with gap_fill set)
