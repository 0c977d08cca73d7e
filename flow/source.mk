# Lebrija-TSI sources: release 1.2's frozen RTL, testbench and model with the
# change orders in eco/ applied in turn

SRC_DIR     = build/src
SRC_KEYS    = $(SRC_DIR)/keys
SRC_PATCHES = $(sort $(wildcard eco/eco2/*.patch)) $(sort $(wildcard eco/eco3/*.patch))
SRC_RTL     = $(patsubst rtl/%,$(SRC_DIR)/rtl/%,$(sort $(wildcard rtl/*.sv)))
SRC_TB      = $(patsubst tb/%,$(SRC_DIR)/tb/%,$(sort $(wildcard tb/*.sv)))

.PHONY: source

source: $(SRC_DIR)/applied

# Apply the patches to a copy
$(SRC_KEYS)/source.key: FORCE
	+@flow/stage_key.sh $@ $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard model/*.py) $(SRC_PATCHES) --
$(SRC_DIR)/applied: $(SRC_KEYS)/source.key
	rm -rf $(SRC_DIR)/rtl $(SRC_DIR)/tb $(SRC_DIR)/model
	mkdir -p $(SRC_DIR)
	cp -r rtl tb model $(SRC_DIR)/
	set -e; for patch in $(SRC_PATCHES); do \
	    echo "source: applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch -d $(SRC_DIR) < $$patch; \
	done
	touch $@

$(SRC_RTL) $(SRC_TB): $(SRC_DIR)/applied ;
