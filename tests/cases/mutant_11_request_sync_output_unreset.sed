# Mutant 11: the second flop of the table port's request synchronizer is never reset
/A request left high by the ring is ignored/,/^    );$/c\
    // A request left high by the ring is ignored after a core reset until it is seen low\
    logic request_meta;\
\
    always_ff @(posedge clk or negedge rst_n) begin\
        if (!rst_n) begin\
            request_meta <= 1'b1;\
        end else begin\
            request_meta <= bridge_req;\
        end\
    end\
\
    always_ff @(posedge clk) begin\
        request_seen <= request_meta;\
    end
