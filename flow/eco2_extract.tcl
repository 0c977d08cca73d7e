# ECO 2 extraction and timing

source flow/open.tcl
source flow/report.tcl
set out build/eco2/flow
set reports $out/reports
open_design $out/6_final.odb
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]

# Extract with the platform's rules, as release 1.3's extract stage does.
# Extraction reorders the wires in memory and can break them, so this
# session never writes the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/6_final.spef

# Write the corners' copies with the capacitance unit scaled, as sign-off
# scales its own extraction
set channel [open $out/6_final.spef]
set text [read $channel]
close $channel
foreach {corner factor} {slow 1.12 fast 0.88} {
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $factor PF" scaled]} {
    error "eco2: no *C_UNIT 1 PF line in $out/6_final.spef"
  }
  set channel [open $out/6_final_$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
  read_spef -corner $corner $out/6_final_$corner.spef
}

# Report timing at both corners and the clock tree
report_corners "ECO 2 extracted"
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/6_final_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 > $reports/6_final_hold.rpt
report_checks -corner slow -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 > $reports/6_final_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_drv.rpt
report_clock_tree $reports/6_final_clock.txt
