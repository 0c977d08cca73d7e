# Routing

source flow/open.tcl
source flow/report.tcl
open_design build/flow/4_1_balance.odb
set block [ord::get_db_block]
set reports build/flow/reports
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]

# Keep the clock's inner nets on Metal4 and Metal5. The reductions leave
# Metal2 and Metal3 room for pin access, which detailed routing needs most.
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Route globally
global_route -congestion_iterations 100 -congestion_report_file $reports/route_congestion.rpt -verbose

# Repair slew and capacitance on the global routes. Nets between the west
# deck's channels detour around the SRAM column, and detailed routing makes
# some nets longer still, so the margins are wide. All repair is done here,
# because an incremental detailed route after routing also re-routes the
# clock trunk's neighbours and left trunk nets open.
estimate_parasitics -global_routing
report_corners "global route"
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 30
detailed_placement
global_route -end_incremental

# Repair setup, then hold at both corners
estimate_parasitics -global_routing
report_corners "global route, design repaired"
global_route -start_incremental
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.1 -allow_setup_violations
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners "global route, timing repaired"
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/route_global_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_global_drv.rpt
report_clock_tree $reports/route_global_clock.txt

# Add diodes where a net breaks the antenna ratio
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
global_connect
check_placement -verbose
save_design 5_1_global_route

# Route in detail, then repair any antenna that is left and route again
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
set rounds 0
while {[check_antennas -report_file $reports/route_antennas.rpt] && $rounds < 3} {
  repair_antennas sg13g2_antennanp
  global_connect
  detailed_route -output_drc $reports/route_drc.rpt -verbose 1
  incr rounds
}

save_design 5_route
