// Frame control slice

module tsi_frame_control_slice (
    input  logic        clk,
    input  logic        rst_core_n,
    output logic        core_rst_n,
    input  logic        sync_accepted,
    input  logic        frame_good_end,
    input  logic        frame_page,
    input  logic        scatter_enable,
    input  logic        table_clearing,
    input  logic        decoder_idle,
    input  logic        fragment_idle,
    input  logic        dispatch_idle,
    input  logic [3:0]  bank_idle,
    input  logic [3:0]  bank_write,
    input  logic [12:0] fragment_count,
    output logic        scatter_start,
    output logic        flush,
    output logic        scatter_page,
    output logic        scatter_running,
    output logic        frame_send,
    output logic        overrun,
    output logic        scatter_done,
    output logic [12:0] scatter_fragments,
    output logic [15:0] scatter_cycles
);

    // Reset, in the functional mode
    tsi_reset_sync u_reset_sync_core (
        .clk         (clk),
        .async_rst_n (rst_core_n),
        .test_mode   (1'b0),
        .sync_rst_n  (core_rst_n)
    );

    tsi_frame_control u_frame_control (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .sync_accepted     (sync_accepted),
        .frame_good_end    (frame_good_end),
        .frame_page        (frame_page),
        .scatter_enable    (scatter_enable),
        .table_clearing    (table_clearing),
        .decoder_idle      (decoder_idle),
        .fragment_idle     (fragment_idle),
        .dispatch_idle     (dispatch_idle),
        .bank_idle         (bank_idle),
        .bank_write        (bank_write),
        .fragment_count    (fragment_count),
        .scatter_start     (scatter_start),
        .flush             (flush),
        .scatter_page      (scatter_page),
        .scatter_running   (scatter_running),
        .frame_send        (frame_send),
        .overrun           (overrun),
        .scatter_done      (scatter_done),
        .scatter_fragments (scatter_fragments),
        .scatter_cycles    (scatter_cycles)
    );

endmodule
