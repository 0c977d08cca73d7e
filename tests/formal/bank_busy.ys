# Bank busy until it writes a pushed entry
read_slang --top tsi_bank_busy gate/tsi_bank.sv tsi_bank_busy.sv
hierarchy -top tsi_bank_busy
proc
memory -nomap
memory_map
chformal -remove a:src=*tsi_bank.sv*
flatten
setundef -zero -init
opt_clean
