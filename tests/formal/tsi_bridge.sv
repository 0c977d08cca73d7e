// Ring node and table port slice

module tsi_bridge (
    input  logic        clk_core,
    input  logic        clk_ring,
    input  logic        rst_core_n,
    input  logic        rst_ring_n,

    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_marker,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_marker,

    output logic        scatter_enable,
    output logic        table_clearing,
    output logic [7:0]  idle_code,
    output logic        gap_fill,
    input  logic        frame_good,
    input  logic        framing_error,
    input  logic        overrun,
    input  logic        fragment_limit,
    input  logic        scatter_done,
    input  logic [12:0] scatter_fragments,
    input  logic [15:0] scatter_cycles,

    output logic        slot_request,
    input  logic        slot_read_next,
    output logic        slot_stall,
    output logic        slot_mask_access,
    output logic        slot_pointer_access,
    output logic [8:0]  slot_word,

    output logic        fragment_request,
    input  logic [1:0]  fragment_read_next,
    output logic [1:0]  fragment_stall,
    output logic [1:0]  fragment_access,
    output logic [8:0]  fragment_word,

    output logic        table_write,
    output logic [3:0]  table_lanes,
    output logic [15:0] table_wdata,

    input  logic [63:0] slot_mask_dout,
    input  logic [63:0] slot_pointer_dout,
    input  logic [63:0] fragment_0_dout,
    input  logic [63:0] fragment_1_dout
);

    logic        core_rst_n;
    logic        ring_rst_n;
    logic        bridge_req;
    logic        bridge_write;
    logic [15:0] bridge_address;
    logic [15:0] bridge_wdata;
    logic        bridge_ack;
    logic [15:0] bridge_rdata;

    // Resets, in the functional mode
    tsi_reset_sync u_reset_sync_core (
        .clk         (clk_core),
        .async_rst_n (rst_core_n),
        .test_mode   (1'b0),
        .sync_rst_n  (core_rst_n)
    );

    tsi_reset_sync u_reset_sync_ring (
        .clk         (clk_ring),
        .async_rst_n (rst_ring_n),
        .test_mode   (1'b0),
        .sync_rst_n  (ring_rst_n)
    );

    // Ring node and table port as the block joins them
    tsi_ring #(
        .NODE_ID (6'd1)
    ) u_ring (
        .clk             (clk_ring),
        .rst_n           (ring_rst_n),
        .rst_core_n      (rst_core_n),
        .test_mode       (1'b0),
        .ring_in_data    (ring_in_data),
        .ring_in_marker  (ring_in_marker),
        .ring_out_data   (ring_out_data),
        .ring_out_marker (ring_out_marker),
        .bridge_req      (bridge_req),
        .bridge_write    (bridge_write),
        .bridge_address  (bridge_address),
        .bridge_wdata    (bridge_wdata),
        .bridge_ack      (bridge_ack),
        .bridge_rdata    (bridge_rdata)
    );

    tsi_table_port u_table_port (
        .clk                 (clk_core),
        .rst_n               (core_rst_n),
        .bridge_req          (bridge_req),
        .bridge_write        (bridge_write),
        .bridge_address      (bridge_address),
        .bridge_wdata        (bridge_wdata),
        .bridge_ack          (bridge_ack),
        .bridge_rdata        (bridge_rdata),
        .scatter_enable      (scatter_enable),
        .table_clearing      (table_clearing),
        .idle_code           (idle_code),
        .gap_fill            (gap_fill),
        .frame_good          (frame_good),
        .framing_error       (framing_error),
        .overrun             (overrun),
        .fragment_limit      (fragment_limit),
        .scatter_done        (scatter_done),
        .scatter_fragments   (scatter_fragments),
        .scatter_cycles      (scatter_cycles),
        .slot_request        (slot_request),
        .slot_read_next      (slot_read_next),
        .slot_stall          (slot_stall),
        .slot_mask_access    (slot_mask_access),
        .slot_pointer_access (slot_pointer_access),
        .slot_word           (slot_word),
        .fragment_request    (fragment_request),
        .fragment_read_next  (fragment_read_next),
        .fragment_stall      (fragment_stall),
        .fragment_access     (fragment_access),
        .fragment_word       (fragment_word),
        .table_write         (table_write),
        .table_lanes         (table_lanes),
        .table_wdata         (table_wdata),
        .slot_mask_dout      (slot_mask_dout),
        .slot_pointer_dout   (slot_pointer_dout),
        .fragment_0_dout     (fragment_0_dout),
        .fragment_1_dout     (fragment_1_dout)
    );

endmodule
