# Lebrija-TSI sign-off scripts

SCRIPTS_DIR    = build/scripts
FINAL_DB      ?= $(FLOW_DIR)/6_final.odb
FINAL_GDS     ?= $(FLOW_DIR)/6_final.gds
FINAL_NETLIST ?= $(FLOW_DIR)/6_final.v
FINAL_SPEF    ?= $(basename $(FINAL_DB)).spef
CTS_DB        ?= $(FLOW_DIR)/4_cts.odb
CHECK_PLAN_DB ?= $(CTS_DB)
FLOW_REPORTS  ?= $(FLOW_DIR)/reports
ROUTE_CLOCK_REPORT ?= $(FLOW_REPORTS)/route_global_clock.txt
SCAN_REPORT   ?= $(FLOW_REPORTS)/scan_chains.txt
START_DB      ?= $(FLOW_DIR)/2_1_floorplan.odb
PYTHON_EXE    ?= python3
CHECK_OPENROAD = openroad -exit -no_init -threads 4
CASES_DIR      = $(SCRIPTS_DIR)/cases

.PHONY: signoff-scripts clock-tree clock-tree-cts clock-slew trunk-plan clock-report clock-shares scan-shift xcheck \
        gating gating-doc topmetal2 utilization mutant-proofs signoff-scripts-bad clock-tree-bad clock-plan-bad \
        clock-slew-bad clock-report-bad scan-shift-bad scan-end-bad xcheck-bad gating-bad reset-cases-bad \
        table-port-bad topmetal2-bad utilization-bad mutant-proofs-bad spares-bad trunk-plan-bad bad-rtl \
        copy-late-bad clear-ones-bad

# Every check on the final layout, with a closing count
signoff-scripts: $(FINAL_DB) $(FINAL_GDS) $(FINAL_NETLIST)
	@passed=0; failed=0; \
	for check in clock-tree clock-slew scan-shift xcheck gating topmetal2 utilization; do \
	    echo "signoff-scripts: $$check"; \
	    if $(MAKE) --no-print-directory $$check; then \
	        passed=$$((passed + 1)); echo "signoff-scripts: $$check passed"; \
	    else \
	        failed=$$((failed + 1)); echo "signoff-scripts: $$check FAILED"; \
	    fi; \
	done; \
	echo "signoff-scripts: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Clock tree figures at the slow corner, with the planned figures from the
# clock stage's database beside them
clock-tree: $(FINAL_DB) $(CHECK_PLAN_DB)
	CHECK_DB=$< CHECK_PLAN_DB=$(CHECK_PLAN_DB) CHECK_OUT=$(SCRIPTS_DIR)/clock_tree \
	  $(CHECK_OPENROAD) flow/checks/clock_tree.tcl

clock-tree-cts: $(CTS_DB) $(CHECK_PLAN_DB)
	CHECK_DB=$< CHECK_PLAN_DB=$(CHECK_PLAN_DB) CHECK_OUT=$(SCRIPTS_DIR)/clock_tree_cts \
	  $(CHECK_OPENROAD) flow/checks/clock_tree.tcl

# Clock tree slew in both modes at both corners
clock-slew: $(FINAL_DB)
	@failed=0; \
	for mode in func shift; do \
	    for corner in slow fast; do \
	        CHECK_DB=$< CHECK_MODE=$$mode CHECK_CORNER=$$corner $(CHECK_OPENROAD) flow/checks/clock_slew.tcl || failed=1; \
	    done; \
	done; \
	test $$failed -eq 0

# Copy the trunk plan into doc/. The table is copied even where a target is
# missed, because it records the measured latencies either way. Name the run
# behind the databases with CHECK_RUN (CHECK_RUN='r11h, commit abc1234').
trunk-plan: $(FINAL_DB) $(CHECK_PLAN_DB)
	rm -f $(SCRIPTS_DIR)/clock_tree/trunk_plan.rst
	-CHECK_DB=$< CHECK_PLAN_DB=$(CHECK_PLAN_DB) CHECK_ROUTE_CLOCK=$(ROUTE_CLOCK_REPORT) CHECK_RUN='$(CHECK_RUN)' \
	  CHECK_OUT=$(SCRIPTS_DIR)/clock_tree $(CHECK_OPENROAD) flow/checks/clock_tree.tcl
	CHECK_DB=$< CHECK_LEVELS=$(SCRIPTS_DIR)/clock_levels_final.txt $(CHECK_OPENROAD) flow/clock_levels.tcl
	cp $(SCRIPTS_DIR)/clock_tree/trunk_plan.rst $(DOC_DIR)/trunk_plan.rst
	echo >> $(DOC_DIR)/trunk_plan.rst
	python3 flow/clock_drift.py --rst --run '$(CHECK_RUN)' 'clock stage' $(FLOW_REPORTS)/clock_levels_cts.txt \
	  'global route' $(FLOW_REPORTS)/clock_levels_global_route.txt \
	  extracted $(SCRIPTS_DIR)/clock_levels_final.txt >> $(DOC_DIR)/trunk_plan.rst

# Clock cells, leaves, level loads, gates, slews and power at a stage
# (CLOCK_STAGE=cts, balance or final), with each gate's open share from the
# testbench's workload run. To hold the estimate against sign-off's power of
# the same final database, give its table of instances as
# CLOCK_SIGNOFF_POWER=build/signoff/tsi/power/instances.tsv.
CLOCK_STAGE         ?= cts
CLOCK_DB_cts         = $(CTS_DB)
CLOCK_DB_balance     = $(FLOW_DIR)/4_1_balance.odb
CLOCK_DB_final       = $(FINAL_DB)
CLOCK_DB            ?= $(CLOCK_DB_$(CLOCK_STAGE))
CLOCK_SHARES        ?= $(SCRIPTS_DIR)/clock_shares/shares.txt
CLOCK_SIGNOFF_POWER ?=
CLOCK_SPEF_final     = $(FINAL_SPEF)
CLOCK_OUT           ?= $(FLOW_DIR)/reports/clock_network_$(CLOCK_STAGE).txt
clock-report: $(CLOCK_DB) $(CLOCK_SPEF_$(CLOCK_STAGE)) $(CLOCK_SHARES)
	rm -f $(CLOCK_OUT)
	CLOCK_DB=$(CLOCK_DB) CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_SHARES=$(CLOCK_SHARES) CLOCK_SIGNOFF_POWER=$(CLOCK_SIGNOFF_POWER) \
	  CLOCK_OUT=$(CLOCK_OUT) $(CHECK_OPENROAD) flow/clock_report.tcl

# Closed cycles of each gate over the workload window
clock-shares: $(SCRIPTS_DIR)/clock_shares/shares.txt
$(SCRIPTS_DIR)/clock_shares/shares.txt: $(SRC_DIR)/applied design.json tests/gating/run.sh
	GATING_RUNS="+test=workload +seed=1" GATING_OUT=$(SCRIPTS_DIR)/clock_shares tests/gating/run.sh

# Scan shift through every chain of the final netlist
scan-shift: $(FINAL_NETLIST) $(SCAN_REPORT)
	SCAN_NETLIST=$< SCAN_CHAINS=$(SCAN_REPORT) SCAN_OUT=$(SCRIPTS_DIR)/scan tests/scan/run.sh

# Four-state reset check of the RTL
xcheck: $(SRC_DIR)/applied
	XCHECK_OUT=$(SCRIPTS_DIR)/xcheck tests/xcheck/run.sh

# Gate rules and closed shares, on the RTL with the gate monitor bound
gating: $(SRC_DIR)/applied
	GATING_OUT=$(SCRIPTS_DIR)/gating tests/gating/run.sh

# Copy the closed shares into doc/
gating-doc: gating
	cp $(SCRIPTS_DIR)/gating/gating.rst $(DOC_DIR)/gating.rst

# Proofs that the surviving mutants change no output, with the lemmas they rest on
mutant-proofs: $(SRC_DIR)/applied
	FORMAL_OUT=$(SCRIPTS_DIR)/formal tests/formal/run.sh

# Nothing on TopMetal2
topmetal2: $(FINAL_GDS)
	$(PYTHON_EXE) flow/checks/topmetal2.py $<

# Starting utilization and outline
utilization: $(START_DB)
	CHECK_START_DB=$< $(CHECK_OPENROAD) flow/checks/utilization.tcl

# Run a check on a bad input. It passes only where the check fails and its
# log holds the expected complaint.
define expect_failure
	@mkdir -p $(CASES_DIR)
	@set -o pipefail; if $(1) 2>&1 | tee $(CASES_DIR)/$(strip $(2)).log; then \
	    echo "$(strip $(2)): the check passed a bad input"; exit 1; fi
	@grep -q -- "$(strip $(3))" $(CASES_DIR)/$(strip $(2)).log || \
	    { echo "$(strip $(2)): the check failed without '$(strip $(3))'"; exit 1; }
	@echo "$(strip $(2)): failed as it should, with '$(strip $(3))'"
endef

# Every check on its bad input
signoff-scripts-bad:
	@failed=0; \
	for case in clock-tree-bad clock-plan-bad trunk-plan-bad clock-slew-bad clock-report-bad scan-shift-bad scan-end-bad \
	        xcheck-bad gating-bad reset-cases-bad table-port-bad topmetal2-bad utilization-bad mutant-proofs-bad spares-bad \
	        power-split-bad pictures-bad docs-bad endpoints-bad reset-domains-bad eco3-reset-strobes-bad scatter-bound-bad; do \
	    $(MAKE) --no-print-directory $$case || failed=$$((failed + 1)); \
	done; \
	echo "signoff-scripts-bad: $$failed cases not caught"; \
	test $$failed -eq 0

clock-tree-bad: $(CTS_DB) $(CHECK_PLAN_DB)
	CASE_DB=$< CASE_OUT=$(CASES_DIR)/clock_late_gate.odb $(CHECK_OPENROAD) tests/cases/clock_late_gate.tcl
	$(call expect_failure,CHECK_DB=$(CASES_DIR)/clock_late_gate.odb CHECK_PLAN_DB=$(CHECK_PLAN_DB) \
	    CHECK_OUT=$(CASES_DIR)/clock_tree $(CHECK_OPENROAD) flow/checks/clock_tree.tcl,clock-tree-bad,\
	    FAIL regional gate clock pins)

# Give the clock tree check a missing planning database, then a routed one,
# whose parasitics are no placement estimate
clock-plan-bad: $(CTS_DB) $(FINAL_DB)
	rm -f $(CASES_DIR)/no_plan.odb
	$(call expect_failure,CHECK_DB=$(CTS_DB) CHECK_PLAN_DB=$(CASES_DIR)/no_plan.odb CHECK_OUT=$(CASES_DIR)/clock_plan \
	    $(CHECK_OPENROAD) flow/checks/clock_tree.tcl,clock-plan-missing,planning database $(CASES_DIR)/no_plan.odb is missing)
	$(call expect_failure,CHECK_DB=$(CTS_DB) CHECK_PLAN_DB=$(FINAL_DB) CHECK_OUT=$(CASES_DIR)/clock_plan \
	    $(CHECK_OPENROAD) flow/checks/clock_tree.tcl,clock-plan-routed,holds detailed routing)

# Give the trunk plan a global route clock report without its gates section,
# one without a gate's line, and one with a gate late
trunk-plan-bad: $(CTS_DB) $(CHECK_PLAN_DB) $(ROUTE_CLOCK_REPORT)
	@mkdir -p $(CASES_DIR)
	sed -f tests/cases/route_clock_no_gates.sed $(ROUTE_CLOCK_REPORT) > $(CASES_DIR)/route_clock_no_gates.txt
	! cmp -s $(ROUTE_CLOCK_REPORT) $(CASES_DIR)/route_clock_no_gates.txt
	$(call expect_failure,CHECK_DB=$(CTS_DB) CHECK_PLAN_DB=$(CHECK_PLAN_DB) \
	    CHECK_ROUTE_CLOCK=$(CASES_DIR)/route_clock_no_gates.txt CHECK_OUT=$(CASES_DIR)/trunk_plan \
	    $(CHECK_OPENROAD) flow/checks/clock_tree.tcl,trunk-plan-bad,FAIL no gates line in)
	sed -f tests/cases/route_clock_no_bank3.sed $(ROUTE_CLOCK_REPORT) > $(CASES_DIR)/route_clock_no_bank3.txt
	! cmp -s $(ROUTE_CLOCK_REPORT) $(CASES_DIR)/route_clock_no_bank3.txt
	$(call expect_failure,CHECK_DB=$(CTS_DB) CHECK_PLAN_DB=$(CHECK_PLAN_DB) \
	    CHECK_ROUTE_CLOCK=$(CASES_DIR)/route_clock_no_bank3.txt CHECK_OUT=$(CASES_DIR)/trunk_plan \
	    $(CHECK_OPENROAD) flow/checks/clock_tree.tcl,trunk-plan-gate-bad,gives no clock pin arrival for u_gate_bank3)
	sed -f tests/cases/route_clock_late_bank3.sed $(ROUTE_CLOCK_REPORT) > $(CASES_DIR)/route_clock_late_bank3.txt
	! cmp -s $(ROUTE_CLOCK_REPORT) $(CASES_DIR)/route_clock_late_bank3.txt
	$(call expect_failure,CHECK_DB=$(CTS_DB) CHECK_PLAN_DB=$(CHECK_PLAN_DB) \
	    CHECK_ROUTE_CLOCK=$(CASES_DIR)/route_clock_late_bank3.txt CHECK_OUT=$(CASES_DIR)/trunk_plan \
	    $(CHECK_OPENROAD) flow/checks/clock_tree.tcl,trunk-plan-spread-bad,\
	    FAIL regional gate clock pins within [0-9]* ps of each other at global route)

clock-slew-bad: $(CTS_DB)
	$(call expect_failure,CHECK_DB=$< CHECK_SDC=tests/cases/clock_slew_limit.sdc \
	    $(CHECK_OPENROAD) flow/checks/clock_slew.tcl,clock-slew-bad,clock network pins over their limit)

# Give the clock report a missing database, then open shares without the decoder gate
clock-report-bad: $(CTS_DB) $(SCRIPTS_DIR)/clock_shares/shares.txt
	@mkdir -p $(CASES_DIR)
	rm -f $(CASES_DIR)/no_clock.odb
	$(call expect_failure,CLOCK_DB=$(CASES_DIR)/no_clock.odb CLOCK_OUT=$(CASES_DIR)/clock_network_missing.txt \
	    $(CHECK_OPENROAD) flow/clock_report.tcl,clock-report-missing,FAIL database $(CASES_DIR)/no_clock.odb is missing)
	sed -f tests/cases/clock_shares_no_decoder.sed $(SCRIPTS_DIR)/clock_shares/shares.txt > $(CASES_DIR)/clock_shares_no_decoder.txt
	! cmp -s $(SCRIPTS_DIR)/clock_shares/shares.txt $(CASES_DIR)/clock_shares_no_decoder.txt
	$(call expect_failure,CLOCK_DB=$< CLOCK_SHARES=$(CASES_DIR)/clock_shares_no_decoder.txt \
	    CLOCK_OUT=$(CASES_DIR)/clock_network_shares.txt $(CHECK_OPENROAD) flow/clock_report.tcl,clock-report-bad,\
	    FAIL no open share for u_gate_decoder)

scan-shift-bad: $(FINAL_NETLIST) $(SCAN_REPORT)
	@mkdir -p $(CASES_DIR)
	sed -f tests/cases/scan_swapped_inputs.sed $< > $(CASES_DIR)/scan_swapped_inputs.v
	! cmp -s $< $(CASES_DIR)/scan_swapped_inputs.v
	$(call expect_failure,SCAN_NETLIST=$(CASES_DIR)/scan_swapped_inputs.v SCAN_CHAINS=$(SCAN_REPORT) \
	    SCAN_OUT=$(CASES_DIR)/scan tests/scan/run.sh,scan-shift-bad,scan_out3 never repeats scan_in3)

# The floorplan check on the stitched database with its spare clusters
# broken in each way that it looks for
define spares_case
	CASE_DB=$< CASE_OUT=$(CASES_DIR)/$(strip $(1)).odb $(CHECK_OPENROAD) tests/cases/$(strip $(1)).tcl
	$(call expect_failure,CHECK_DB=$(CASES_DIR)/$(strip $(1)).odb CHECK_GLOBAL=1 \
	    $(CHECK_OPENROAD) flow/checks/check_floorplan.tcl,$(subst _,-,$(strip $(1)))-bad,$(2))
endef

spares-bad: $(FLOW_DIR)/3_2_scan_chains.odb
	$(call spares_case,spares_cluster_missing,FAIL every grid site has a spare cluster)
	$(call spares_case,spares_channel_missing,FAIL every grid site has a spare cluster (1 missing: spare_1_5))
	$(call spares_case,spares_cell_missing,FAIL every spare cluster is complete)
	$(call spares_case,spares_in_chain,FAIL no spare is in a scan chain)
	$(call spares_case,spares_scan_flop,FAIL no spare is a scan flop)
	$(call spares_case,spares_clock_net,FAIL no spare is on a clock net)
	$(call spares_case,spares_tie_fanout,FAIL no tie cell drives more than 8 inputs)

# The endpoint check on a one-flop netlist, first with its output delay, then without it
.PHONY: endpoints-bad
endpoints-bad: CHECK_OPENROAD = openroad -exit -no_init -threads 1
endpoints-bad:
	CHECK_NETLIST=tests/cases/endpoints_one_output.v CHECK_TOP=endpoints_one_output \
	  CHECK_SDC=tests/cases/endpoints_constrained.sdc $(CHECK_OPENROAD) flow/checks/endpoints.tcl
	$(call expect_failure,CHECK_NETLIST=tests/cases/endpoints_one_output.v CHECK_TOP=endpoints_one_output \
	    CHECK_SDC=tests/cases/endpoints_no_output_delay.sdc $(CHECK_OPENROAD) flow/checks/endpoints.tcl,\
	    endpoints-bad,FAIL no unconstrained endpoint (1: q))

scan-end-bad: $(FLOW_DIR)/3_1_global_place.odb
	CASE_DB=$< CASE_OUT=$(CASES_DIR)/scan_synchronizer_end.odb $(CHECK_OPENROAD) tests/cases/scan_synchronizer_end.tcl
	$(call expect_failure,SCAN_DB=$(CASES_DIR)/scan_synchronizer_end.odb $(CHECK_OPENROAD) flow/scan_chains.tcl,\
	    scan-end-bad,would end on u_ring)

xcheck-bad: $(SRC_DIR)/applied
	rm -rf $(CASES_DIR)/xcheck_rtl
	mkdir -p $(CASES_DIR)/xcheck_rtl
	cp $(SRC_DIR)/rtl/*.sv $(CASES_DIR)/xcheck_rtl/
	sed -i -f tests/cases/xcheck_unmasked_octet.sed $(CASES_DIR)/xcheck_rtl/tsi_egress.sv
	! cmp -s $(SRC_DIR)/rtl/tsi_egress.sv $(CASES_DIR)/xcheck_rtl/tsi_egress.sv
	$(call expect_failure,XCHECK_RTL=$(CASES_DIR)/xcheck_rtl XCHECK_OUT=$(CASES_DIR)/xcheck \
	    tests/xcheck/run.sh,xcheck-bad,egr_data xxxxxxxx)

# Hold a bank gate open, then the decoder gate
gating-bad: $(SRC_DIR)/applied
	rm -rf $(CASES_DIR)/gating_rtl
	mkdir -p $(CASES_DIR)/gating_rtl
	cp $(SRC_DIR)/rtl/*.sv $(CASES_DIR)/gating_rtl/
	sed -i -f tests/cases/gating_bank_always_on.sed $(CASES_DIR)/gating_rtl/tsi_bank.sv
	! cmp -s $(SRC_DIR)/rtl/tsi_bank.sv $(CASES_DIR)/gating_rtl/tsi_bank.sv
	$(call expect_failure,GATING_RTL=$(CASES_DIR)/gating_rtl GATING_RUNS="+test=workload +seed=1" \
	    GATING_OUT=$(CASES_DIR)/gating tests/gating/run.sh,gating-bad,bank 0 region clocks with an empty queue)
	cp $(SRC_DIR)/rtl/tsi_bank.sv $(CASES_DIR)/gating_rtl/
	sed -i -f tests/cases/gating_decoder_always_on.sed $(CASES_DIR)/gating_rtl/tsi.sv
	! cmp -s $(SRC_DIR)/rtl/tsi.sv $(CASES_DIR)/gating_rtl/tsi.sv
	$(call expect_failure,GATING_RTL=$(CASES_DIR)/gating_rtl GATING_RUNS="+test=workload +seed=1" \
	    GATING_OUT=$(CASES_DIR)/gating_decoder tests/gating/run.sh,gating-decoder-bad,\
	    decoder region clocks with no slot left to scatter)

# The testbench's reset cases on a synchronizer one stage too deep
reset-cases-bad: $(SRC_DIR)/applied
	rm -rf $(CASES_DIR)/reset_rtl
	mkdir -p $(CASES_DIR)/reset_rtl
	cp $(SRC_DIR)/rtl/*.sv $(CASES_DIR)/reset_rtl/
	sed -i -f tests/cases/reset_sync_three_stages.sed $(CASES_DIR)/reset_rtl/tsi_reset_sync.sv
	! cmp -s $(SRC_DIR)/rtl/tsi_reset_sync.sv $(CASES_DIR)/reset_rtl/tsi_reset_sync.sv
	$(call expect_failure,GATING_RTL=$(CASES_DIR)/reset_rtl GATING_RUNS="+test=core_reset +seed=5" \
	    GATING_OUT=$(CASES_DIR)/reset tests/gating/run.sh,reset-cases-bad,in the first ring cycle after a ring reset)

# The testbench's table port cases, without the RTL's assertions, on a fragment stage that is
# never stalled and on a slot table access that stays pending in its done cycle (mutant 27)
table-port-bad: $(SRC_DIR)/applied
	rm -rf $(CASES_DIR)/table_rtl
	mkdir -p $(CASES_DIR)/table_rtl
	cp $(SRC_DIR)/rtl/*.sv $(CASES_DIR)/table_rtl/
	sed -i -f tests/cases/fragment_stall_removed.sed $(CASES_DIR)/table_rtl/tsi_table_port.sv
	! cmp -s $(SRC_DIR)/rtl/tsi_table_port.sv $(CASES_DIR)/table_rtl/tsi_table_port.sv
	$(call expect_failure,GATING_RTL=$(CASES_DIR)/table_rtl GATING_ASSERTIONS=off GATING_RUNS="+test=core_reset +seed=5" \
	    GATING_OUT=$(CASES_DIR)/table_stall tests/gating/run.sh,table-stall-bad,ring cycles after the last request was taken)
	cp $(SRC_DIR)/rtl/tsi_table_port.sv $(CASES_DIR)/table_rtl/
	sed -i -f tests/cases/mutant_27_slot_pending_without_done.sed $(CASES_DIR)/table_rtl/tsi_table_port.sv
	! cmp -s $(SRC_DIR)/rtl/tsi_table_port.sv $(CASES_DIR)/table_rtl/tsi_table_port.sv
	$(call expect_failure,GATING_RTL=$(CASES_DIR)/table_rtl GATING_ASSERTIONS=off GATING_RUNS="+test=scatter_enable +seed=10" \
	    GATING_OUT=$(CASES_DIR)/table_clear tests/gating/run.sh,table-clear-bad,waiting for a table clear ended with status 01)

# Each harness on a change that does reach an output or break a lemma
mutant-proofs-bad: $(SRC_DIR)/applied
	$(call expect_failure,FORMAL_OUT=$(CASES_DIR)/formal FORMAL_PROOFS=bridge:bridge_ready_during_core_reset \
	    tests/formal/run.sh,mutant-proofs-bridge-bad,bridge with bridge_ready_during_core_reset FAILED)
	$(call expect_failure,FORMAL_OUT=$(CASES_DIR)/formal FORMAL_PROOFS=dispatch_idle:dispatch_idle_without_near \
	    tests/formal/run.sh,mutant-proofs-dispatch-bad,dispatch_idle with dispatch_idle_without_near FAILED)
	$(call expect_failure,FORMAL_OUT=$(CASES_DIR)/formal FORMAL_PROOFS=frame_control:frame_control_overrun_unreset \
	    tests/formal/run.sh,mutant-proofs-frame-bad,frame_control with frame_control_overrun_unreset FAILED)
	$(call expect_failure,FORMAL_OUT=$(CASES_DIR)/formal FORMAL_PROOFS=region_flush:decoder_word_cleared_on_flush \
	    tests/formal/run.sh,mutant-proofs-region-bad,region_flush with decoder_word_cleared_on_flush FAILED)
	$(call expect_failure,FORMAL_OUT=$(CASES_DIR)/formal FORMAL_PROOFS=bank_flush:bank_push_on_flush \
	    tests/formal/run.sh,mutant-proofs-flush-bad,bank_flush with bank_push_on_flush FAILED)
	$(call expect_failure,FORMAL_OUT=$(CASES_DIR)/formal FORMAL_PROOFS=bank_busy:bank_idle_with_push \
	    tests/formal/run.sh,mutant-proofs-busy-bad,bank_busy with bank_idle_with_push FAILED)
	$(call expect_failure,FORMAL_OUT=$(CASES_DIR)/formal FORMAL_PROOFS=bridge:bridge_idle_code_reset_zero \
	    tests/formal/run.sh,mutant-proofs-idle-code-bad,bridge with bridge_idle_code_reset_zero FAILED)
	$(call expect_failure,FORMAL_OUT=$(CASES_DIR)/formal FORMAL_PROOFS=bridge:bridge_gap_fill_unwritten \
	    tests/formal/run.sh,mutant-proofs-gap-fill-bad,bridge with bridge_gap_fill_unwritten FAILED)

BAD_DIR = build/bad

# The idle code checks on two bad copies of the patched RTL and testbench, each in its own folder
bad-rtl:
	@failed=0; \
	for case in copy-late-bad clear-ones-bad; do \
	    $(MAKE) --no-print-directory $$case || failed=$$((failed + 1)); \
	done; \
	echo "bad-rtl: $$failed cases not caught"; \
	test $$failed -eq 0

copy-late-bad clear-ones-bad: CASES_DIR = $(BAD_DIR)

# Copy the patched RTL and testbench and apply one bad patch on top
$(BAD_DIR)/%/applied: tests/cases/idle_%.patch $(SRC_DIR)/applied
	rm -rf $(BAD_DIR)/$*
	mkdir -p $(BAD_DIR)/$*
	cp -r $(SRC_DIR)/rtl $(SRC_DIR)/tb $(BAD_DIR)/$*/
	patch -p1 --no-backup-if-mismatch -d $(BAD_DIR)/$* < $<
	touch $@

# The frame copy loaded one cycle late, so the slot with egr_sync keeps the old code
copy-late-bad: $(BAD_DIR)/copy_late/applied
	$(call expect_failure,GATING_RTL=$(BAD_DIR)/copy_late/rtl GATING_TB=$(BAD_DIR)/copy_late/tb GATING_ASSERTIONS=off \
	    GATING_RUNS="+test=scatter_enable +seed=10" GATING_OUT=$(BAD_DIR)/copy_late/run tests/gating/run.sh,\
	    copy-late-bad,slot 0: egr_data ff)

# The banks cleared with all ones, so unwritten bits of sent frames stay 1
clear-ones-bad: $(BAD_DIR)/clear_ones/applied
	$(call expect_failure,GATING_RTL=$(BAD_DIR)/clear_ones/rtl GATING_TB=$(BAD_DIR)/clear_ones/tb GATING_ASSERTIONS=off \
	    GATING_RUNS="+test=scatter_enable +seed=10" GATING_OUT=$(BAD_DIR)/clear_ones/run tests/gating/run.sh,\
	    clear-ones-bad,unwritten bits from the page's clear code 5a)

topmetal2-bad: $(FINAL_GDS)
	$(PYTHON_EXE) tests/cases/topmetal2_straps.py $< $(CASES_DIR)/topmetal2_straps.gds
	$(call expect_failure,$(PYTHON_EXE) flow/checks/topmetal2.py $(CASES_DIR)/topmetal2_straps.gds,\
	    topmetal2-bad,FAIL 1 TM2.bR violation)

utilization-bad: $(FLOW_DIR)/2_1_floorplan.odb
	CASE_DB=$< CASE_OUT=$(CASES_DIR)/floorplan_small_core.odb $(CHECK_OPENROAD) tests/cases/floorplan_small_core.tcl
	$(call expect_failure,CHECK_START_DB=$(CASES_DIR)/floorplan_small_core.odb \
	    $(CHECK_OPENROAD) flow/checks/utilization.tcl,utilization-bad,FAIL starting utilization)
