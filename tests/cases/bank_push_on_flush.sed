# Store an entry on a flush, even in reset
s/^    assign push = push_valid && !flush;$/    assign push = push_valid || flush;/
