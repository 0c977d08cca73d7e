# Two banks whose flush differs only in reset, from a start of zeros
read_slang --top tsi_bank_flush gate/tsi_bank.sv tsi_bank_flush.sv
hierarchy -top tsi_bank_flush
proc
memory -nomap
memory_map
chformal -remove a:src=*tsi_bank.sv*
flatten
setundef -zero -init
opt_clean
