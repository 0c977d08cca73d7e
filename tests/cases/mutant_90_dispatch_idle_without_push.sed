# Mutant 90: the dispatcher reports idle with a push still in its output register
s/^    assign idle = near_valid == '0 && push_valid == '0;$/    assign idle = near_valid == '0 \&\& 1'b1;/
