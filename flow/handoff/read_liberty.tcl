# Liberty view read back in the timer

set model $::env(HANDOFF_MODEL)
set views_dir $::env(HANDOFF_VIEWS)
lassign [lrange [split [file rootname [file tail $model]] _] 1 2] corner mode
puts "handoff-check: $model in OpenSTA, on the wrapper with tsi_$mode.sdc"

read_liberty $model
read_verilog $views_dir/check/tsi_chip.v
link_design tsi_chip
set tsi_corner $corner
read_sdc $views_dir/tsi_$mode.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
check_setup -verbose
report_checks -path_delay min_max -format end
