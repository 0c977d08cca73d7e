# Drop the decoder gate from the open shares
/^GATE u_gate_decoder /d
