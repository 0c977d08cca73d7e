# Drop bank 3's gate from a flow clock report
/^  u_gate_bank3\./d
