# Never stall the fragment stage for a waiting fragment table access
s/^            fragment_stall\[memory\] = fragment_pending \&\& fragment_waited >= WAIT_LIMIT \&\& fragment_select == 1'(memory);$/            fragment_stall[memory] = 1'b0;/
