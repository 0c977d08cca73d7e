# Drop the gates section from a flow clock report
/^gates /d
/^  u_gate_/d
