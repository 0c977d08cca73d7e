# Ring node and table port, original and mutant
read_slang --top tsi_bridge gold/tsi_sync_bit.sv gold/tsi_reset_sync.sv gold/tsi_ring.sv gold/tsi_table_port.sv tsi_bridge.sv
hierarchy -top tsi_bridge
proc
memory -nomap
memory_map
chformal -remove
flatten
rename tsi_bridge tsi_bridge_gold
design -stash gold

read_slang --top tsi_bridge gate/tsi_sync_bit.sv gate/tsi_reset_sync.sv gate/tsi_ring.sv gate/tsi_table_port.sv tsi_bridge.sv
hierarchy -top tsi_bridge
proc
memory -nomap
memory_map
chformal -remove
flatten
rename tsi_bridge tsi_bridge_gate
design -stash gate

# Join both under the miter, from a start of zeros, and merge what they share
design -copy-from gold -as tsi_bridge_gold tsi_bridge_gold
design -copy-from gate -as tsi_bridge_gate tsi_bridge_gate
read_verilog -formal -sv tsi_bridge_miter.sv
prep -top tsi_bridge_miter
flatten
setundef -zero -init
opt_clean
opt -full
opt_merge -share_all
opt_clean
