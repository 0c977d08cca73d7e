# Lebrija-TSI ECO 2 documents and pictures

ECO2_DOC_DB         ?= build/eco2/flow/6_final.odb
ECO2_DOC_REPORTS    ?= $(dir $(ECO2_DOC_DB))reports
ECO2_DOC_SIGNOFF    ?= build/signoff/tsi_eco2/report.json
ECO2_PLAN_DB        ?= build/flow/4_cts.odb
ECO2_START_DB       ?= build/flow/6_final.odb
ECO2_START_REPORTS  ?= build/flow/reports
ECO2_START_RUN      ?= p1l
ECO2_DOC_DIR        ?= doc
ECO2_RUNS_DIR       ?= runs
ECO2_DOC_WORK        = build/eco2/docs
ECO2_DOC_SCRIPTS     = build/eco2/scripts
ECO2_DOC_PARASITICS  = $(ECO2_DOC_SCRIPTS)/parasitics
ECO2_DOC_OPENROAD    = openroad -exit -no_init -threads 4
ECO2_DOC_SESSIONS    = func/slow func/fast shift/slow shift/fast
ECO2_COMMA          := ,
ECO2_RUN_NAME        = $(firstword $(subst $(ECO2_COMMA), ,$(ECO2_RUN)))

.PHONY: eco2-docs eco2-trunk-plan eco2-gating-doc eco2-integration-tables eco2-spares-table eco2-clock-picture \
        eco2-layout-picture eco2-paths eco2-timing eco2-docs-bad eco2-judge

# Every document and picture of the ECO database. None of these targets has
# the database as a prerequisite, so that a missing one stops the script and
# never starts the ECO flow. ECO2_RUN names the run and commit behind the
# database (ECO2_RUN='e2b, commit abc1234'), because every table and picture
# carries it.
define eco2_need_run
@test -n "$(ECO2_RUN)" || { echo "$@: FAIL ECO2_RUN must name the run and commit behind $(ECO2_DOC_DB)"; exit 1; }
endef

eco2-docs:
	$(eco2_need_run)
	@failed=0; \
	for target in eco2-gating-doc eco2-trunk-plan eco2-integration-tables eco2-spares-table eco2-clock-picture \
	        eco2-layout-picture eco2-paths eco2-timing; do \
	    $(MAKE) --no-print-directory $$target || { failed=$$((failed + 1)); echo "eco2-docs: $$target FAILED"; }; \
	done; \
	echo "eco2-docs: $$failed targets failed"; \
	test $$failed -eq 0

ECO2_DRIFT_NOTE = The clock stage and global route levels are release 1.3's, from run $(ECO2_START_RUN), because \
                  the ECO moves no clock buffer and adds clock wiring only to the leaf net of the gap_fill flop. \
                  The extracted levels come from the ECO database of run $(ECO2_RUN), so the drift to them \
                  includes the ECO's changes.

# Clock trunk latencies on the ECO database, planned on release 1.3's clock
# stage database. The ECO's extraction goes to a folder of its own, because
# release 1.3's parasitics carry the same file name. The table is copied even
# where a target is missed, as for release 1.3.
eco2-trunk-plan:
	$(eco2_need_run)
	rm -f $(ECO2_DOC_SCRIPTS)/clock_tree/trunk_plan.rst
	@mkdir -p $(ECO2_DOC_WORK)
	-CHECK_DB=$(ECO2_DOC_DB) CHECK_PLAN_DB=$(ECO2_PLAN_DB) CHECK_RUN='$(ECO2_RUN)' CHECK_PLAN_RUN='$(ECO2_START_RUN)' \
	  CHECK_TITLE='Clock trunk latencies, release 1.4' CHECK_GATING_DOC=doc/gating_eco2.rst CHECK_TARGET=eco2-trunk-plan \
	  CHECK_PARASITICS=$(ECO2_DOC_PARASITICS) CHECK_OUT=$(ECO2_DOC_SCRIPTS)/clock_tree \
	  $(ECO2_DOC_OPENROAD) flow/checks/clock_tree.tcl
	CHECK_DB=$(ECO2_DOC_DB) CHECK_PARASITICS=$(ECO2_DOC_PARASITICS) CHECK_LEVELS=$(ECO2_DOC_SCRIPTS)/clock_levels_final.txt \
	  $(ECO2_DOC_OPENROAD) flow/clock_levels.tcl
	cp $(ECO2_DOC_SCRIPTS)/clock_tree/trunk_plan.rst $(ECO2_DOC_WORK)/trunk_plan_eco2.rst
	echo >> $(ECO2_DOC_WORK)/trunk_plan_eco2.rst
	python3 flow/clock_drift.py --rst --note "$(ECO2_DRIFT_NOTE)" \
	  'clock stage' $(ECO2_START_REPORTS)/clock_levels_cts.txt \
	  'global route' $(ECO2_START_REPORTS)/clock_levels_global_route.txt \
	  extracted $(ECO2_DOC_SCRIPTS)/clock_levels_final.txt >> $(ECO2_DOC_WORK)/trunk_plan_eco2.rst
	cp $(ECO2_DOC_WORK)/trunk_plan_eco2.rst $(ECO2_DOC_DIR)/trunk_plan_eco2.rst

# Gate rules and closed shares with the patched RTL and testbench
eco2-gating-doc: $(ECO2_SRC)/applied
	$(eco2_need_run)
	GATING_RTL=$(ECO2_SRC)/rtl GATING_TB=$(ECO2_SRC)/tb GATING_OUT=$(ECO2_DOC_SCRIPTS)/gating \
	  GATING_DOC_TARGET=eco2-gating GATING_DOC_TITLE='Lebrija-TSI clock gating, release 1.4' \
	  GATING_DOC_SOURCE='in run $(ECO2_RUN), with the patches in eco/eco2 applied' tests/gating/run.sh
	cp $(ECO2_DOC_SCRIPTS)/gating/gating.rst $(ECO2_DOC_DIR)/gating_eco2.rst

# Pins, clock latency, scan chains and supply drop of the ECO database, one
# timing session for each mode and corner, then one that writes the tables
eco2-integration-tables:
	$(eco2_need_run)
	@for session in $(ECO2_DOC_SESSIONS); do \
	    DOC_DB=$(ECO2_DOC_DB) DOC_WORK=$(ECO2_DOC_WORK) DOC_SESSION=$$session \
	      $(ECO2_DOC_OPENROAD) flow/handoff/integration_tables.tcl || exit 1; \
	done
	DOC_DB=$(ECO2_DOC_DB) DOC_WORK=$(ECO2_DOC_WORK) DOC_SCAN=$(ECO2_DOC_REPORTS)/scan_chains.txt \
	  DOC_SIGNOFF=$(ECO2_DOC_SIGNOFF) DOC_RUN='$(ECO2_RUN)' DOC_DIR=$(ECO2_DOC_DIR) DOC_SUFFIX=_eco2 \
	  DOC_TARGET=eco2-integration-tables $(ECO2_DOC_OPENROAD) flow/handoff/integration_tables.tcl

# Spare table of release 1.4, with each used spare marked by its function
eco2-spares-table:
	$(eco2_need_run)
	@mkdir -p $(ECO2_DOC_WORK)
	SPARES_DB=$(ECO2_DOC_DB) SPARES_FUNCTIONS=$(ECO2_DOC_REPORTS)/eco_cells.txt SPARES_TABLE=$(ECO2_DOC_WORK)/spares.tsv \
	  $(ECO2_DOC_OPENROAD) flow/spares_table.tcl
	cp $(ECO2_DOC_WORK)/spares.tsv $(ECO2_DOC_DIR)/spares.tsv

# Clock tree with the spares that the ECO connected and the leaf of its flop
eco2-clock-picture:
	$(eco2_need_run)
	@mkdir -p $(ECO2_DOC_WORK)
	awk -F '\t' '{ print "added", $$1, $$2, $$4, $$5 }' $(ECO2_DOC_REPORTS)/eco_cells.txt > $(ECO2_DOC_WORK)/clock_added.txt
	PICTURE_DB=$(ECO2_DOC_DB) PICTURE_SHAPES=$(ECO2_DOC_WORK)/clock_tree_shapes.txt PICTURE_ADDED=$(ECO2_DOC_WORK)/clock_added.txt \
	  $(ECO2_DOC_OPENROAD) flow/clock_picture.tcl
	python3 flow/clock_picture.py $(ECO2_DOC_WORK)/clock_tree_shapes.txt $(ECO2_RUNS_DIR)/clock_tree_eco2.png \
	  'clk_core clock tree, release 1.4, run $(ECO2_RUN)'

# Layout with the ECO's spares and wires marked
eco2-layout-picture:
	$(eco2_need_run)
	$(MAKE) --no-print-directory eco2-picture RUN='$(ECO2_RUN)' ECO2_PICTURE_OUT=$(ECO2_RUNS_DIR)/layout_eco2.png

# Worst path of each timing report of the ECO level's sign-off, which must
# have read the ECO database
eco2-paths:
	$(eco2_need_run)
	@test -f $(ECO2_DOC_SIGNOFF) || { echo "eco2-paths: FAIL $(ECO2_DOC_SIGNOFF) is missing"; exit 1; }
	@grep -q "$$(sha256sum < $(ECO2_DOC_DB) | cut -d ' ' -f 1)" $(ECO2_DOC_SIGNOFF) || \
	    { echo "eco2-paths: FAIL $(ECO2_DOC_SIGNOFF) was not run on $(ECO2_DOC_DB)"; exit 1; }
	python3 flow/path_excerpts.py $(dir $(ECO2_DOC_SIGNOFF))timing $(ECO2_RUNS_DIR)/$(ECO2_RUN_NAME)_paths.txt \
	  'Release 1.4 (run $(ECO2_RUN)), ECO level sign-off run'

# The ECO's paths, the chosen leaf and release 1.3's ten worst endpoints, on
# release 1.3's database and then on the ECO's, at both corners
ECO2_TIMING = $(ECO2_DOC_WORK)/timing
eco2-timing:
	$(eco2_need_run)
	rm -rf $(ECO2_TIMING)
	@mkdir -p $(ECO2_TIMING)
	set -e; for corner in slow fast; do \
	    for level in start:$(ECO2_START_DB):$(dir $(ECO2_START_DB)) eco:$(ECO2_DOC_DB):$(dir $(ECO2_DOC_DB)); do \
	        name=$${level%%:*}; rest=$${level#*:}; \
	        TIMING_DB=$${rest%%:*} TIMING_CORNER=$$corner CHECK_PARASITICS=$${rest#*:} \
	          TIMING_NETS=$(ECO2_DOC_REPORTS)/eco_nets.txt TIMING_ENDPOINTS=$(ECO2_TIMING)/endpoints_$$corner.txt \
	          TIMING_OUT=$(ECO2_TIMING)/$${name}_$$corner.txt $(ECO2_DOC_OPENROAD) flow/eco2_timing.tcl; \
	    done; \
	done
	python3 flow/eco2_timing_table.py --run '$(ECO2_RUN)' --start-run '$(ECO2_START_RUN)' $(ECO2_TIMING) \
	  > $(ECO2_RUNS_DIR)/$(ECO2_RUN_NAME)_eco2_timing.txt

# A picture list and a spare table that name or leave out the wrong cells
eco2-docs-bad: CASES_DIR = $(ECO2_DOC_WORK)/cases
eco2-docs-bad:
	$(call expect_failure,PICTURE_DB=$(ECO2_START_DB) PICTURE_SHAPES=$(ECO2_DOC_WORK)/cases/unknown_shapes.txt \
	    PICTURE_ADDED=tests/cases/eco2_clock_added_unknown.txt $(ECO2_DOC_OPENROAD) flow/clock_picture.tcl,\
	    eco2-clock-picture-unknown,which $(ECO2_START_DB) does not hold)
	$(call expect_failure,SPARES_DB=$(ECO2_DOC_DB) SPARES_TABLE=$(ECO2_DOC_WORK)/cases/spares.tsv \
	    $(ECO2_DOC_OPENROAD) flow/spares_table.tcl,eco2-spares-table-unlisted,is connected but has no function listed)

# The edit's connections judged at global route on release 1.3's database,
# before any detailed routing: release 1.3's ten worst setup endpoints and
# the register clock arrivals, with the chosen leaf's sinks
eco2-judge:
	@mkdir -p build/eco2/judge
	$(ECO2_DOC_OPENROAD) flow/eco2_judge.tcl 2>&1 | tee build/eco2/judge/judge.log
	@grep -q "^judge: ## Register clock arrivals" build/eco2/judge/judge.log || { echo "eco2-judge: FAIL no clock section"; exit 1; }
