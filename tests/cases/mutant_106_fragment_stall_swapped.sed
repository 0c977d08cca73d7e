# Mutant 106: the fragment stall goes to the macro that the access does not wait for
s/fragment_waited >= WAIT_LIMIT \&\& fragment_select == 1'(memory);$/fragment_waited >= WAIT_LIMIT \&\& !fragment_select == 1'(memory);/
