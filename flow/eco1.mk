# Lebrija-TSI ECO 1: programmable idle code on release 1.1's routed database

ECO1_DIR     = build/eco1
ECO1_SRC     = $(ECO1_DIR)/src
ECO1_KEYS    = $(ECO1_DIR)/keys
ECO1_PATCHES = $(sort $(wildcard eco/eco1/*.patch))
ECO1_CONFIG  = signoff/tsi_eco1.toml
ECO1_FLOW    = $(ECO1_DIR)/flow
ECO1_CONES   = $(ECO1_DIR)/cones
ECO1_ORFS    = $(ECO1_DIR)/orfs
ECO1_RTL     = $(sort $(wildcard rtl/*.sv))
LIBERTY_TYP  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_TYP     = $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lib/$(name)_typ_1p20V_25C.lib)

.PHONY: eco1-source eco1-function eco1-synth eco1 eco1-final eco1-start eco1-signoff-command eco1-signoff-scripts \
        eco1-handoff eco1-handoff-update eco1-frozen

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

# Run one ECO stage script and keep its log
define eco1_stage
	@mkdir -p $(ECO1_FLOW)/logs $(ECO1_FLOW)/reports
	@echo "eco1: $(1)"
	@set -o pipefail; /usr/bin/time -f "eco1: $(1) took %e s, %M kB" $(OPENROAD) flow/eco1_$(1).tcl 2>&1 \
	  | tee $(ECO1_FLOW)/logs/$(1).log
endef

eco1-synth: $(ECO1_FLOW)/1_synth.v
eco1: $(ECO1_FLOW)/6_3_route.odb
eco1-final: $(ECO1_FLOW)/6_final.gds

# Synthesis of the patched RTL with release 1.1's settings
$(ECO1_KEYS)/1_synth.key: $(ECO1_KEYS)/source.key flow/config.mk
	+@flow/stage_key.sh $@ $^ -- $(foreach name,$(KEY_VARIABLES),'$(name)=$($(name))')
$(ECO1_FLOW)/1_synth.v: $(ECO1_SRC)/applied $(ECO1_KEYS)/1_synth.key
	@mkdir -p $(ECO1_FLOW)/reports
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(CURDIR)/$(ECO1_ORFS) NUM_CORES=$(NUM_CORES) \
	  VERILOG_FILES="$(addprefix $(CURDIR)/$(ECO1_SRC)/,$(ECO1_RTL))" clean_synth synth
	cp $(ECO1_ORFS)/results/ihp-sg13g2/tsi/base/1_2_yosys.v $@
	cp $(ECO1_ORFS)/reports/ihp-sg13g2/tsi/base/synth_stat.txt $(ECO1_FLOW)/reports/

# The database edits: prove which endpoints changed, then copy their cones
$(ECO1_KEYS)/edits.key: $(ECO1_KEYS)/1_synth.key $(KEY_DIR)/1_synth.odb.key $(KEY_DIR)/6_final.odb.key \
    flow/eco_cones.py
	+@flow/stage_key.sh $@ $^ -- $(foreach name,$(KEY_VARIABLES),'$(name)=$($(name))')
$(ECO1_FLOW)/edits.txt: $(ECO1_FLOW)/1_synth.v $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/6_final.v $(ECO1_KEYS)/edits.key
	@mkdir -p $(ECO1_CONES)
	set -e; for netlist in old:$(FLOW_DIR)/1_synth.v new:$(ECO1_FLOW)/1_synth.v final:$(FLOW_DIR)/6_final.v; do \
	    echo "eco1: reading $${netlist#*:}"; \
	    yosys -q -p "read_liberty -lib $(LIBERTY_TYP); $(foreach lib,$(SRAM_TYP),read_liberty -lib $(lib);) \
	      read_verilog $${netlist#*:}; write_json $(ECO1_CONES)/$${netlist%%:*}.json"; \
	done
	python3 flow/eco_cones.py $(ECO1_CONES)/old.json $(ECO1_CONES)/new.json $(ECO1_CONES)/final.json \
	  --liberty $(LIBERTY_TYP) --out $(ECO1_CONES) | tee $(ECO1_CONES)/cones.log
	cp $(ECO1_CONES)/edits.txt $@

# Edits, repair and routing on release 1.1's final database
$(ECO1_KEYS)/6_1_edit.odb.key: $(ECO1_KEYS)/edits.key flow/eco1_edit.tcl flow/eco1_common.tcl flow/open.tcl
	+@flow/stage_key.sh $@ $^ -- $(foreach name,$(KEY_VARIABLES),'$(name)=$($(name))')
$(ECO1_FLOW)/6_1_edit.odb: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/reports/scan_chains.txt $(ECO1_FLOW)/edits.txt \
    $(ECO1_KEYS)/6_1_edit.odb.key
	$(call eco1_stage,edit)

$(ECO1_FLOW)/reports/scan_chains.txt $(ECO1_FLOW)/reports/eco_nets.txt: $(ECO1_FLOW)/6_1_edit.odb

$(ECO1_KEYS)/6_2_repair.odb.key: $(ECO1_KEYS)/6_1_edit.odb.key flow/eco1_repair.tcl flow/eco1_common.tcl flow/report.tcl \
    flow/open.tcl \
    $(CONSTRAINTS)
	+@flow/stage_key.sh $@ $^ -- $(foreach name,$(KEY_VARIABLES),'$(name)=$($(name))')
$(ECO1_FLOW)/6_2_repair.odb: $(ECO1_FLOW)/6_1_edit.odb $(ECO1_KEYS)/6_2_repair.odb.key
	$(call eco1_stage,repair)

# Route the changed nets in a scratch database with the others held, then
# splice their wiring into the design's DEF. Each round that ends with a
# marker on a held net routes that net too in the next round.
$(ECO1_KEYS)/6_3_route.odb.key: $(ECO1_KEYS)/6_2_repair.odb.key flow/eco1_route.tcl flow/eco1_common.tcl \
    flow/eco1_splice.py flow/open.tcl
	+@flow/stage_key.sh $@ $^ -- $(foreach name,$(KEY_VARIABLES),'$(name)=$($(name))')
$(ECO1_FLOW)/6_3_route.odb: $(ECO1_FLOW)/6_2_repair.odb $(FLOW_DIR)/6_final.def $(ECO1_KEYS)/6_3_route.odb.key
	@mkdir -p $(ECO1_FLOW)/logs
	rm -f $(ECO1_FLOW)/route_conflicts.txt $(ECO1_FLOW)/route_done
	set -o pipefail; for round in 1 2 3 4 5; do \
	    echo "eco1: route, round $$round"; \
	    ECO1_ROUTE_STEP=input $(OPENROAD) flow/eco1_route.tcl 2>&1 | tee $(ECO1_FLOW)/logs/route_input_$$round.log || exit 1; \
	    python3 flow/eco1_splice.py --restore $(ECO1_FLOW)/6_2_repair.def $(FLOW_DIR)/6_final.def \
	      $(ECO1_FLOW)/restore_nets.txt || exit 1; \
	    ECO1_ROUTE_STEP=scratch ECO1_ROUTE_ITERATIONS=8 ECO1_ROUTE_CONFLICTS=$(ECO1_FLOW)/route_conflicts.txt \
	      /usr/bin/time -f "eco1: route round $$round took %e s, %M kB" \
	      $(OPENROAD) flow/eco1_route.tcl 2>&1 | tee $(ECO1_FLOW)/logs/route_scratch_$$round.log || exit 1; \
	    test -f $(ECO1_FLOW)/route_done && break; \
	done; \
	test -f $(ECO1_FLOW)/route_done || { echo "eco1: FAIL the held nets still close pins after 5 rounds"; exit 1; }
	python3 flow/eco1_splice.py $(ECO1_FLOW)/6_2_repair.def $(ECO1_FLOW)/6_3_scratch.def $(ECO1_FLOW)/route_nets.txt \
	  $(ECO1_FLOW)/6_3_route.def
	set -o pipefail; ECO1_ROUTE_STEP=routed $(OPENROAD) flow/eco1_route.tcl 2>&1 | tee $(ECO1_FLOW)/logs/route_routed.log

# Fill and the final views
$(ECO1_KEYS)/6_final.odb.key: $(ECO1_KEYS)/6_3_route.odb.key flow/eco1_final.tcl flow/open.tcl
	+@flow/stage_key.sh $@ $^ -- $(foreach name,$(KEY_VARIABLES),'$(name)=$($(name))')
$(ECO1_FLOW)/6_final.odb: $(ECO1_FLOW)/6_3_route.odb $(ECO1_KEYS)/6_final.odb.key
	$(call eco1_stage,final)

$(ECO1_FLOW)/6_final.def $(ECO1_FLOW)/6_final.v: $(ECO1_FLOW)/6_final.odb

$(ECO1_KEYS)/6_final.spef.key: $(ECO1_KEYS)/6_final.odb.key flow/eco1_extract.tcl flow/report.tcl flow/open.tcl \
    $(CONSTRAINTS)
	+@flow/stage_key.sh $@ $^ -- $(foreach name,$(KEY_VARIABLES),'$(name)=$($(name))')
$(ECO1_FLOW)/6_final.spef: $(ECO1_FLOW)/6_final.odb $(ECO1_KEYS)/6_final.spef.key
	@echo "eco1: extract"
	@set -o pipefail; EXTRACT_STAGE=6_final /usr/bin/time -f "eco1: extract took %e s, %M kB" \
	  $(OPENROAD) flow/eco1_extract.tcl 2>&1 | tee $(ECO1_FLOW)/logs/extract.log

# Stream the GDS as the release's final stage does
$(ECO1_KEYS)/6_final.gds.key: $(ECO1_KEYS)/6_final.odb.key
	+@flow/stage_key.sh $@ $^ -- $(foreach name,$(KEY_VARIABLES) KLAYOUT_VERSION SRAM_NAMES GDS_ALLOW_EMPTY,'$(name)=$($(name))')
$(ECO1_FLOW)/6_final.gds: $(ECO1_FLOW)/6_final.def $(ECO1_KEYS)/6_final.gds.key
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(ECO1_FLOW)/klayout.lyt --reference-dir $(ECO1_FLOW) --map-files $(PLATFORM_DIR)/sg13g2.map \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
	set -o pipefail; GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' /usr/bin/time -f "eco1: gds took %e s, %M kB" \
	  klayout -zz -rd design_name=tsi -rd in_def=$(ECO1_FLOW)/6_final.def -rd seal_file="" \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)" \
	  -rd out_file=$(ECO1_FLOW)/6_final_stream.gds -rd tech_file=$(ECO1_FLOW)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO1_FLOW)/logs/gds.log
	mv $(ECO1_FLOW)/6_final_stream.gds $@

# The patched netlist in the fixed outline, for its starting utilization
$(ECO1_KEYS)/2_1_start.odb.key: $(ECO1_KEYS)/1_synth.key flow/eco1_start.tcl flow/open.tcl
	+@flow/stage_key.sh $@ $^ -- $(foreach name,$(KEY_VARIABLES),'$(name)=$($(name))')
$(ECO1_FLOW)/2_1_start.odb: $(ECO1_FLOW)/1_synth.v $(ECO1_KEYS)/2_1_start.odb.key
	$(call eco1_stage,start)

eco1-start: $(ECO1_FLOW)/2_1_start.odb

# The [frozen] table and goals of the sign-off configuration, from the edit records
eco1-frozen: $(ECO1_FLOW)/6_1_edit.odb
	python3 flow/eco1_frozen.py --cells $(ECO1_FLOW)/reports/eco_cells.txt --nets $(ECO1_FLOW)/reports/eco_nets.txt \
	  --config $(ECO1_CONFIG)

# The sign-off command on the ECO level (SIGNOFF_ARGS=--record records it)
eco1-signoff-command:
	signoff run $(ECO1_CONFIG) -j 8 $(SIGNOFF_ARGS) --out build/signoff/tsi_eco1

# The project's checks on the ECO database and the patched RTL, with the
# change record against release 1.1's database
ECO1_SCRIPT_SETTINGS = FINAL_DB=$(ECO1_FLOW)/6_final.odb FINAL_GDS=$(ECO1_FLOW)/6_final.gds \
                       FINAL_NETLIST=$(ECO1_FLOW)/6_final.v SCAN_REPORT=$(ECO1_FLOW)/reports/scan_chains.txt \
                       START_DB=$(ECO1_FLOW)/2_1_start.odb SCRIPTS_DIR=$(ECO1_DIR)/scripts
eco1-signoff-scripts: $(ECO1_FLOW)/6_final.gds $(ECO1_FLOW)/6_final.v $(ECO1_FLOW)/2_1_start.odb
	@passed=0; failed=0; \
	for check in signoff-scripts eco1-changes; do \
	    if CHECK_PARASITICS=$(ECO1_DIR)/scripts/parasitics XCHECK_RTL=$(ECO1_SRC)/rtl GATING_RTL=$(ECO1_SRC)/rtl \
	        GATING_TB=$(ECO1_SRC)/tb $(MAKE) --no-print-directory $$check $(ECO1_SCRIPT_SETTINGS); then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "eco1-signoff-scripts: $$check FAILED"; \
	    fi; \
	done; \
	echo "eco1-signoff-scripts: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Hand-off views of the ECO database, and their committed copies
ECO1_HANDOFF_SETTINGS = HANDOFF_DB=$(ECO1_FLOW)/6_final.odb HANDOFF_GDS=$(ECO1_FLOW)/6_final.gds \
                        HANDOFF_DIR=$(ECO1_DIR)/handoff
eco1-handoff: $(ECO1_FLOW)/6_final.gds $(ECO1_FLOW)/6_final.spef
	$(MAKE) --no-print-directory handoff $(ECO1_HANDOFF_SETTINGS)

eco1-handoff-update: eco1-handoff
	@mkdir -p handoff/eco1
	cp $(HANDOFF_COMMITTED:%=$(ECO1_DIR)/handoff/%) handoff/eco1/
