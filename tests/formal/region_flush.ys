# Two decoder regions whose flush differs only in reset, from a start of zeros
read_slang --top tsi_region_flush sg13g2_slgcp_1.sv gate/tsi_clock_gate.sv gate/tsi_decoder.sv gate/tsi_fragment.sv gate/tsi_dispatch.sv tsi_region_flush.sv
hierarchy -top tsi_region_flush
proc
memory -nomap
memory_map
chformal -remove a:src=*tsi_decoder.sv* a:src=*tsi_fragment.sv* a:src=*tsi_dispatch.sv*
read_verilog -formal -sv tsi_region_flush_clock.sv
prep -top tsi_region_flush_clock
flatten
setundef -zero -init
opt_clean
