# Mutant 93: the flush register is never reset
/^            flush <= 1'b0;$/d
/^            flush <= overrun_now;$/d
/^    \/\/ Mark finished pages/i\
    always_ff @(posedge clk) begin\
        flush <= overrun_now;\
    end\

