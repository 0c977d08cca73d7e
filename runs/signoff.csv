name,figure,value
tsi,bench_egress_extra_cycles,6
tsi,bench_scatter_cycles,2104
tsi,bench_workload_end_ns,1.37046e+06
tsi,bench_workload_start_ns,713689
tsi,cell_area_um2,862116
tsi,core_area_um2,3.36115e+06
tsi,die_area_um2,3.39257e+06
tsi,excepted_endpoints,130
tsi,exceptions,10
tsi,hold_slack_ns,0.057643
tsi,max_delays_ns,13.6956
tsi,period_ns,8.6956
tsi,power_mw,10.1671
tsi,setup_slack_ns,0.267161
tsi,synth_cells,32634
tsi,timed_endpoints,30994
tsi,wire_length_um,3.45984e+06
tsi_eco1,bench_egress_extra_cycles,6
tsi_eco1,bench_scatter_cycles,2104
tsi_eco1,bench_workload_end_ns,1.37046e+06
tsi_eco1,bench_workload_start_ns,713689
tsi_eco1,cell_area_um2,898658
tsi_eco1,core_area_um2,3.36115e+06
tsi_eco1,die_area_um2,3.39257e+06
tsi_eco1,excepted_endpoints,130
tsi_eco1,exceptions,10
tsi_eco1,hold_slack_ns,0.05679
tsi_eco1,max_delays_ns,13.6956
tsi_eco1,period_ns,8.6956
tsi_eco1,power_mw,14.9349
tsi_eco1,setup_slack_ns,0.446763
tsi_eco1,synth_cells,32652
tsi_eco1,timed_endpoints,30972
tsi_eco1,wire_length_um,3.58723e+06
tsi_eco2,bench_egress_extra_cycles,6
tsi_eco2,bench_scatter_cycles,2104
tsi_eco2,bench_workload_end_ns,1.37046e+06
tsi_eco2,bench_workload_start_ns,713689
tsi_eco2,cell_area_um2,864972
tsi_eco2,core_area_um2,3.36115e+06
tsi_eco2,die_area_um2,3.39257e+06
tsi_eco2,excepted_endpoints,130
tsi_eco2,exceptions,10
tsi_eco2,hold_slack_ns,0.055012
tsi_eco2,max_delays_ns,13.6956
tsi_eco2,period_ns,8.6956
tsi_eco2,power_mw,10.25
tsi_eco2,setup_slack_ns,0.066319
tsi_eco2,synth_cells,32603
tsi_eco2,timed_endpoints,30975
tsi_eco2,wire_length_um,3.54319e+06
