# Lebrija-TSI ECO 2 layout

ECO2_DIR      ?= build/eco2
ECO2_SRC      ?= $(ECO2_DIR)/src
ECO2_CONFIG   ?= signoff/tsi_eco2.toml
ECO2_PATCHES  ?= $(sort $(wildcard eco/eco2/*.patch))
ECO2_FLOW      = $(ECO2_DIR)/flow
ECO2_KEYS      = $(ECO2_DIR)/keys
ECO2_REPORTS   = $(ECO2_FLOW)/reports
ECO2_SCRIPTS   = $(ECO2_DIR)/scripts
ECO2_CASES     = $(ECO2_SCRIPTS)/cases
ECO2_EDIT     ?= flow/eco2_edit.tcl
ECO2_OPENROAD  = openroad -exit -no_init -threads 4

.PHONY: eco2-edit eco2-route eco2-final eco2-changes eco2-changes-same eco2-changes-bad eco2-route-bad eco2-signoff-command \
        eco2-signoff-scripts eco2-handoff eco2-handoff-update eco2-picture eco2-picture-bad eco2-frozen

eco2-edit: $(ECO2_FLOW)/6_1_edit.odb
eco2-route: $(ECO2_FLOW)/6_2_route.odb
eco2-final: $(ECO2_FLOW)/6_final.gds $(ECO2_FLOW)/6_final.spef

# Stage keys, as for release 1.3's stages, so that a stage is done again
# when its inputs' content changes
$(ECO2_KEYS)/%.key: FORCE
	+@flow/stage_key.sh $@ $(filter-out FORCE,$^) -- $(foreach name,$(KEY_VARIABLES),'$(name)=$($(name))')

# Run one ECO stage script and keep its log
define eco2_stage
	@mkdir -p $(ECO2_FLOW)/logs $(ECO2_REPORTS)
	@echo "eco2: $(1)"
	@set -o pipefail; /usr/bin/time -f "eco2: $(1) took %e s, %M kB" $(ECO2_OPENROAD) $(2) 2>&1 \
	  | tee $(ECO2_FLOW)/logs/$(1).log
endef

# Apply the patches to a copy of release 1.3's RTL and testbench, for the
# project's scripts on the patched RTL
ifndef ECO2_SOURCE_RULE
$(ECO2_KEYS)/source.key: $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(ECO2_PATCHES)
$(ECO2_SRC)/applied: $(ECO2_KEYS)/source.key
	rm -rf $(ECO2_SRC)
	mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	set -e; for patch in $(ECO2_PATCHES); do \
	    echo "eco2: applying $$patch"; \
	    patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch; \
	done
	touch $@
endif

# Connect the spares on release 1.3's final database
$(ECO2_KEYS)/6_1_edit.odb.key: $(KEY_DIR)/6_final.odb.key $(ECO2_EDIT) flow/eco2_plan.tcl flow/open.tcl
$(ECO2_FLOW)/6_1_edit.odb: $(FLOW_DIR)/6_final.odb $(ECO2_KEYS)/6_1_edit.odb.key
	$(call eco2_stage,edit,$(ECO2_EDIT))

$(ECO2_REPORTS)/eco_nets.txt $(ECO2_REPORTS)/eco_cells.txt: $(ECO2_FLOW)/6_1_edit.odb

# Route the listed nets in a scratch database with every other net held,
# and splice their wiring into the edited design's DEF
$(ECO2_KEYS)/6_2_route.odb.key: $(ECO2_KEYS)/6_1_edit.odb.key flow/eco2_route.tcl flow/eco2_splice.py \
    flow/eco2_common.tcl flow/open.tcl
$(ECO2_FLOW)/6_2_route.odb: $(ECO2_FLOW)/6_1_edit.odb $(FLOW_DIR)/6_final.odb $(ECO2_KEYS)/6_2_route.odb.key
	@mkdir -p $(ECO2_FLOW)/logs
	rm -f $(ECO2_FLOW)/6_2_scratch.def $(ECO2_FLOW)/6_2_route.def
	set -o pipefail; ECO2_ROUTE_STEP=input /usr/bin/time -f "eco2: route input took %e s, %M kB" \
	  $(ECO2_OPENROAD) flow/eco2_route.tcl 2>&1 | tee $(ECO2_FLOW)/logs/route_input.log
	set -o pipefail; ECO2_ROUTE_STEP=scratch /usr/bin/time -f "eco2: route scratch took %e s, %M kB" \
	  $(ECO2_OPENROAD) flow/eco2_route.tcl 2>&1 | tee $(ECO2_FLOW)/logs/route_scratch.log
	set -o pipefail; /usr/bin/time -f "eco2: route splice took %e s, %M kB" python3 flow/eco2_splice.py \
	  $(ECO2_FLOW)/6_1_edit.def $(ECO2_FLOW)/6_2_scratch.def $(ECO2_FLOW)/route_nets.txt $(ECO2_FLOW)/6_2_route.def \
	  2>&1 | tee $(ECO2_FLOW)/logs/route_splice.log
	set -o pipefail; ECO2_ROUTE_STEP=routed /usr/bin/time -f "eco2: route routed took %e s, %M kB" \
	  $(ECO2_OPENROAD) flow/eco2_route.tcl 2>&1 | tee $(ECO2_FLOW)/logs/route_routed.log

$(ECO2_REPORTS)/eco_route_layers.txt: $(ECO2_FLOW)/6_2_route.odb

# Final views, with release 1.3's scan chains traced through the ECO database
$(ECO2_KEYS)/6_final.odb.key: $(ECO2_KEYS)/6_2_route.odb.key flow/eco2_final.tcl flow/eco2_common.tcl flow/open.tcl
$(ECO2_FLOW)/6_final.odb: $(ECO2_FLOW)/6_2_route.odb $(FLOW_DIR)/reports/scan_chains.txt $(ECO2_KEYS)/6_final.odb.key
	$(call eco2_stage,final,flow/eco2_final.tcl)

$(ECO2_FLOW)/6_final.def $(ECO2_FLOW)/6_final.v $(ECO2_REPORTS)/scan_chains.txt: $(ECO2_FLOW)/6_final.odb

# Extraction for the slow, typical and fast corners
$(ECO2_KEYS)/6_final.spef.key: $(ECO2_KEYS)/6_final.odb.key flow/eco2_extract.tcl flow/report.tcl flow/open.tcl \
    $(CONSTRAINTS)
$(ECO2_FLOW)/6_final.spef: $(ECO2_FLOW)/6_final.odb $(ECO2_KEYS)/6_final.spef.key
	$(call eco2_stage,extract,flow/eco2_extract.tcl)

$(ECO2_FLOW)/6_final_slow.spef $(ECO2_FLOW)/6_final_fast.spef: $(ECO2_FLOW)/6_final.spef

# Stream the GDS as release 1.3's final stage does, with the technology
# file's copy beside the DEF, since it finds its LEFs from the DEF's folder
$(ECO2_KEYS)/6_final.gds.key: $(ECO2_KEYS)/6_final.odb.key
$(ECO2_KEYS)/6_final.gds.key: private KEY_VARIABLES += KLAYOUT_VERSION SRAM_NAMES GDS_ALLOW_EMPTY
$(ECO2_FLOW)/6_final.gds: $(ECO2_FLOW)/6_final.def $(ECO2_KEYS)/6_final.gds.key
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(ECO2_FLOW)/klayout.lyt --reference-dir $(ECO2_FLOW) --map-files $(PLATFORM_DIR)/sg13g2.map \
	  --lef-files $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	  $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/lef/$(name).lef)
	set -o pipefail; GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' /usr/bin/time -f "eco2: gds took %e s, %M kB" \
	  klayout -zz -rd design_name=tsi -rd in_def=$(ECO2_FLOW)/6_final.def -rd seal_file="" \
	  -rd in_files="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach name,$(SRAM_NAMES),$(SRAM_DIR)/gds/$(name).gds)" \
	  -rd out_file=$(ECO2_FLOW)/6_final_stream.gds -rd tech_file=$(ECO2_FLOW)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(ECO2_FLOW)/logs/gds.log
	mv $(ECO2_FLOW)/6_final_stream.gds $@

# The ECO database against release 1.3's: no cell added, removed, moved or
# resized, fill included; exactly the listed nets rerouted, on Metal1 to
# Metal4; every other net's wiring the same
ECO2_START_DB ?= $(FLOW_DIR)/6_final.odb
ECO2_DB       ?= $(ECO2_FLOW)/6_final.odb
ECO2_NETS     ?= $(ECO2_REPORTS)/eco_nets.txt
eco2-changes: $(ECO2_START_DB) $(ECO2_DB) $(ECO2_NETS)
	ECO2_START_DB=$(ECO2_START_DB) ECO2_DB=$(ECO2_DB) ECO2_NETS=$(ECO2_NETS) ECO2_OUT=$(ECO2_SCRIPTS)/eco2_changes \
	  $(ECO2_OPENROAD) flow/eco2_changes.tcl

# Release 1.3's database against itself, with no net listed, shows no change
eco2-changes-same: $(ECO2_START_DB)
	@mkdir -p $(ECO2_CASES)
	: > $(ECO2_CASES)/no_nets.txt
	ECO2_START_DB=$< ECO2_DB=$< ECO2_NETS=$(ECO2_CASES)/no_nets.txt ECO2_OUT=$(ECO2_CASES)/eco2_changes_same \
	  $(ECO2_OPENROAD) flow/eco2_changes.tcl

# The ECO database with a fill cell moved by one site, then with a net
# rerouted that the list leaves out
eco2-changes-bad: $(ECO2_START_DB) $(ECO2_DB) $(ECO2_NETS)
	CASE_DB=$(ECO2_DB) CASE_OUT=$(ECO2_CASES)/eco2_cell_moved.odb $(ECO2_OPENROAD) tests/cases/eco2_cell_moved.tcl
	$(call eco2_expect_failure,ECO2_START_DB=$(ECO2_START_DB) ECO2_DB=$(ECO2_CASES)/eco2_cell_moved.odb \
	    ECO2_NETS=$(ECO2_NETS) ECO2_OUT=$(ECO2_CASES)/eco2_cell_moved $(ECO2_OPENROAD) flow/eco2_changes.tcl,\
	    eco2-changes-moved-bad,FAIL 1 cell moved)
	CASE_DB=$(ECO2_DB) CASE_NETS=$(ECO2_NETS) CASE_OUT=$(ECO2_CASES)/eco2_net_unlisted.odb \
	  $(ECO2_OPENROAD) tests/cases/eco2_net_unlisted.tcl
	$(call eco2_expect_failure,ECO2_START_DB=$(ECO2_START_DB) ECO2_DB=$(ECO2_CASES)/eco2_net_unlisted.odb \
	    ECO2_NETS=$(ECO2_NETS) ECO2_OUT=$(ECO2_CASES)/eco2_net_unlisted $(ECO2_OPENROAD) flow/eco2_changes.tcl,\
	    eco2-changes-unlisted-bad,FAIL 1 net rerouted but not listed)

# The route's checks on the edit: a list that leaves out a net whose pins
# changed, then one that names a net with wiring on Metal5
eco2-route-bad: $(ECO2_FLOW)/6_1_edit.odb $(ECO2_NETS)
	@mkdir -p $(ECO2_CASES)
	sed 1d $(ECO2_NETS) > $(ECO2_CASES)/eco2_nets_short.txt
	$(call eco2_expect_failure,ECO2_ROUTE_STEP=input ECO2_ROUTE_NETS=$(ECO2_CASES)/eco2_nets_short.txt \
	    ECO2_ROUTE_BEFORE=$(ECO2_CASES)/eco2_route_before.txt $(ECO2_OPENROAD) flow/eco2_route.tcl,\
	    eco2-route-unlisted-bad,nets changed their pins but are not in eco2_nets_short.txt)
	cat $(ECO2_NETS) tests/cases/eco2_route_frozen_net.txt > $(ECO2_CASES)/eco2_nets_frozen.txt
	$(call eco2_expect_failure,ECO2_ROUTE_STEP=input ECO2_ROUTE_NETS=$(ECO2_CASES)/eco2_nets_frozen.txt \
	    ECO2_ROUTE_BEFORE=$(ECO2_CASES)/eco2_route_before.txt $(ECO2_OPENROAD) flow/eco2_route.tcl,\
	    eco2-route-frozen-bad,_00044_ (Metal5))

# Run a check on a bad input. It passes only where the check fails and its
# log holds the expected complaint.
define eco2_expect_failure
	@mkdir -p $(ECO2_CASES)
	@set -o pipefail; if $(1) 2>&1 | tee $(ECO2_CASES)/$(strip $(2)).log; then \
	    echo "$(strip $(2)): the check passed a bad input"; exit 1; fi
	@grep -q -- "$(strip $(3))" $(ECO2_CASES)/$(strip $(2)).log || \
	    { echo "$(strip $(2)): the check failed without '$(strip $(3))'"; exit 1; }
	@echo "$(strip $(2)): failed as it should, with '$(strip $(3))'"
endef

# The edit's frozen exceptions and goals, from the change record, written
# into the ECO level's frozen part (or ECO2_FROZEN=signoff/tsi_eco2.toml)
ECO2_FROZEN ?= eco/eco2/frozen.toml
eco2-frozen: eco2-changes
	python3 flow/eco2_frozen.py --nets $(ECO2_NETS) --changes $(ECO2_SCRIPTS)/eco2_changes --config $(ECO2_FROZEN)

# What make signoff builds for the ECO level ahead of its checks. The
# level's other fragments add their own, such as the patched RTL's synthesis.
ECO2_SIGNOFF_INPUTS += $(ECO2_FLOW)/6_final.gds eco2-handoff $(ECO2_SRC)/applied

# The sign-off command on the ECO level (SIGNOFF_ARGS=--record records it)
eco2-signoff-command:
	signoff run $(ECO2_CONFIG) -j 8 $(SIGNOFF_ARGS) --out build/signoff/tsi_eco2

# The project's scripts on the ECO database and the patched RTL, and the
# change record against release 1.3's database. The starting utilization is
# release 1.3's floorplan, because the ECO adds no cell. The clock tree is
# planned on release 1.3's clock stage, whose buffers the ECO keeps.
ECO2_SCRIPT_SETTINGS = FINAL_DB=$(ECO2_FLOW)/6_final.odb FINAL_GDS=$(ECO2_FLOW)/6_final.gds \
                       FINAL_NETLIST=$(ECO2_FLOW)/6_final.v SCAN_REPORT=$(ECO2_REPORTS)/scan_chains.txt \
                       SCRIPTS_DIR=$(ECO2_SCRIPTS)
eco2-signoff-scripts: $(ECO2_FLOW)/6_final.gds $(ECO2_FLOW)/6_final.v $(ECO2_REPORTS)/scan_chains.txt \
    $(ECO2_SRC)/applied
	@passed=0; failed=0; \
	for check in signoff-scripts eco2-changes; do \
	    echo "eco2-signoff-scripts: $$check"; \
	    if CHECK_PARASITICS=$(ECO2_SCRIPTS)/parasitics XCHECK_RTL=$(ECO2_SRC)/rtl GATING_RTL=$(ECO2_SRC)/rtl \
	        GATING_TB=$(ECO2_SRC)/tb $(MAKE) --no-print-directory $$check $(ECO2_SCRIPT_SETTINGS); then \
	        passed=$$((passed + 1)); echo "eco2-signoff-scripts: $$check passed"; \
	    else \
	        failed=$$((failed + 1)); echo "eco2-signoff-scripts: $$check FAILED"; \
	    fi; \
	done; \
	echo "eco2-signoff-scripts: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Hand-off views of the ECO database, and their committed copies
ECO2_HANDOFF_SETTINGS = HANDOFF_DB=$(ECO2_FLOW)/6_final.odb HANDOFF_GDS=$(ECO2_FLOW)/6_final.gds \
                        HANDOFF_DIR=$(ECO2_DIR)/handoff
eco2-handoff: $(ECO2_FLOW)/6_final.gds $(ECO2_FLOW)/6_final.spef
	$(MAKE) --no-print-directory handoff $(ECO2_HANDOFF_SETTINGS)

eco2-handoff-update: eco2-handoff
	@mkdir -p handoff/eco2
	cp $(HANDOFF_COMMITTED:%=$(ECO2_DIR)/handoff/%) handoff/eco2/

# Routed layout with the spares that the ECO uses ringed and its wires
# drawn over it. RUN names the run and commit behind the database. The
# database is no prerequisite, so that a missing one stops the script and
# never starts the ECO flow.
ECO2_PICTURE_OUT ?= $(ECO2_DIR)/docs/layout.png
eco2-picture:
	@test -n "$(RUN)" || { echo "eco2-picture: FAIL RUN must name the run and commit behind $(ECO2_DB)"; exit 1; }
	LAYOUT_DB=$(ECO2_DB) LAYOUT_CELLS=$(ECO2_REPORTS)/eco_cells.txt LAYOUT_NETS=$(ECO2_NETS) \
	  LAYOUT_CAPTION='Release 1.4 (ECO 2), run $(RUN)' LAYOUT_IMAGE=$(ECO2_PICTURE_OUT) \
	  LAYOUT_WORK=$(ECO2_DIR)/docs/layout $(ECO2_OPENROAD) flow/eco2_picture.tcl

# A spare list that names a cell which the database does not hold
eco2-picture-bad:
	$(call eco2_expect_failure,LAYOUT_DB=$(ECO2_DB) LAYOUT_CELLS=tests/cases/eco2_cells_unknown.txt \
	    LAYOUT_NETS=$(ECO2_NETS) LAYOUT_CAPTION=case LAYOUT_IMAGE=$(ECO2_CASES)/layout_unknown.png \
	    LAYOUT_WORK=$(ECO2_CASES)/layout $(ECO2_OPENROAD) flow/eco2_picture.tcl,eco2-picture-bad,\
	    names spare_99_99_inv_0)
