# Lebrija-TSI reset-domain crossing check on the RTL

RESET_DOMAINS_BAD = build/bad/reset_domains
ring_core_ready  := bridge_state bridge_req settled outcome read_data

.PHONY: reset-domains reset-domains-bad

# Crossings between asynchronous resets in the patched RTL
reset-domains: $(SRC_DIR)/applied
	$(PYTHON_EXE) flow/checks/reset_domains.py --rtl $(SRC_DIR)/rtl --out $(SCRIPTS_DIR)/reset_domains

# Release 1.4's RTL, whose ring flops read the core reset synchronizer's
# output as data. Every one of them must be named.
reset-domains-bad: CASES_DIR = $(RESET_DOMAINS_BAD)
reset-domains-bad: $(wildcard rtl/*.sv tb/*.sv model/*.py eco/eco2/*.patch)
	rm -rf $(RESET_DOMAINS_BAD)/src
	mkdir -p $(RESET_DOMAINS_BAD)/src
	cp -r rtl tb model $(RESET_DOMAINS_BAD)/src/
	set -e; for patch in $(sort $(wildcard eco/eco2/*.patch)); do \
	    patch -p1 --no-backup-if-mismatch -d $(RESET_DOMAINS_BAD)/src < $$patch; \
	done
	$(call expect_failure,$(PYTHON_EXE) flow/checks/reset_domains.py --rtl $(RESET_DOMAINS_BAD)/src/rtl \
	    --out $(RESET_DOMAINS_BAD)/check,reset-domains-bad,FAIL [0-9]* flop pairs cross)
	@for register in $(ring_core_ready); do \
	    grep -q -- "u_core_reset_sync.stages.1. (rst_core_n) -> u_ring.$$register (ring_rst_n)" \
	        $(RESET_DOMAINS_BAD)/reset-domains-bad.log || \
	        { echo "reset-domains-bad: u_ring.$$register is not named"; exit 1; }; \
	done
	@echo "reset-domains-bad: every ring flop that reads core_ready is named"
