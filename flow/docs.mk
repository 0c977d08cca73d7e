# Lebrija-TSI integration tables

FINAL_DB       ?= build/flow/6_final.odb
SCAN_REPORT    ?= build/flow/reports/scan_chains.txt
CHECK_OPENROAD ?= openroad -exit -no_init -threads 4
DOC_WORK        = build/docs
DOC_SIGNOFF    ?= build/signoff/tsi/report.json
DOC_SESSIONS    = func/slow func/fast shift/slow shift/fast

.PHONY: integration-tables spares-table spares-table-update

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
	  $(CHECK_OPENROAD) flow/handoff/integration_tables.tcl

# Spare cell table for metal-only ECOs, from the final database unless
# SPARES_DB names another
SPARES_DB ?= $(FINAL_DB)
spares-table: $(SPARES_DB)
	SPARES_DB=$< SPARES_TABLE=$(DOC_WORK)/spares.tsv $(CHECK_OPENROAD) flow/spares_table.tcl

spares-table-update: spares-table
	cp $(DOC_WORK)/spares.tsv doc/spares.tsv
