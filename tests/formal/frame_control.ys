# Frame control, original and mutant
read_slang --top tsi_frame_control_slice gold/tsi_reset_sync.sv gold/tsi_frame_control.sv tsi_frame_control_slice.sv
hierarchy -top tsi_frame_control_slice
proc
memory -nomap
memory_map
chformal -remove
flatten
rename tsi_frame_control_slice tsi_frame_control_slice_gold
design -stash gold

read_slang --top tsi_frame_control_slice gate/tsi_reset_sync.sv gate/tsi_frame_control.sv tsi_frame_control_slice.sv
hierarchy -top tsi_frame_control_slice
proc
memory -nomap
memory_map
chformal -remove
flatten
rename tsi_frame_control_slice tsi_frame_control_slice_gate
design -stash gate

# Join both under the miter, from a start of zeros, and merge what they share
design -copy-from gold -as tsi_frame_control_slice_gold tsi_frame_control_slice_gold
design -copy-from gate -as tsi_frame_control_slice_gate tsi_frame_control_slice_gate
read_verilog -formal -sv tsi_frame_control_miter.sv
prep -top tsi_frame_control_miter
flatten
setundef -zero -init
opt_clean
opt -full
opt_merge -share_all
opt_clean
