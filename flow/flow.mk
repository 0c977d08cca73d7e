# Lebrija-TSI physical flow
# Add a stage with a key rule (previous key, stage files) and a database rule (previous database, key), as for route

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

RTL         = $(SRC_RTL)
CONSTRAINTS = $(wildcard constraints/*.sdc)

# Run one stage script and keep its log
define stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@echo "flow: $(1)"
	@set -o pipefail; /usr/bin/time -f "flow: $(1) took %e s, %M kB" $(OPENROAD) flow/$(1).tcl 2>&1 | tee $(FLOW_DIR)/logs/$(1).log
endef

# Stage keys. A stage's database depends on a key that lists the content
# hashes of the stage's files and of the previous key, with the settings
# below. The key is rewritten only when that list changes, so a new checkout
# rebuilds nothing by file date. The recipe starts with + so that make -n and
# make -q check the keys too, because otherwise they take every key as new.
KEY_DIR          = $(FLOW_DIR)/keys
OPENROAD_VERSION = $(strip $(shell openroad -version))
YOSYS_VERSION    = $(word 2,$(shell yosys -V))
KLAYOUT_VERSION  = $(word 2,$(shell klayout -v))
KEY_VARIABLES    = NUM_CORES FLOW_HOME PDK_ROOT OPENROAD_VERSION YOSYS_VERSION

.PHONY: FORCE
$(KEY_DIR)/%.key: FORCE
	+@flow/stage_key.sh $@ $(filter-out FORCE,$^) -- $(foreach name,$(KEY_VARIABLES),'$(name)=$($(name))')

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
$(KEY_DIR)/1_synth.odb.key: $(RTL) flow/config.mk
$(FLOW_DIR)/1_synth.odb: $(KEY_DIR)/1_synth.odb.key
	@mkdir -p $(FLOW_DIR)/reports
	$(ORFS) clean_synth
	$(ORFS) VERILOG_FILES="$(abspath $(RTL))" synth
	cp $(ORFS_RESULTS)/1_synth.odb $(FLOW_DIR)/1_synth.odb
	cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_DIR)/1_synth.v
	cp $(ORFS_DIR)/reports/ihp-sg13g2/tsi/base/synth_stat.txt $(FLOW_DIR)/reports/

$(FLOW_DIR)/1_synth.v $(FLOW_DIR)/reports/synth_stat.txt: $(FLOW_DIR)/1_synth.odb

# Floorplan, scan flops and power grid
$(KEY_DIR)/2_1_floorplan.odb.key: $(KEY_DIR)/1_synth.odb.key flow/floorplan.tcl flow/open.tcl
$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/1_synth.odb $(KEY_DIR)/2_1_floorplan.odb.key
	$(call stage,floorplan)

$(KEY_DIR)/2_2_scan_replace.odb.key: $(KEY_DIR)/2_1_floorplan.odb.key flow/scan_replace.tcl flow/open.tcl
$(FLOW_DIR)/2_2_scan_replace.odb: $(FLOW_DIR)/2_1_floorplan.odb $(KEY_DIR)/2_2_scan_replace.odb.key
	$(call stage,scan_replace)

$(KEY_DIR)/2_3_pdn.odb.key: $(KEY_DIR)/2_2_scan_replace.odb.key flow/pdn.tcl flow/open.tcl
$(FLOW_DIR)/2_3_pdn.odb: $(FLOW_DIR)/2_2_scan_replace.odb $(KEY_DIR)/2_3_pdn.odb.key
	$(call stage,pdn)

# Placement and scan chains
$(KEY_DIR)/3_1_global_place.odb.key: $(KEY_DIR)/2_3_pdn.odb.key flow/global_place.tcl flow/spares.tcl flow/landmarks.tcl flow/open.tcl
$(FLOW_DIR)/3_1_global_place.odb: $(FLOW_DIR)/2_3_pdn.odb $(KEY_DIR)/3_1_global_place.odb.key
	$(call stage,global_place)

$(KEY_DIR)/3_2_scan_chains.odb.key: $(KEY_DIR)/3_1_global_place.odb.key flow/scan_chains.tcl flow/open.tcl $(CONSTRAINTS)
$(FLOW_DIR)/3_2_scan_chains.odb: $(FLOW_DIR)/3_1_global_place.odb $(KEY_DIR)/3_2_scan_chains.odb.key
	$(call stage,scan_chains)

$(FLOW_DIR)/reports/scan_chains.txt: $(FLOW_DIR)/3_2_scan_chains.odb

$(KEY_DIR)/3_3_place.odb.key: $(KEY_DIR)/3_2_scan_chains.odb.key flow/place.tcl flow/open.tcl $(CONSTRAINTS)
$(FLOW_DIR)/3_3_place.odb: $(FLOW_DIR)/3_2_scan_chains.odb $(KEY_DIR)/3_3_place.odb.key
	$(call stage,place)

# Clock tree, hold repair
$(KEY_DIR)/4_cts.odb.key: $(KEY_DIR)/3_3_place.odb.key flow/cts.tcl flow/report.tcl flow/open.tcl $(CONSTRAINTS)
$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/3_3_place.odb $(KEY_DIR)/4_cts.odb.key
	$(call stage,cts)

# Clock balance on the global routes
$(KEY_DIR)/4_1_balance.odb.key: $(KEY_DIR)/4_cts.odb.key flow/balance.tcl flow/report.tcl flow/open.tcl $(CONSTRAINTS)
$(FLOW_DIR)/4_1_balance.odb: $(FLOW_DIR)/4_cts.odb $(KEY_DIR)/4_1_balance.odb.key
	$(call stage,balance)

# Global and detailed routing
$(KEY_DIR)/5_route.odb.key: $(KEY_DIR)/4_1_balance.odb.key flow/route.tcl flow/report.tcl flow/open.tcl $(CONSTRAINTS)
$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/4_1_balance.odb $(KEY_DIR)/5_route.odb.key
	$(call stage,route)

# Extraction, in a session of its own because it can spoil the wires it reads
EXTRACT_FILES = flow/extract.tcl flow/report.tcl flow/open.tcl $(CONSTRAINTS)
$(KEY_DIR)/5_route.spef.key: $(KEY_DIR)/5_route.odb.key $(EXTRACT_FILES)
$(KEY_DIR)/6_final.spef.key: $(KEY_DIR)/6_final.odb.key $(EXTRACT_FILES)
$(FLOW_DIR)/%.spef: $(FLOW_DIR)/%.odb $(KEY_DIR)/%.spef.key
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@echo "flow: extract $*"
	@set -o pipefail; EXTRACT_STAGE=$* /usr/bin/time -f "flow: extract $* took %e s, %M kB" \
	  $(OPENROAD) flow/extract.tcl 2>&1 | tee $(FLOW_DIR)/logs/extract_$*.log

# Timing ECO on the routed database, timed with its extracted parasitics
$(KEY_DIR)/5_3_eco.odb.key: $(KEY_DIR)/5_route.spef.key flow/eco.tcl flow/report.tcl flow/open.tcl $(CONSTRAINTS)
$(FLOW_DIR)/5_3_eco.odb: $(FLOW_DIR)/5_route.odb $(FLOW_DIR)/5_route.spef $(KEY_DIR)/5_3_eco.odb.key
	$(call stage,eco)

# Fill and write the final views
$(KEY_DIR)/6_final.odb.key: $(KEY_DIR)/5_3_eco.odb.key flow/final.tcl flow/open.tcl $(CONSTRAINTS)
$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/5_3_eco.odb $(KEY_DIR)/6_final.odb.key
	$(call stage,final)

$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v: $(FLOW_DIR)/6_final.odb

# Draw the routed design
$(KEY_DIR)/final.png.key: $(KEY_DIR)/6_final.odb.key flow/picture.tcl
$(FLOW_DIR)/reports/final.png: $(FLOW_DIR)/6_final.odb $(KEY_DIR)/final.png.key
	$(OPENROAD) flow/picture.tcl

# Stream the GDS with KLayout. The technology file names its LEFs relative
# to the DEF's folder, so a run-time copy is written there.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR     = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_NAMES   = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist

# The SRAMs' bit-cell kit holds cells that are empty in their GDS
GDS_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

# The stream settings live here rather than in a script, so the key lists them.
$(KEY_DIR)/6_final.gds.key: $(KEY_DIR)/6_final.odb.key
$(KEY_DIR)/6_final.gds.key: private KEY_VARIABLES += KLAYOUT_VERSION SRAM_NAMES GDS_ALLOW_EMPTY
$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def $(KEY_DIR)/6_final.gds.key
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
