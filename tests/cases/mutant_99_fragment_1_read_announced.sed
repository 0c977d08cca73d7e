# Mutant 99: the fragment stage announces a u_fragment_1 read with every lookup
s/^    assign table_read_next\[1\] = lookup \&\& held_entry\[2\];$/    assign table_read_next[1] = lookup \&\& 1'b1;/
