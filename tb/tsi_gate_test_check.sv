// Gate test enable check

module tsi_gate_test_check (
    input logic clk,
    input logic test_enable
);

    int released_edges = 0;

    // Count the core edges since rst_core_n rose
    always @(posedge clk) begin
        released_edges = tsi_tb.rst_core_n ? released_edges + 1 : 0;
    end

    // Check that no gate is forced open in the functional mode once the synchronizer has
    // released the core at its second edge, since the region would then clock without work
    always @(negedge clk) begin
        if (test_enable && tsi_tb.rst_core_n && !tsi_tb.test_mode && !tsi_tb.scan_en && released_edges >= 3) begin
            $error("gate test enable high in the functional mode, %0d core edges after the reset", released_edges);
        end
    end

endmodule

// Bind the check into every regional gate cell, which keeps its name when the block is flattened
bind sg13g2_slgcp_1 tsi_gate_test_check u_test_check (
    .clk         (CLK),
    .test_enable (SCE)
);
