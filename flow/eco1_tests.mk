# Lebrija-TSI ECO 1 project checks on the patched RTL and testbench

ECO1_SCRIPTS = $(ECO1_DIR)/scripts
ECO1_BAD     = $(ECO1_DIR)/bad

.PHONY: eco1-gating eco1-xcheck eco1-bad-rtl eco1-copy-late-bad eco1-clear-ones-bad

# Gate rules and closed shares with the patched testbench
eco1-gating: $(ECO1_SRC)/applied
	GATING_RTL=$(ECO1_SRC)/rtl GATING_TB=$(ECO1_SRC)/tb GATING_OUT=$(ECO1_SCRIPTS)/gating tests/gating/run.sh

# Four-state reset check of the patched RTL
eco1-xcheck: $(ECO1_SRC)/applied
	XCHECK_RTL=$(ECO1_SRC)/rtl XCHECK_OUT=$(ECO1_SCRIPTS)/xcheck tests/xcheck/run.sh

# The idle code checks on two bad copies of the patched RTL, each in its own folder
eco1-bad-rtl:
	@failed=0; \
	for case in eco1-copy-late-bad eco1-clear-ones-bad; do \
	    $(MAKE) --no-print-directory $$case || failed=$$((failed + 1)); \
	done; \
	echo "eco1-bad-rtl: $$failed cases not caught"; \
	test $$failed -eq 0

eco1-copy-late-bad eco1-clear-ones-bad: CASES_DIR = $(ECO1_BAD)

# Copy the patched sources and apply one bad patch on top
$(ECO1_BAD)/%/applied: tests/cases/eco1_%.patch $(ECO1_SRC)/applied
	rm -rf $(ECO1_BAD)/$*
	mkdir -p $(ECO1_BAD)/$*
	cp -r $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_BAD)/$*/
	patch -p1 --no-backup-if-mismatch -d $(ECO1_BAD)/$* < $<
	touch $@

# The frame copy loaded one cycle late, so the slot with egr_sync keeps the old code
eco1-copy-late-bad: $(ECO1_BAD)/copy_late/applied
	$(call expect_failure,GATING_RTL=$(ECO1_BAD)/copy_late/rtl GATING_TB=$(ECO1_BAD)/copy_late/tb GATING_ASSERTIONS=off \
	    GATING_RUNS="+test=scatter_enable +seed=10" GATING_OUT=$(ECO1_BAD)/copy_late/run tests/gating/run.sh,\
	    eco1-copy-late-bad,slot 0: egr_data ff)

# The banks cleared with all ones, so unwritten bits of sent frames stay 1
eco1-clear-ones-bad: $(ECO1_BAD)/clear_ones/applied
	$(call expect_failure,GATING_RTL=$(ECO1_BAD)/clear_ones/rtl GATING_TB=$(ECO1_BAD)/clear_ones/tb GATING_ASSERTIONS=off \
	    GATING_RUNS="+test=scatter_enable +seed=10" GATING_OUT=$(ECO1_BAD)/clear_ones/run tests/gating/run.sh,\
	    eco1-clear-ones-bad,unwritten bits from the page's clear code 5a)
