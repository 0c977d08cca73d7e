# Mutant 0: the table port's request synchronizer never sees the core reset
/ u_req_sync (/,/);/s/\.rst_n (rst_n),/.rst_n (1'b1),/
