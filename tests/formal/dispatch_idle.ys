# Frame control and decoder region, original dispatcher against the mutant, from a start of zeros
read_slang --top tsi_dispatch_idle sg13g2_slgcp_1.sv gold/tsi_reset_sync.sv gold/tsi_clock_gate.sv gold/tsi_frame_control.sv gold/tsi_decoder.sv gold/tsi_fragment.sv gold/tsi_dispatch.sv gate/tsi_dispatch_gate.sv tsi_dispatch_idle.sv
hierarchy -top tsi_dispatch_idle
proc
memory -nomap
memory_map
chformal -remove a:src=*gold/* a:src=*gate/*
read_verilog -formal -sv tsi_dispatch_idle_clock.sv
prep -top tsi_dispatch_idle_clock
flatten
setundef -zero -init
opt_clean
