# Lebrija-TSI clock tree picture

PICTURE_DB     ?= build/flow/6_final.odb
PICTURE_OUT    ?= build/flow/reports/clock_tree.png
PICTURE_SHAPES  = $(basename $(PICTURE_OUT))_shapes.txt
PICTURE_TITLE   = clk_core clock tree, $(or $(PICTURE_RUN),$(PICTURE_DB))
PYTHON_EXE     ?= python3
CHECK_OPENROAD ?= openroad -exit -no_init -threads 4

.PHONY: clock-picture

# Trunk, branches, gates and leaf nets of the routed database. The database
# is not a prerequisite, so that a missing one stops the script and never
# starts a flow run. PICTURE_RUN names the run and commit in the title line.
clock-picture:
	PICTURE_DB=$(PICTURE_DB) PICTURE_SHAPES=$(PICTURE_SHAPES) $(CHECK_OPENROAD) flow/clock_picture.tcl
	$(PYTHON_EXE) flow/clock_picture.py $(PICTURE_SHAPES) $(PICTURE_OUT) '$(PICTURE_TITLE)'

