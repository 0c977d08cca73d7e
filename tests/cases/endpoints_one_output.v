// One flop and one output port

module endpoints_one_output (
    input  wire clk,
    input  wire rst_n,
    input  wire d,
    output wire q
);

    sg13g2_dfrbp_1 u_flop (
        .CLK     (clk),
        .RESET_B (rst_n),
        .D       (d),
        .Q       (q),
        .Q_N     ()
    );

endmodule
