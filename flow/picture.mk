# Lebrija-TSI clock tree picture

PICTURE_DB     ?= $(FINAL_DB)
PICTURE_OUT    ?= build/flow/reports/clock_tree.png
PICTURE_SHAPES  = $(basename $(PICTURE_OUT))_shapes.txt
PICTURE_TITLE   = clk_core clock tree, $(or $(PICTURE_RUN),$(PICTURE_DB))
PYTHON_EXE     ?= python3
CHECK_OPENROAD ?= openroad -exit -no_init -threads 4
CASES_DIR      ?= build/scripts/cases

.PHONY: clock-picture clock-picture-bad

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
