# Drive egr_data from the assembler without the idle mask
s/if (counted_stage\[5\] && send_stage\[5\]) begin/if (1'b1) begin/
