# Lebrija-TSI physical flow

SHELL = /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES = 8

FLOW_DIR     = build/flow
ORFS_DIR     = $(FLOW_DIR)/orfs
ORFS_RESULTS = $(ORFS_DIR)/results/ihp-sg13g2/tsi/base
ORFS         = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
               WORK_HOME=$(CURDIR)/$(ORFS_DIR) NUM_CORES=$(NUM_CORES)
export QT_QPA_PLATFORM = offscreen
OPENROAD     = openroad -exit -no_init -threads $(NUM_CORES)

CONSTRAINTS = $(wildcard constraints/*.sdc)

# Run one stage script and keep its log
define stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@echo "flow: $(1)"
	@set -o pipefail; /usr/bin/time -f "flow: $(1) took %e s, %M kB" $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(FLOW_DIR)/logs/$(1).log
endef

.PHONY: synth floorplan place cts route final ci-place check-place early

synth: $(FLOW_DIR)/1_synth.odb
floorplan: $(FLOW_DIR)/2_3_pdn.odb
place: $(FLOW_DIR)/3_3_place.odb
cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/6_final.spef $(FLOW_DIR)/reports/final.png
final: $(FLOW_DIR)/6_final.gds
ci-place: $(FLOW_DIR)/3_2_scan_chains.odb
	CHECK_DB=$< CHECK_GLOBAL=1 $(OPENROAD) flow/checks/check_floorplan.tcl

check-place: $(FLOW_DIR)/3_3_place.odb
	CHECK_DB=$< $(OPENROAD) flow/checks/check_floorplan.tcl

early: $(FLOW_DIR)/3_3_place.odb
	signoff run signoff/tsi.toml --early $< --out $(FLOW_DIR)/early

# Synthesis
$(FLOW_DIR)/1_synth.odb: $(or $(VERILOG_FILES),$(wildcard rtl/*.sv)) flow/config.mk
	@mkdir -p $(FLOW_DIR)/reports
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(ORFS_RESULTS)/1_synth.odb $(FLOW_DIR)/1_synth.odb
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v
	cp $(ORFS_DIR)/reports/ihp-sg13g2/tsi/base/synth_stat.txt $(FLOW_DIR)/reports/

# Floorplan, scan flops and power grid
$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/1_synth.odb flow/floorplan.tcl flow/open.tcl
	$(call stage,floorplan)

$(FLOW_DIR)/2_2_scan_replace.odb: $(FLOW_DIR)/2_1_floorplan.odb flow/scan_replace.tcl flow/open.tcl
	$(call stage,scan_replace)

$(FLOW_DIR)/2_3_pdn.odb: $(FLOW_DIR)/2_2_scan_replace.odb flow/pdn.tcl flow/open.tcl
	$(call stage,pdn)

# Placement and scan chains
$(FLOW_DIR)/3_1_global_place.odb: $(FLOW_DIR)/2_3_pdn.odb flow/global_place.tcl flow/open.tcl
	$(call stage,global_place)

$(FLOW_DIR)/3_2_scan_chains.odb: $(FLOW_DIR)/3_1_global_place.odb flow/scan_chains.tcl flow/open.tcl $(CONSTRAINTS)
	$(call stage,scan_chains)

$(FLOW_DIR)/3_3_place.odb: $(FLOW_DIR)/3_2_scan_chains.odb flow/place.tcl flow/open.tcl $(CONSTRAINTS)
	$(call stage,place)

# Clock tree, hold repair
$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/3_3_place.odb flow/cts.tcl flow/report.tcl flow/open.tcl $(CONSTRAINTS)
	$(call stage,cts)

# Planned clock nets routed ahead of the signal nets
$(FLOW_DIR)/4_1_clock_route.odb: $(FLOW_DIR)/4_cts.odb flow/clock_route.tcl flow/report.tcl flow/open.tcl $(CONSTRAINTS)
	$(call stage,clock_route)

# Clock balance on the global routes
$(FLOW_DIR)/4_2_balance.odb: $(FLOW_DIR)/4_1_clock_route.odb $(FLOW_DIR)/4_1_clock_route.spef flow/balance.tcl flow/report.tcl flow/open.tcl $(CONSTRAINTS)
	$(call stage,balance)

# Global and detailed routing
$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/4_2_balance.odb $(FLOW_DIR)/4_1_clock_route.spef flow/route.tcl flow/report.tcl flow/open.tcl $(CONSTRAINTS)
	$(call stage,route)

# Extraction, in a session of its own because it can spoil the wires it reads
$(FLOW_DIR)/%.spef: $(FLOW_DIR)/%.odb flow/extract.tcl flow/report.tcl flow/open.tcl $(CONSTRAINTS)
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@echo "flow: extract $*"
	@set -o pipefail; EXTRACT_STAGE=$* /usr/bin/time -f "flow: extract $* took %e s, %M kB" \
	  $(OPENROAD) flow/extract.tcl 2>&1 | tee $(FLOW_DIR)/logs/extract_$*.log

# Timing ECO on the routed database, timed with its extracted parasitics
$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_route.odb $(FLOW_DIR)/5_route.spef flow/eco.tcl flow/report.tcl flow/open.tcl $(CONSTRAINTS)
	$(call stage,eco)

# Fill and write the final views
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/5_3_eco.odb flow/final.tcl flow/open.tcl $(CONSTRAINTS)
	$(call stage,final)

$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v: $(FLOW_DIR)/6_final.odb

# Draw the routed design
$(FLOW_DIR)/reports/final.png: $(FLOW_DIR)/6_final.odb flow/picture.tcl
	$(OPENROAD) flow/picture.tcl

# Stream the GDS with KLayout. The technology file names its LEFs relative
# to the DEF's folder, so a run-time copy is written there.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES   = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# The SRAMs' bit-cell kit holds cells that are empty in their GDS
GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(FLOW_DIR)/klayout.lyt --reference-dir $(FLOW_DIR) --map-files $(PLATFORM_DIR)/sg13g2.map \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
	set -o pipefail; GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' /usr/bin/time -f "flow: gds took %e s, %M kB" \
	  klayout -zz -rd design_name=tsi -rd in_def=$(FLOW_DIR)/6_final.def -rd seal_file="" \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)" \
	  -rd out_file=$(FLOW_DIR)/6_final_stream.gds -rd tech_file=$(FLOW_DIR)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(FLOW_DIR)/logs/gds.log
	mv $(FLOW_DIR)/6_final_stream.gds $@
