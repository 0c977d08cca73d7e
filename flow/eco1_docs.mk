# Lebrija-TSI ECO 1 documents and pictures

ECO1_DB            ?= build/eco1/flow/6_final.odb
ECO1_REPORTS       ?= $(dir $(ECO1_DB))reports
ECO1_SCAN          ?= $(ECO1_REPORTS)/scan_chains.txt
ECO1_CELLS         ?= $(ECO1_REPORTS)/eco_cells.txt
ECO1_SIGNOFF       ?= build/signoff/tsi_eco1/report.json
ECO1_PLAN_DB       ?= build/flow/4_cts.odb
ECO1_START_REPORTS ?= build/flow/reports
ECO1_START_RUN     ?= r12g
ECO1_DOC_DIR       ?= doc
ECO1_RUNS_DIR      ?= runs
ECO1_DOC_WORK       = build/eco1/docs
ECO1_DOC_SCRIPTS    = build/eco1/scripts
ECO1_PARASITICS     = $(ECO1_DOC_SCRIPTS)/parasitics
ECO1_DOC_OPENROAD   = openroad -exit -no_init -threads 4
ECO1_DOC_SESSIONS   = func/slow func/fast shift/slow shift/fast
ECO1_COMMA         := ,
ECO1_RUN_NAME       = $(firstword $(subst $(ECO1_COMMA), ,$(ECO1_RUN)))

.PHONY: eco1-docs eco1-trunk-plan eco1-gating-doc eco1-integration-tables eco1-clock-picture eco1-layout-picture \
        eco1-pictures eco1-paths eco1-pictures-bad

# Every document and picture of the ECO database. None of these targets has
# the database as a prerequisite, so that a missing one stops the script and
# never starts the ECO flow. ECO1_RUN names the run and commit behind the
# database (ECO1_RUN='e1f, commit abc1234'), because every table and picture
# carries it.
define eco1_need_run
@test -n "$(ECO1_RUN)" || { echo "$@: FAIL ECO1_RUN must name the run and commit behind $(ECO1_DB)"; exit 1; }
endef

eco1-docs:
	$(eco1_need_run)
	@failed=0; \
	for target in eco1-gating-doc eco1-trunk-plan eco1-integration-tables eco1-pictures eco1-paths; do \
	    $(MAKE) --no-print-directory $$target || { failed=$$((failed + 1)); echo "eco1-docs: $$target FAILED"; }; \
	done; \
	echo "eco1-docs: $$failed targets failed"; \
	test $$failed -eq 0

ECO1_DRIFT_NOTE = The clock stage and global route levels are release 1.1's, from run $(ECO1_START_RUN), because \
                  the ECO keeps every buffer of the tree in its place and adds clock wiring only to the leaf nets of \
                  its new flops. The extracted levels come from the ECO database of run $(ECO1_RUN), so the drift \
                  to them includes the ECO's changes.

# Clock trunk latencies on the ECO database, planned on release 1.1's clock
# stage database. The ECO's extraction goes to a folder of its own, because
# release 1.1's parasitics carry the same file name. The table is copied even
# where a target is missed, as for release 1.1.
eco1-trunk-plan:
	$(eco1_need_run)
	rm -f $(ECO1_DOC_SCRIPTS)/clock_tree/trunk_plan.rst
	@mkdir -p $(ECO1_DOC_WORK)
	-CHECK_DB=$(ECO1_DB) CHECK_PLAN_DB=$(ECO1_PLAN_DB) CHECK_RUN='$(ECO1_RUN)' CHECK_PLAN_RUN='$(ECO1_START_RUN)' \
	  CHECK_TITLE='Clock trunk latencies, release 1.2' CHECK_GATING_DOC=doc/gating_eco1.rst CHECK_TARGET=eco1-trunk-plan \
	  CHECK_PARASITICS=$(ECO1_PARASITICS) CHECK_OUT=$(ECO1_DOC_SCRIPTS)/clock_tree \
	  $(ECO1_DOC_OPENROAD) flow/checks/clock_tree.tcl
	CHECK_DB=$(ECO1_DB) CHECK_PARASITICS=$(ECO1_PARASITICS) CHECK_LEVELS=$(ECO1_DOC_SCRIPTS)/clock_levels_final.txt \
	  $(ECO1_DOC_OPENROAD) flow/clock_levels.tcl
	cp $(ECO1_DOC_SCRIPTS)/clock_tree/trunk_plan.rst $(ECO1_DOC_WORK)/trunk_plan_eco1.rst
	echo >> $(ECO1_DOC_WORK)/trunk_plan_eco1.rst
	python3 flow/clock_drift.py --rst --note "$(ECO1_DRIFT_NOTE)" \
	  'clock stage' $(ECO1_START_REPORTS)/clock_levels_cts.txt \
	  'global route' $(ECO1_START_REPORTS)/clock_levels_global_route.txt \
	  extracted $(ECO1_DOC_SCRIPTS)/clock_levels_final.txt >> $(ECO1_DOC_WORK)/trunk_plan_eco1.rst
	cp $(ECO1_DOC_WORK)/trunk_plan_eco1.rst $(ECO1_DOC_DIR)/trunk_plan_eco1.rst

# Gate rules and closed shares with the patched RTL and testbench
eco1-gating-doc: $(ECO1_SRC)/applied
	$(eco1_need_run)
	GATING_RTL=$(ECO1_SRC)/rtl GATING_TB=$(ECO1_SRC)/tb GATING_OUT=$(ECO1_DOC_SCRIPTS)/gating \
	  GATING_DOC_TARGET=eco1-gating GATING_DOC_TITLE='Lebrija-TSI clock gating, release 1.2' \
	  GATING_DOC_SOURCE='in run $(ECO1_RUN), with the patches in eco/eco1 applied' tests/gating/run.sh
	cp $(ECO1_DOC_SCRIPTS)/gating/gating.rst $(ECO1_DOC_DIR)/gating_eco1.rst

# Pins, clock latency, scan chains and supply drop of the ECO database, one
# timing session for each mode and corner, then one that writes the tables
eco1-integration-tables:
	$(eco1_need_run)
	@for session in $(ECO1_DOC_SESSIONS); do \
	    DOC_DB=$(ECO1_DB) DOC_WORK=$(ECO1_DOC_WORK) DOC_SESSION=$$session \
	      $(ECO1_DOC_OPENROAD) flow/handoff/integration_tables.tcl || exit 1; \
	done
	DOC_DB=$(ECO1_DB) DOC_WORK=$(ECO1_DOC_WORK) DOC_SCAN=$(ECO1_SCAN) DOC_SIGNOFF=$(ECO1_SIGNOFF) DOC_RUN='$(ECO1_RUN)' \
	  DOC_DIR=$(ECO1_DOC_DIR) DOC_SUFFIX=_eco1 DOC_TARGET=eco1-integration-tables \
	  $(ECO1_DOC_OPENROAD) flow/handoff/integration_tables.tcl

eco1-pictures: eco1-clock-picture eco1-layout-picture

# Clock tree with the added cells and the leaf nets of the added flops
eco1-clock-picture:
	$(eco1_need_run)
	PICTURE_DB=$(ECO1_DB) PICTURE_SHAPES=$(ECO1_DOC_WORK)/clock_tree_shapes.txt PICTURE_ADDED=$(ECO1_CELLS) \
	  $(ECO1_DOC_OPENROAD) flow/clock_picture.tcl
	python3 flow/clock_picture.py $(ECO1_DOC_WORK)/clock_tree_shapes.txt $(ECO1_RUNS_DIR)/clock_tree_eco1.png \
	  'clk_core clock tree, release 1.2, run $(ECO1_RUN)'

# Layout as release 1.1's picture is drawn and scaled, with the added cells
# ringed and a caption
eco1-layout-picture:
	$(eco1_need_run)
	LAYOUT_DB=$(ECO1_DB) LAYOUT_CELLS=$(ECO1_CELLS) LAYOUT_IMAGE=$(ECO1_DOC_WORK)/layout.png \
	  LAYOUT_MARKS=$(ECO1_DOC_WORK)/layout_marks.mvg LAYOUT_CAPTION=$(ECO1_DOC_WORK)/layout_caption.txt \
	  $(ECO1_DOC_OPENROAD) flow/eco1_picture.tcl
	convert $(ECO1_DOC_WORK)/layout.png -draw "$$(cat $(ECO1_DOC_WORK)/layout_marks.mvg)" -resize 900x \
	  -background white -gravity south -splice 0x22 -font DejaVu-Sans -pointsize 13 -fill black \
	  -annotate +0+4 "Release 1.2, run $(ECO1_RUN): $$(cat $(ECO1_DOC_WORK)/layout_caption.txt)" \
	  -colors 128 PNG8:$(ECO1_RUNS_DIR)/layout_eco1.png
	@echo "eco1-layout-picture: wrote $(ECO1_RUNS_DIR)/layout_eco1.png"

# Worst path of each timing report of the ECO level's sign-off, which must
# have read the ECO database
eco1-paths:
	$(eco1_need_run)
	@test -f $(ECO1_SIGNOFF) || { echo "eco1-paths: FAIL $(ECO1_SIGNOFF) is missing"; exit 1; }
	@grep -q "$$(sha256sum < $(ECO1_DB) | cut -d ' ' -f 1)" $(ECO1_SIGNOFF) || \
	    { echo "eco1-paths: FAIL $(ECO1_SIGNOFF) was not run on $(ECO1_DB)"; exit 1; }
	python3 flow/path_excerpts.py $(dir $(ECO1_SIGNOFF))timing $(ECO1_RUNS_DIR)/$(ECO1_RUN_NAME)_paths.txt \
	  'Release 1.2 (run $(ECO1_RUN)), ECO level sign-off run'

# The ECO's cell list on release 1.1's database, which holds none of the
# added cells
ECO1_BAD_DB ?= build/flow/6_final.odb
eco1-pictures-bad: CASES_DIR = $(ECO1_DOC_WORK)/cases
eco1-pictures-bad:
	$(call expect_failure,PICTURE_DB=$(ECO1_BAD_DB) PICTURE_SHAPES=$(ECO1_DOC_WORK)/cases/unknown_shapes.txt \
	    PICTURE_ADDED=tests/cases/eco1_cells_unknown.txt $(ECO1_DOC_OPENROAD) flow/clock_picture.tcl,\
	    eco1-clock-picture-unknown,which $(ECO1_BAD_DB) does not hold)
	$(call expect_failure,LAYOUT_DB=$(ECO1_BAD_DB) LAYOUT_CELLS=tests/cases/eco1_cells_unknown.txt \
	    LAYOUT_IMAGE=$(ECO1_DOC_WORK)/cases/unknown.png LAYOUT_MARKS=$(ECO1_DOC_WORK)/cases/unknown.mvg \
	    LAYOUT_CAPTION=$(ECO1_DOC_WORK)/cases/unknown.txt $(ECO1_DOC_OPENROAD) flow/eco1_picture.tcl,\
	    eco1-layout-picture-unknown,which $(ECO1_BAD_DB) does not hold)
