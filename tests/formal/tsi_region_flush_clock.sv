// Clock for the two decoder regions

module tsi_region_flush_clock (
    input         rst_n,
    input         flush_low,
    input         flush_high,
    input         region_enable,
    input         scatter_start,
    input         scatter_page,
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
    reg clk = 1'b0;

    always @($global_clock) begin
        clk <= !clk;
    end

    tsi_region_flush regions (
        .clk               (clk),
        .rst_n             (rst_n),
        .flush_low         (flush_low),
        .flush_high        (flush_high),
        .region_enable     (region_enable),
        .scatter_start     (scatter_start),
        .scatter_page      (scatter_page),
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
