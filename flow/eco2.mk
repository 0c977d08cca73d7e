# Lebrija-TSI ECO 2: idle code in the gaps, on release 1.3's routed database

ECO2_DIR     = build/eco2
ECO2_SRC     = $(ECO2_DIR)/src
ECO2_KEYS    = $(ECO2_DIR)/keys
ECO2_PATCHES = $(sort $(wildcard eco/eco2/*.patch))
ECO2_CONFIG  = signoff/tsi_eco2.toml
ECO2_FLOW    = $(ECO2_DIR)/flow
ECO2_ORFS    = $(ECO2_DIR)/orfs
ECO2_RTL     = $(sort $(wildcard rtl/*.sv))

# The source rule below serves the layout side too
ECO2_SOURCE_RULE = 1

.PHONY: eco2-source eco2-function eco2-synth

eco2-source: $(ECO2_SRC)/applied

# Apply the patches to a copy of release 1.3's RTL, testbench and model
$(ECO2_KEYS)/source.key: FORCE
	+@flow/stage_key.sh $@ $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard model/*.py) $(ECO2_PATCHES) --
$(ECO2_SRC)/applied: $(ECO2_KEYS)/source.key
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb model $(ECO2_SRC)/
	set -e; for patch in $(ECO2_PATCHES); do \
	    echo "eco2: applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch; \
	done
	touch $@

# Testbench, coverage and mutants on the patched RTL
eco2-function: $(ECO2_SRC)/applied
	signoff run $(ECO2_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(CI_DIR)/eco2_function

eco2-synth: $(ECO2_FLOW)/1_synth.v

# Synthesis of the patched RTL with release 1.3's settings
$(ECO2_KEYS)/1_synth.key: $(ECO2_KEYS)/source.key flow/config.mk
	+@flow/stage_key.sh $@ $^ -- $(foreach name,$(KEY_VARIABLES),'$(name)=$($(name))')
$(ECO2_FLOW)/1_synth.v: $(ECO2_SRC)/applied $(ECO2_KEYS)/1_synth.key
	@mkdir -p $(ECO2_FLOW)/reports
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(ECO2_ORFS) NUM_CORES=$(NUM_CORES) \
	  VERILOG_FILES="$(addprefix $(CURDIR)/$(ECO2_SRC)/,$(ECO2_RTL))" clean_synth synth
	cp $(ECO2_ORFS)/results/ihp-sg13g2/tsi/base/1_2_yosys.v $@
	cp $(ECO2_ORFS)/reports/ihp-sg13g2/tsi/base/synth_stat.txt $(ECO2_FLOW)/reports/

# The patched RTL's synthesis, which sign-off's equivalence reads, ahead of make signoff's ECO level
ECO2_SIGNOFF_INPUTS += $(ECO2_FLOW)/1_synth.v
