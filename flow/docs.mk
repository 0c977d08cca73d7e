# Lebrija-TSI integration tables

FINAL_DB       ?= build/flow/6_final.odb
SCAN_REPORT    ?= build/flow/reports/scan_chains.txt
CHECK_OPENROAD ?= openroad -exit -no_init -threads 4
DOC_WORK        = build/docs
DOC_DIR        ?= doc
RUNS_DIR       ?= runs
SIGNOFF_DIR    ?= build/signoff/tsi
DOC_SIGNOFF    ?= $(SIGNOFF_DIR)/report.json
DOC_SESSIONS    = func/slow func/fast shift/slow shift/fast

.PHONY: integration-tables spares-table spares-table-update power-split power-split-doc power-split-bad

# Tables that doc/integration.rst includes, one timing session for each mode
# and corner, then one that writes them. DOC_RUN must name the run and commit
# that built the database (DOC_RUN='r09, commit 4b4d7fc'), because every
# table carries it.
integration-tables: $(FINAL_DB) $(basename $(FINAL_DB)).spef $(SCAN_REPORT)
	@test -n "$(DOC_RUN)" || { echo "integration-tables: FAIL DOC_RUN must name the run and commit behind $(FINAL_DB)"; exit 1; }
	@for session in $(DOC_SESSIONS); do \
	    DOC_DB=$(FINAL_DB) DOC_WORK=$(DOC_WORK) DOC_SESSION=$$session \
	      $(CHECK_OPENROAD) flow/handoff/integration_tables.tcl || exit 1; \
	done
	DOC_DB=$(FINAL_DB) DOC_WORK=$(DOC_WORK) DOC_SCAN=$(SCAN_REPORT) DOC_SIGNOFF=$(DOC_SIGNOFF) DOC_RUN='$(DOC_RUN)' \
	  DOC_DIR=$(DOC_DIR) $(CHECK_OPENROAD) flow/handoff/integration_tables.tcl

# Spare cell table for metal-only ECOs, from the final database unless
# SPARES_DB names another
SPARES_DB ?= $(FINAL_DB)
spares-table: $(SPARES_DB)
	SPARES_DB=$< SPARES_TABLE=$(DOC_WORK)/spares.tsv $(CHECK_OPENROAD) flow/spares_table.tcl

spares-table-update: spares-table
	cp $(DOC_WORK)/spares.tsv $(DOC_DIR)/spares.tsv

# Power of sign-off's workload by clock region, from sign-off's per-instance
# power and the netlist of the same database. The files are read as they
# stand, with no prerequisite, so that make never rebuilds an earlier run's
# database to split its power. POWER_RUN names the run and commit
# (POWER_RUN='e1e, commit 290e418'), since the table carries it.
POWER_TSV     ?= $(SIGNOFF_DIR)/power/instances.tsv
POWER_NETLIST ?= $(FINAL_NETLIST)
POWER_TITLE   ?= Power on sign-off's workload by clock region, run $(POWER_RUN)
POWER_DOC     ?= $(DOC_DIR)/power_split.rst
power-split:
	@test -n "$(POWER_RUN)" || { echo "power-split: FAIL POWER_RUN must name the run behind $(POWER_TSV)"; exit 1; }
	@mkdir -p $(DOC_WORK)
	$(PYTHON_EXE) flow/power_split.py --netlist $(POWER_NETLIST) --power $(POWER_TSV) --run '$(POWER_RUN)' \
	  --title "$(POWER_TITLE)" --out $(DOC_WORK)/power_split.rst

power-split-doc: power-split
	cp $(DOC_WORK)/power_split.rst $(POWER_DOC)

# Give the split a power row that the netlist lacks, with power and then
# without, and a netlist cell without a power row
power-split-bad:
	@mkdir -p $(CASES_DIR)
	cat $(POWER_TSV) tests/cases/power_split_unknown_instance.tsv > $(CASES_DIR)/power_unknown_instance.tsv
	$(call expect_failure,$(PYTHON_EXE) flow/power_split.py --netlist $(POWER_NETLIST) \
	    --power $(CASES_DIR)/power_unknown_instance.tsv --run case --title case --out $(CASES_DIR)/power_split.rst,\
	    power-split-unknown-bad,FAIL the groups add up to)
	cat $(POWER_TSV) tests/cases/power_split_unknown_unpowered.tsv > $(CASES_DIR)/power_unknown_unpowered.tsv
	$(call expect_failure,$(PYTHON_EXE) flow/power_split.py --netlist $(POWER_NETLIST) \
	    --power $(CASES_DIR)/power_unknown_unpowered.tsv --run case --title case --out $(CASES_DIR)/power_split.rst,\
	    power-split-unpowered-bad,clock_spare_1 (sg13g2_buf_16) first)
	sed -f tests/cases/power_split_missing_tap.sed $(POWER_TSV) > $(CASES_DIR)/power_missing_tap.tsv
	! cmp -s $(POWER_TSV) $(CASES_DIR)/power_missing_tap.tsv
	$(call expect_failure,$(PYTHON_EXE) flow/power_split.py --netlist $(POWER_NETLIST) \
	    --power $(CASES_DIR)/power_missing_tap.tsv --run case --title case --out $(CASES_DIR)/power_split.rst,\
	    power-split-missing-bad,netlist instances have no power row)
