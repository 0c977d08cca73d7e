# Delay the slot strobes without a reset, as release 1.4 did
/^    \/\/ Delay the slot strobes$/,/^    always_ff @(posedge clk) begin$/c\
    // Delay the slot strobes\
    always_ff @(posedge clk) begin\
        valid_stage <= {valid_stage[4:2], slot_valid};\
        sync_stage <= {sync_stage[4:2], slot_sync};
