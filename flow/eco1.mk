# Lebrija-TSI ECO 1: programmable idle code on release 1.1's routed database

ECO1_DIR     = build/eco1
ECO1_SRC     = $(ECO1_DIR)/src
ECO1_KEYS    = $(ECO1_DIR)/keys
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))
ECO1_CONFIG  = signoff/tsi_eco1.toml

.PHONY: eco1-source eco1-function

eco1-source: $(ECO1_SRC)/applied

# Apply the patches to a copy of release 1.1's RTL and testbench
$(ECO1_KEYS)/source.key: FORCE
	+@flow/stage_key.sh $@ $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(ECO1_PATCHES) --
$(ECO1_SRC)/applied: $(ECO1_KEYS)/source.key
	rm -rf $(ECO1_SRC)
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb $(ECO1_SRC)/
	set -e; for patch in $(ECO1_PATCHES); do \
	    echo "eco1: applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $$patch; \
	done
	touch $@

# Testbench, coverage and mutants on the patched RTL
eco1-function: $(ECO1_SRC)/applied
	signoff run $(ECO1_CONFIG) --only lock,design,bench,coverage,mutants -j 8 --out $(CI_DIR)/eco1_function
