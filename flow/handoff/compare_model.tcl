# Port timing of the model at one corner and mode

source flow/handoff/figures.tcl
source flow/handoff/wrapper.tcl
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set views_dir $::env(HANDOFF_VIEWS)
set out_dir $::env(HANDOFF_COMPARE_DIR)
set model [expr {[info exists ::env(HANDOFF_MODEL)] ? $::env(HANDOFF_MODEL) : "$views_dir/tsi_${corner}_$mode.lib"}]
file mkdir $out_dir
puts "handoff: model timing of $model with $views_dir/tsi_$mode.sdc"

# Wrap the block in a top of the same ports
set wrapper $out_dir/tsi_chip_${corner}_$mode.v
write_wrapper $views_dir/tsi.v $wrapper

# Read the model and the wrapper
read_liberty $model
read_verilog $wrapper
link_design tsi_chip

# Read the hand-off constraints with the clocks propagated to the block's pins
set tsi_corner $corner
read_sdc $views_dir/tsi_$mode.sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
write_figures $out_dir/${corner}_$mode.model [port_figures]
