# Lebrija-TSI ECO 1 checks

ECO1_START_DB  ?= build/flow/6_final.odb
ECO1_DB        ?= build/eco1/flow/6_final.odb
ECO1_NETS      ?= build/eco1/flow/reports/eco_nets.txt
ECO1_SCRIPTS    = build/eco1/scripts
ECO1_CASES_DIR  = $(ECO1_SCRIPTS)/cases
ECO1_OPENROAD   = openroad -exit -no_init -threads 4

.PHONY: eco1-changes eco1-changes-same eco1-changes-bad

# Cells and wiring that the ECO changed against the start database
eco1-changes: $(ECO1_START_DB) $(ECO1_DB)
	ECO_START_DB=$(ECO1_START_DB) ECO_DB=$(ECO1_DB) ECO_NETS=$(ECO1_NETS) ECO_OUT=$(ECO1_SCRIPTS)/eco_changes \
	  $(ECO1_OPENROAD) flow/checks/eco_changes.tcl

# The start database against itself, with no net listed, must show no change
eco1-changes-same: $(ECO1_START_DB)
	@mkdir -p $(ECO1_CASES_DIR)
	: > $(ECO1_CASES_DIR)/no_nets.txt
	ECO_START_DB=$< ECO_DB=$< ECO_NETS=$(ECO1_CASES_DIR)/no_nets.txt ECO_OUT=$(ECO1_CASES_DIR)/eco_changes_same \
	  $(ECO1_OPENROAD) flow/checks/eco_changes.tcl

# Run a check on a bad input. It passes only where the check fails and its
# log holds the expected complaint.
define eco1_expect_failure
	@mkdir -p $(ECO1_CASES_DIR)
	@set -o pipefail; if $(1) 2>&1 | tee $(ECO1_CASES_DIR)/$(strip $(2)).log; then \
	    echo "$(strip $(2)): the check passed a bad input"; exit 1; fi
	@grep -q -- "$(strip $(3))" $(ECO1_CASES_DIR)/$(strip $(2)).log || \
	    { echo "$(strip $(2)): the check failed without '$(strip $(3))'"; exit 1; }
	@echo "$(strip $(2)): failed as it should, with '$(strip $(3))'"
endef

# A clock leaf net rerouted but listed only as changed, then a start cell
# moved by one site
eco1-changes-bad: $(ECO1_START_DB)
	CASE_DB=$< CASE_OUT=$(ECO1_CASES_DIR)/eco_clock_net_rerouted.odb CASE_NETS=$(ECO1_CASES_DIR)/eco_clock_net_rerouted.txt \
	  $(ECO1_OPENROAD) tests/cases/eco_clock_net_rerouted.tcl
	$(call eco1_expect_failure,ECO_START_DB=$< ECO_DB=$(ECO1_CASES_DIR)/eco_clock_net_rerouted.odb \
	    ECO_NETS=$(ECO1_CASES_DIR)/eco_clock_net_rerouted.txt ECO_OUT=$(ECO1_CASES_DIR)/eco_clock_net_rerouted \
	    $(ECO1_OPENROAD) flow/checks/eco_changes.tcl,eco1-changes-clock-bad,\
	    FAIL 1 clock net rerouted but not listed as clock_leaf)
	: > $(ECO1_CASES_DIR)/no_nets.txt
	CASE_DB=$< CASE_OUT=$(ECO1_CASES_DIR)/eco_cell_moved.odb $(ECO1_OPENROAD) tests/cases/eco_cell_moved.tcl
	$(call eco1_expect_failure,ECO_START_DB=$< ECO_DB=$(ECO1_CASES_DIR)/eco_cell_moved.odb \
	    ECO_NETS=$(ECO1_CASES_DIR)/no_nets.txt ECO_OUT=$(ECO1_CASES_DIR)/eco_cell_moved \
	    $(ECO1_OPENROAD) flow/checks/eco_changes.tcl,eco1-changes-moved-bad,FAIL 1 start cell moved)
