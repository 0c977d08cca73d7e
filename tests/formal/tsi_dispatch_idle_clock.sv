// Clock for the frame control and decoder region pair

module tsi_dispatch_idle_clock (
    input         rst_core_n,
    input         sync_accepted,
    input         frame_good_end,
    input         frame_page,
    input         scatter_enable,
    input         table_clearing,
    input  [3:0]  bank_idle,
    input  [3:0]  bank_write,
    input         page_write_now,
    input  [63:0] page_read_data,
    input  [63:0] slot_mask_dout,
    input  [63:0] slot_pointer_dout,
    input  [63:0] fragment_0_dout,
    input  [63:0] fragment_1_dout,
    input         slot_stall,
    input  [1:0]  fragment_stall,
    input  [3:0]  bank_ready
);

    // One step is half a clk_core period
    reg clk_core = 1'b0;

    always @($global_clock) begin
        clk_core <= !clk_core;
    end

    tsi_dispatch_idle pair (
        .clk_core          (clk_core),
        .rst_core_n        (rst_core_n),
        .sync_accepted     (sync_accepted),
        .frame_good_end    (frame_good_end),
        .frame_page        (frame_page),
        .scatter_enable    (scatter_enable),
        .table_clearing    (table_clearing),
        .bank_idle         (bank_idle),
        .bank_write        (bank_write),
        .page_write_now    (page_write_now),
        .page_read_data    (page_read_data),
        .slot_mask_dout    (slot_mask_dout),
        .slot_pointer_dout (slot_pointer_dout),
        .fragment_0_dout   (fragment_0_dout),
        .fragment_1_dout   (fragment_1_dout),
        .slot_stall        (slot_stall),
        .fragment_stall    (fragment_stall),
        .bank_ready        (bank_ready)
    );

endmodule
