# Lebrija-TSI ECO 2 project checks on the patched RTL, testbench and model

ECO2_BAD     = $(ECO2_DIR)/bad
comma       := ,

.PHONY: eco2-cases eco2-cases-bad

# Release 1.3's cases from the patched model, which must equal the committed ones byte for byte
ECO2_CASES_MODEL     ?= $(ECO2_SRC)/model
ECO2_CASES_OUT       ?= $(ECO2_DIR)/cases
ECO2_CASES_REFERENCE ?= tests/cases
eco2-cases: $(ECO2_SRC)/applied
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
eco2-cases-bad: $(ECO2_SRC)/applied
	rm -rf $(ECO2_BAD)/model_gap_fill_set
	mkdir -p $(ECO2_BAD)/model_gap_fill_set
	cp -r $(ECO2_SRC)/model $(ECO2_BAD)/model_gap_fill_set/
	patch -p1 --no-backup-if-mismatch -d $(ECO2_BAD)/model_gap_fill_set < tests/cases/eco2_model_gap_fill_set.patch
	$(call expect_failure,$(MAKE) --no-print-directory eco2-cases ECO2_CASES_MODEL=$(ECO2_BAD)/model_gap_fill_set/model \
	    ECO2_CASES_OUT=$(ECO2_BAD)/cases_gap_fill_set,eco2-cases-model-bad,model check: gap table gave)
	rm -rf $(ECO2_BAD)/cases_reference
	cp -r tests/cases $(ECO2_BAD)/cases_reference
	sed -i -f tests/cases/eco2_cases_one_octet.sed $(ECO2_BAD)/cases_reference/partial/expect.hex
	! cmp -s tests/cases/partial/expect.hex $(ECO2_BAD)/cases_reference/partial/expect.hex
	$(call expect_failure,$(MAKE) --no-print-directory eco2-cases ECO2_CASES_REFERENCE=$(ECO2_BAD)/cases_reference \
	    ECO2_CASES_OUT=$(ECO2_BAD)/cases_compare,eco2-cases-compare-bad,partial/expect.hex differs)
