# Mutant 27: a slot table access stays pending in its done cycle
s/^    assign slot_pending = slot_request \&\& !slot_mask_access \&\& !slot_pointer_access \&\& !slot_done;$/    assign slot_pending = slot_request \&\& !slot_mask_access \&\& !slot_pointer_access \&\& 1'b1;/
