# Hold every bank gate open
s/assign gate_enable = !idle;/assign gate_enable = 1'b1;/
