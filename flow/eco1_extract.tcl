# ECO 1 extraction and timing

source flow/open.tcl
source flow/report.tcl
set stage $::env(EXTRACT_STAGE)
open_design build/eco1/flow/$stage.odb
set reports build/eco1/flow/reports
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]

# Extract with the platform's rules. Extraction reorders the wires in memory
# and can break them, so this session never writes the database.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/eco1/flow/$stage.spef

# Write the corners' copies with the capacitance unit scaled, as sign-off
# scales its own extraction
set channel [open build/eco1/flow/$stage.spef]
set text [read $channel]
close $channel
foreach {corner factor} {slow 1.12 fast 0.88} {
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $factor PF" scaled]} {
    error "flow: no *C_UNIT 1 PF line in build/eco1/flow/$stage.spef"
  }
  set channel [open build/eco1/flow/${stage}_$corner.spef w]
  puts -nonewline $channel $scaled
  close $channel
  read_spef -corner $corner build/eco1/flow/${stage}_$corner.spef
}

# Report timing at both corners and the clock tree
report_corners "$stage extracted"
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 > $reports/${stage}_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 > $reports/${stage}_hold.rpt
report_checks -corner slow -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 > $reports/${stage}_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_drv.rpt
report_clock_tree $reports/${stage}_clock.txt
