# Release each synchronized reset one edge late
s/logic \[1:0\] stages;/logic [2:0] stages;/
s/stages <= 2'b00;/stages <= 3'b000;/
s/stages <= {stages\[0\], 1'b1};/stages <= {stages[1:0], 1'b1};/
s/assign sync_rst_n = stages\[1\] | test_mode;/assign sync_rst_n = stages[2] | test_mode;/
