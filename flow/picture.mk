# Lebrija-TSI clock tree and layout pictures

PICTURE_DB     ?= $(FINAL_DB)
PICTURE_OUT    ?= build/flow/reports/clock_tree.png
PICTURE_SHAPES  = $(basename $(PICTURE_OUT))_shapes.txt
PICTURE_TITLE   = clk_core clock tree, $(or $(PICTURE_RUN),$(PICTURE_DB))
PYTHON_EXE     ?= python3
CHECK_OPENROAD ?= openroad -exit -no_init -threads 4
CASES_DIR      ?= build/scripts/cases

.PHONY: clock-picture clock-picture-bad layout-picture pictures-bad

# Trunk, branches, gates and leaf nets of the routed database. The database
# is not a prerequisite, so that a missing one stops the script and never
# starts a flow run. PICTURE_RUN names the run and commit in the title line.
clock-picture:
	PICTURE_DB=$(PICTURE_DB) PICTURE_SHAPES=$(PICTURE_SHAPES) $(CHECK_OPENROAD) flow/clock_picture.tcl
	$(PYTHON_EXE) flow/clock_picture.py $(PICTURE_SHAPES) $(PICTURE_OUT) '$(PICTURE_TITLE)'

# Missing database, renamed trunk and a shapes file with one gate
clock-picture-bad:
	$(call expect_failure,PICTURE_DB=$(CASES_DIR)/no_such.odb PICTURE_SHAPES=$(CASES_DIR)/missing_shapes.txt \
	    $(CHECK_OPENROAD) flow/clock_picture.tcl,clock-picture-missing,no_such.odb is missing)
	CASE_DB=$(PICTURE_DB) CASE_OUT=$(CASES_DIR)/clock_picture_renamed_trunk.odb \
	  $(CHECK_OPENROAD) tests/cases/clock_picture_renamed_trunk.tcl
	$(call expect_failure,PICTURE_DB=$(CASES_DIR)/clock_picture_renamed_trunk.odb \
	    PICTURE_SHAPES=$(CASES_DIR)/renamed_trunk_shapes.txt $(CHECK_OPENROAD) flow/clock_picture.tcl,\
	    clock-picture-renamed,FAIL no net matches clock_trunk_)
	$(call expect_failure,$(PYTHON_EXE) flow/clock_picture.py tests/cases/clock_picture_one_gate.txt \
	    $(CASES_DIR)/one_gate.png,clock-picture-one-gate,lists 3 markers)

# Routed layout with the spare clusters ringed and a caption line, scaled to
# 900 px wide. RUN names the run and commit (RUN='p1j, commit abc1234'), and
# the clusters come from the spare cell table of the same database.
LAYOUT_DB     ?= $(PICTURE_DB)
LAYOUT_SPARES ?= $(DOC_DIR)/spares.tsv
LAYOUT_WORK    = build/docs/layout
LAYOUT_OUT    ?= $(LAYOUT_WORK)/layout.png
layout-picture:
	@test -n "$(RUN)" || { echo "layout-picture: FAIL RUN must name the run and commit behind $(LAYOUT_DB)"; exit 1; }
	@test -f $(LAYOUT_SPARES) || { echo "layout-picture: FAIL $(LAYOUT_SPARES) is missing"; exit 1; }
	@mkdir -p $(LAYOUT_WORK)
	grep -v -e '^#' -e '^cluster' $(LAYOUT_SPARES) | cut -f 1,2 > $(LAYOUT_WORK)/spare_cells.txt
	LAYOUT_DB=$(LAYOUT_DB) LAYOUT_CELLS=$(LAYOUT_WORK)/spare_cells.txt LAYOUT_LABEL='spare clusters' \
	  LAYOUT_CAPTION='Release $(RELEASE), run $(RUN)' LAYOUT_IMAGE=$(LAYOUT_OUT) LAYOUT_WORK=$(LAYOUT_WORK) \
	  $(CHECK_OPENROAD) flow/layout_picture.tcl

# A cell list that names a cell which the database does not hold
pictures-bad:
	$(call expect_failure,LAYOUT_DB=$(LAYOUT_DB) LAYOUT_CELLS=tests/cases/layout_cells_unknown.txt \
	    LAYOUT_CAPTION=case LAYOUT_IMAGE=$(CASES_DIR)/layout_unknown.png LAYOUT_WORK=$(CASES_DIR)/layout \
	    $(CHECK_OPENROAD) flow/layout_picture.tcl,pictures-bad,which $(LAYOUT_DB) does not hold)
