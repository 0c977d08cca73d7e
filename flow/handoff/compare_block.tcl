# Port timing of the block at one corner and mode

source flow/handoff/session.tcl
source flow/handoff/figures.tcl
set database $::env(HANDOFF_DB)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set out_dir $::env(HANDOFF_COMPARE_DIR)
file mkdir $out_dir

puts "handoff: block timing of $database at the $corner corner, mode $mode"
open_block $database [file rootname $database] $corner
read_mode constraints/$mode.sdc

# Time without derates, as the model is written
unset_timing_derate
write_figures $out_dir/${corner}_$mode.block [port_figures]
