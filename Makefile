# Lebrija-TSI

include flow/flow.mk
include flow/checks.mk
include flow/docs.mk
include flow/picture.mk
include flow/handoff.mk
include flow/eco1.mk
include flow/eco1_checks.mk
include flow/eco1_docs.mk

SIGNOFF_CONFIG = signoff/tsi.toml
CI_DIR         = build/ci

.PHONY: ci unit function early-ci

# Unit benches of single units
unit:
	tests/unit/run.sh

# Testbench, its mutants and the lock, on the RTL
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(CI_DIR)/function

# Constraints and taps on the database after global placement and scan stitching
early-ci: $(FLOW_DIR)/3_2_scan_chains.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(CI_DIR)/early

# Every CI step in turn, with a closing count
ci:
	@passed=0; failed=0; \
	for step in unit function gating bad-rtl ci-place early-ci; do \
	    echo "ci: step $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "ci: step $$step passed"; \
	    else \
	        failed=$$((failed + 1)); echo "ci: step $$step FAILED"; \
	    fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Full sign-off of both levels, release 1.1 and its ECO 1: every stage to
# GDS, the hand-off views, the sign-off command, then the project's own
# checks. The command has a target of its own, because
# make -n runs every recipe line that names $(MAKE), and it would otherwise
# run the whole sign-off.
.PHONY: signoff signoff-command
signoff: $(FLOW_DIR)/6_final.gds handoff $(ECO1_FLOW)/6_final.gds eco1-handoff
	$(MAKE) --no-print-directory --keep-going -j 4 signoff-command signoff-scripts eco1-signoff-command \
	  eco1-signoff-scripts

# Give SIGNOFF_ARGS=--record to write runs/signoff.csv from the run
signoff-command:
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS) --out build/signoff/tsi
