# Lebrija-TSI change order 3 testbench checks

ECO3_DIR          = build/eco3
ECO3_UNMENDED     = $(ECO3_DIR)/unmended
ECO3_RUN          = +test=core_reset +seed=5
ECO3_LOG          = test=core_reset,seed=5.log
ECO3_BENCH_SCRIPT ?= tests/gating/run.sh
comma            := ,

.PHONY: eco3-reset-strobes eco3-reset-strobes-bad

# Run the core_reset run, which holds the reset strobe test, on the patched copy, and see that it
# reached both of its core resets
eco3-reset-strobes: $(SRC_DIR)/applied
	GATING_RTL=$(SRC_DIR)/rtl GATING_TB=$(SRC_DIR)/tb GATING_RUNS="$(ECO3_RUN)" GATING_OUT=$(ECO3_DIR)/reset_strobes \
	    $(ECO3_BENCH_SCRIPT)
	@log="$(ECO3_DIR)/reset_strobes/$(ECO3_LOG)"; \
	if ! grep -q "^core reset of 320.0 ns with ing_valid high" "$$log" || \
	        ! grep -q "^core reset released with a frame sync at the second core edge" "$$log"; then \
	    echo "eco3-reset-strobes: FAIL $$log lacks a core reset of the strobe test"; exit 1; \
	fi; \
	echo "eco3-reset-strobes: PASS"

# Copy the frozen sources with ECO 2's patches and the testbench patch, without the RTL mend
$(ECO3_UNMENDED)/applied: $(wildcard rtl/*.sv tb/*.sv model/*.py) $(sort $(wildcard eco/eco2/*.patch)) eco/eco3/tb.patch
	rm -rf $(ECO3_UNMENDED)
	mkdir -p $(ECO3_UNMENDED)
	cp -r rtl tb model $(ECO3_UNMENDED)/
	set -e; for patch in $(sort $(wildcard eco/eco2/*.patch)) eco/eco3/tb.patch; do \
	    echo "eco3: applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch -d $(ECO3_UNMENDED) < $$patch; \
	done
	touch $@

# The same run on the RTL without the mend, where egr_valid comes out high after the reset
eco3-reset-strobes-bad: CASES_DIR = $(ECO3_DIR)/bad
eco3-reset-strobes-bad: $(ECO3_UNMENDED)/applied
	$(call expect_failure,GATING_RTL=$(ECO3_UNMENDED)/rtl GATING_TB=$(ECO3_UNMENDED)/tb GATING_RUNS="$(ECO3_RUN)" \
	    GATING_OUT=$(ECO3_DIR)/unmended_run $(ECO3_BENCH_SCRIPT),eco3-reset-strobes-bad,\
	    BENCH FAIL: [0-9]* errors$(comma) the first: egr_valid 1 egr_sync [01] egr_data ff at core edge [3-6] after a core reset release)
