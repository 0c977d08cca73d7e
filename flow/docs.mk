# Lebrija-TSI documents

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

# Every release document and picture of one run, from its final database,
# the flow's reports and sign-off's output of the same database. RUN names
# the run and commit (RUN='p1j, commit abc1234'). The sub-targets run with
# the flow's outputs taken as they stand (make -o), so that a changed flow
# script never starts a flow run here, and a missing file stops docs-inputs.
RELEASE       ?= 1.5
COMMA         := ,
RUN_NAME       = $(firstword $(subst $(COMMA), ,$(RUN)))
DOCS_FLOW      = $(FINAL_DB) $(FINAL_SPEF) $(basename $(FINAL_DB))_slow.spef $(basename $(FINAL_DB))_fast.spef \
                 $(FINAL_NETLIST) $(CTS_DB) $(SCAN_REPORT) $(ROUTE_CLOCK_REPORT)
DOCS_INPUTS    = $(DOCS_FLOW) $(FLOW_REPORTS)/clock_levels_cts.txt $(FLOW_REPORTS)/clock_levels_global_route.txt \
                 $(DOC_SIGNOFF) $(POWER_TSV)
DOCS_TARGETS   = spares-table-update gating-doc trunk-plan integration-tables power-split-doc clock-network \
                 path-excerpts clock-picture layout-picture
DOCS_SETTINGS  = CHECK_RUN='$(RUN)' DOC_RUN='$(RUN)' POWER_RUN='$(RUN)' \
                 POWER_DOC=$(DOC_DIR)/power_split_release_$(subst .,_,$(RELEASE)).rst \
                 POWER_TITLE="Power of release $(RELEASE) on sign-off's workload by clock region, run $(RUN)" \
                 PICTURE_OUT=$(RUNS_DIR)/clock_tree.png PICTURE_SHAPES=$(DOC_WORK)/clock_tree_shapes.txt \
                 PICTURE_RUN='release $(RELEASE), run $(RUN)' LAYOUT_OUT=$(RUNS_DIR)/layout.png

.PHONY: docs docs-inputs docs-bad path-excerpts clock-network

docs: docs-inputs
	@failed=0; \
	for target in $(DOCS_TARGETS); do \
	    echo "docs: $$target"; \
	    if $(MAKE) --no-print-directory $(addprefix -o ,$(DOCS_FLOW)) $$target $(DOCS_SETTINGS); then \
	        echo "docs: $$target passed"; \
	    else \
	        failed=$$((failed + 1)); echo "docs: $$target FAILED"; \
	    fi; \
	done; \
	echo "docs: $$failed of $(words $(DOCS_TARGETS)) targets failed, for run $(RUN)"; \
	test $$failed -eq 0

# Stop before any document is written unless RUN is given, every input is
# there and sign-off's report holds the hash of the final database
docs-inputs:
	@test -n "$(RUN)" || { echo "docs: FAIL RUN must name the run and commit behind $(FINAL_DB)"; exit 1; }
	@missing=0; \
	for file in $(DOCS_INPUTS); do \
	    test -f $$file || { echo "docs: FAIL $$file is missing"; missing=1; }; \
	done; \
	test $$missing -eq 0
	@hash=$$(sha256sum < $(FINAL_DB) | cut -d ' ' -f 1); \
	if ! grep -q "\"$$hash\"" $(DOC_SIGNOFF); then \
	    echo "docs: FAIL $(DOC_SIGNOFF) was not run on $(FINAL_DB) (sha256 $$hash), it read:"; \
	    grep -o '"[^"]*\.odb": "[0-9a-f]*"' $(DOC_SIGNOFF); \
	    exit 1; \
	fi; \
	echo "docs: $(DOC_SIGNOFF) was run on $(FINAL_DB) (sha256 $$hash)"

# Worst path of each of sign-off's timing reports
path-excerpts:
	@test -n "$(RUN)" || { echo "path-excerpts: FAIL RUN must name the run behind $(SIGNOFF_DIR)"; exit 1; }
	$(PYTHON_EXE) flow/path_excerpts.py $(SIGNOFF_DIR)/timing $(RUNS_DIR)/$(RUN_NAME)_paths.txt \
	  'Release $(RELEASE) (run $(RUN)), sign-off run'

# Clock network report of the final database, held against sign-off's power
# of the same cells
clock-network: CLOCK_STAGE = final
clock-network:
	@test -n "$(RUN)" || { echo "clock-network: FAIL RUN must name the run behind $(FINAL_DB)"; exit 1; }
	$(MAKE) --no-print-directory -o $(FINAL_DB) -o $(FINAL_SPEF) clock-report CLOCK_STAGE=final \
	  CLOCK_SIGNOFF_POWER=$(POWER_TSV)
	cp $(CLOCK_OUT) $(RUNS_DIR)/$(RUN_NAME)_clock_network.txt

# Give the docs a sign-off report of another database, then no run name
docs-bad:
	@mkdir -p $(CASES_DIR)
	sed -f tests/cases/docs_other_database.sed $(DOC_SIGNOFF) > $(CASES_DIR)/docs_other_database.json
	! cmp -s $(DOC_SIGNOFF) $(CASES_DIR)/docs_other_database.json
	$(call expect_failure,$(MAKE) --no-print-directory docs-inputs RUN=case \
	    DOC_SIGNOFF=$(CASES_DIR)/docs_other_database.json,docs-other-database-bad,was not run on $(FINAL_DB))
	$(call expect_failure,$(MAKE) --no-print-directory docs-inputs RUN=,docs-no-run-bad,FAIL RUN must name the run)
