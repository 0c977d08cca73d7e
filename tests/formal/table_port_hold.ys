# Table request held until done
read_slang --top tsi_table_port_hold gate/tsi_sync_bit.sv gate/tsi_table_port.sv tsi_table_port_hold.sv
hierarchy -top tsi_table_port_hold
proc
memory -nomap
memory_map
chformal -remove a:src=*tsi_table_port.sv*
flatten
setundef -zero -init
opt_clean
