# Send 8'hFF in every gap whatever gap_fill holds
s/end else if (valid_stage\[5\] || gap_fill) begin/end else if (valid_stage[5]) begin/
