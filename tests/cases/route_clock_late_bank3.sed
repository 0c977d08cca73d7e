# Make bank 3's gate clock pin late at global route
s/^\(  u_gate_bank3\.[^ ]*  *\)[0-9.]* ns/\11.500 ns/
