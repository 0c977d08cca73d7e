# Hold the decoder gate open
s/assign decoder_gate_enable = .*;/assign decoder_gate_enable = 1'b1;/
