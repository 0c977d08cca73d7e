# Lebrija-TSI scatter time bound

SCATTER_BOUND_BAD = build/bad/scatter_bound

.PHONY: scatter-bound scatter-bound-bad

# Maps and ingress timings against the bound in the interface's Scatter section
scatter-bound: $(SRC_DIR)/applied
	tests/scatter_bound/run.sh

# The same cases judged against a pipeline of 15 cycles, one under the bound,
# which the single-fragment map with no waits reaches
scatter-bound-bad: CASES_DIR = $(SCATTER_BOUND_BAD)
scatter-bound-bad: $(SRC_DIR)/applied
	$(call expect_failure,BOUND_OUT=$(SCATTER_BOUND_BAD) BOUND_SEEDS=1 tests/scatter_bound/run.sh +pipeline_limit=15,\
	    scatter-bound-bad,FAIL map 0 timing 0: 16 cycles beyond)
