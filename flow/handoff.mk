# Lebrija-TSI hand-off views

HANDOFF_DB      ?= $(FINAL_DB)
HANDOFF_GDS     ?= $(FINAL_GDS)
HANDOFF_RUN     ?= commit $(shell git rev-parse --short HEAD)
HANDOFF_DIR      = build/handoff
HANDOFF_COMPARE  = $(HANDOFF_DIR)/compare
HANDOFF_CORNERS  = slow typical fast
HANDOFF_MODES    = func shift
HANDOFF_CASES    = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(corner)_$(mode)))
HANDOFF_OPENROAD = openroad -exit -no_init -threads 4
HANDOFF_STA      = sta -exit -no_init -threads 4

# The extraction rule writes the slow and fast copies beside the nominal SPEF
HANDOFF_SPEF     = $(HANDOFF_DB:.odb=.spef)
HANDOFF_SESSION  = flow/handoff/session.tcl

# Views that are committed under handoff/ and compared by sign-off
HANDOFF_COMMITTED = tsi.lef $(HANDOFF_CASES:%=tsi_%.lib) $(HANDOFF_MODES:%=tsi_%.sdc)
HANDOFF_BUILT     = $(HANDOFF_COMMITTED:%=$(HANDOFF_DIR)/%) $(HANDOFF_DIR)/tsi.gds \
                    $(HANDOFF_DIR)/tsi.v $(HANDOFF_DIR)/tsi_power.v \
                    $(HANDOFF_CORNERS:%=$(HANDOFF_DIR)/tsi_%.spef)

.PHONY: handoff handoff-update handoff-check handoff-compare handoff-check-bad handoff-compare-bad

handoff: $(HANDOFF_BUILT)

# Copy the committed views from the last build
handoff-update: $(HANDOFF_BUILT)
	@mkdir -p handoff
	cp $(HANDOFF_COMMITTED:%=$(HANDOFF_DIR)/%) handoff/

# GDS, as sign-off checks it
$(HANDOFF_DIR)/tsi.gds: $(HANDOFF_GDS)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

# SPEF of each corner
$(HANDOFF_DIR)/tsi_typical.spef: $(HANDOFF_SPEF)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

$(HANDOFF_DIR)/tsi_slow.spef $(HANDOFF_DIR)/tsi_fast.spef: $(HANDOFF_DIR)/tsi_%.spef: $(HANDOFF_SPEF)
	@mkdir -p $(HANDOFF_DIR)
	cp $(HANDOFF_DB:.odb=_$*.spef) $@

# Abstract LEF and netlists
$(HANDOFF_DIR)/tsi.lef $(HANDOFF_DIR)/tsi.v $(HANDOFF_DIR)/tsi_power.v &: $(HANDOFF_DB) \
    flow/handoff/abstract.tcl flow/handoff/geometry.tcl
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) $(HANDOFF_OPENROAD) flow/handoff/abstract.tcl

# Timing model of one corner and mode, each in a session of its own
$(HANDOFF_DIR)/tsi_%.lib: $(HANDOFF_DB) $(HANDOFF_SPEF) flow/handoff/model.tcl $(HANDOFF_SESSION) $(CONSTRAINTS)
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_CORNER=$(word 1,$(subst _, ,$*)) \
	  HANDOFF_MODE=$(word 2,$(subst _, ,$*)) $(HANDOFF_OPENROAD) flow/handoff/model.tcl

# Constraints of one mode, from the model sessions' clock arrivals
$(HANDOFF_DIR)/tsi_%.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/tsi_$(corner)_%.lib) \
    flow/handoff/constraints.tcl
	tclsh flow/handoff/constraints.tcl $* $(HANDOFF_DIR)

# Read every view back with the tool that uses it
handoff-check: $(HANDOFF_BUILT)
	@set -e; for part in netlist power abstract chip; do \
	    HANDOFF_VIEWS=$(HANDOFF_DIR) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_PART=$$part \
	      $(HANDOFF_OPENROAD) flow/handoff/check_views.tcl; \
	done
	@set -e; for model in $(HANDOFF_CASES:%=$(HANDOFF_DIR)/tsi_%.lib); do \
	    HANDOFF_MODEL=$$model HANDOFF_VIEWS=$(HANDOFF_DIR) $(HANDOFF_STA) flow/handoff/read_liberty.tcl; \
	    echo "handoff-check: $$model in Yosys"; \
	    yosys -q -p "read_liberty -lib $$model; read_verilog $(HANDOFF_DIR)/check/tsi_chip.v; hierarchy -check -top tsi_chip"; \
	done
	@echo "handoff-check: every view reads back"

# Time the model and the block at each corner and mode, and table them
$(HANDOFF_COMPARE)/%.block: $(HANDOFF_DB) $(HANDOFF_SPEF) flow/handoff/compare_block.tcl flow/handoff/figures.tcl \
    $(HANDOFF_SESSION) $(CONSTRAINTS)
	HANDOFF_DB=$(HANDOFF_DB) HANDOFF_COMPARE_DIR=$(HANDOFF_COMPARE) HANDOFF_CORNER=$(word 1,$(subst _, ,$*)) \
	  HANDOFF_MODE=$(word 2,$(subst _, ,$*)) $(HANDOFF_OPENROAD) flow/handoff/compare_block.tcl

$(HANDOFF_COMPARE)/%.model: $(HANDOFF_DIR)/tsi_%.lib $(HANDOFF_DIR)/tsi.v $(HANDOFF_MODES:%=$(HANDOFF_DIR)/tsi_%.sdc) \
    flow/handoff/compare_model.tcl flow/handoff/figures.tcl flow/handoff/wrapper.tcl
	HANDOFF_VIEWS=$(HANDOFF_DIR) HANDOFF_COMPARE_DIR=$(HANDOFF_COMPARE) HANDOFF_CORNER=$(word 1,$(subst _, ,$*)) \
	  HANDOFF_MODE=$(word 2,$(subst _, ,$*)) $(HANDOFF_STA) flow/handoff/compare_model.tcl

handoff-compare: $(HANDOFF_CASES:%=$(HANDOFF_COMPARE)/%.block) $(HANDOFF_CASES:%=$(HANDOFF_COMPARE)/%.model) \
    flow/handoff/timing_table.tcl
	tclsh flow/handoff/timing_table.tcl $(HANDOFF_COMPARE) doc/handoff_timing.rst "$(HANDOFF_RUN)" $(HANDOFF_CASES)

# Bad views. Each passes only where its check fails with the expected message.
handoff-check-bad: $(HANDOFF_DIR)/tsi.lef $(HANDOFF_DB)
	@mkdir -p $(CASES_DIR)/handoff
	sed -f tests/cases/handoff_covered_pins.sed $(HANDOFF_DIR)/tsi.lef > $(CASES_DIR)/handoff/tsi.lef
	! cmp -s $(HANDOFF_DIR)/tsi.lef $(CASES_DIR)/handoff/tsi.lef
	$(call expect_failure,HANDOFF_VIEWS=$(CASES_DIR)/handoff HANDOFF_DB=$(HANDOFF_DB) HANDOFF_PART=abstract \
	    $(HANDOFF_OPENROAD) flow/handoff/check_views.tcl,handoff-check-bad,FAIL no obstruction covers a pin)

handoff-compare-bad: $(HANDOFF_COMPARE)/slow_func.block $(HANDOFF_DIR)/tsi_slow_func.lib $(HANDOFF_DIR)/tsi.v \
    $(HANDOFF_DIR)/tsi_func.sdc
	@mkdir -p $(CASES_DIR)/handoff
	sed -f tests/cases/handoff_setup_moved.sed $(HANDOFF_DIR)/tsi_slow_func.lib > $(CASES_DIR)/handoff/tsi_slow_func.lib
	! cmp -s $(HANDOFF_DIR)/tsi_slow_func.lib $(CASES_DIR)/handoff/tsi_slow_func.lib
	cp $(HANDOFF_COMPARE)/slow_func.block $(CASES_DIR)/handoff/
	HANDOFF_VIEWS=$(HANDOFF_DIR) HANDOFF_MODEL=$(CASES_DIR)/handoff/tsi_slow_func.lib HANDOFF_COMPARE_DIR=$(CASES_DIR)/handoff \
	  HANDOFF_CORNER=slow HANDOFF_MODE=func $(HANDOFF_STA) flow/handoff/compare_model.tcl
	$(call expect_failure,tclsh flow/handoff/timing_table.tcl $(CASES_DIR)/handoff $(CASES_DIR)/handoff/handoff_timing.rst \
	    "a hand-edited model" slow_func,handoff-compare-bad,FAIL slow func ing setup slack)
