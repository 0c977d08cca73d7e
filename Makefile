# Lebrija-TSI

include flow/source.mk
include flow/flow.mk
include flow/checks.mk
include flow/docs.mk
include flow/picture.mk
include flow/handoff.mk
include flow/eco2_tests.mk
include flow/reset_domains.mk
include flow/eco3_tests.mk
include flow/scatter_bound.mk

SIGNOFF_CONFIG = signoff/tsi.toml
CI_DIR         = build/ci

.PHONY: ci unit function early-ci

# Unit benches of single units
unit: $(SRC_DIR)/applied
	tests/unit/run.sh

# Testbench, its mutants and the lock, on the patched RTL
function: $(SRC_DIR)/applied
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(CI_DIR)/function

# Constraints and taps on the database after global placement and scan stitching
early-ci: $(FLOW_DIR)/3_2_scan_chains.odb
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(CI_DIR)/early

# Every CI step in turn, with a closing count
ci:
	@passed=0; failed=0; \
	for step in unit function gating bad-rtl eco2-cases eco2-bad-rtl eco3-reset-strobes eco3-reset-strobes-bad \
	        reset-domains reset-domains-bad scatter-bound scatter-bound-bad endpoints-bad ci-place early-ci; do \
	    echo "ci: step $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "ci: step $$step passed"; \
	    else \
	        failed=$$((failed + 1)); echo "ci: step $$step FAILED"; \
	    fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Full sign-off: every stage to GDS, the hand-off views, the sign-off
# command, then the project's own checks. The command has a target of its
# own, because make -n runs every recipe line that names $(MAKE), and it
# would otherwise run the whole sign-off.
.PHONY: signoff signoff-command
signoff: $(FLOW_DIR)/6_final.gds handoff
	$(MAKE) --no-print-directory --keep-going -j 4 signoff-command signoff-scripts

# Give SIGNOFF_ARGS=--record to write runs/signoff.csv from the run
signoff-command:
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS) --out build/signoff/tsi
