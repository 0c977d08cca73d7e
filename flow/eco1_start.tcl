# ECO 1 starting netlist in the fixed outline

source flow/open.tcl
open_design build/eco1/orfs/results/ihp-sg13g2/tsi/base/1_synth.odb
set out build/eco1/flow

# Tie and unbuffer the patched netlist as the release's floorplan stage does,
# and lay it in the same outline, so that its starting utilization can be
# judged against the outline fixed at RTL freeze
repair_tie_fanout -separation 0 [lindex [get_lib_pins */sg13g2_tielo/L_LO] 0]
repair_tie_fanout -separation 0 [lindex [get_lib_pins */sg13g2_tiehi/L_HI] 0]
remove_buffers
initialize_floorplan -site CoreSite -die_area {0 0 2255.04 1504.44} -core_area {4.80 3.78 2250.24 1500.66}

write_db $out/2_1_start.odb
puts "eco1: wrote $out/2_1_start.odb"
