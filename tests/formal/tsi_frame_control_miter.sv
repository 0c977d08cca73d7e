// Frame control miter

module tsi_frame_control_miter (
    input         clk,
    input         rst_core_n,
    input         sync_accepted,
    input         frame_good_end,
    input         frame_page,
    input         scatter_enable,
    input         table_clearing,
    input         decoder_idle,
    input         fragment_idle,
    input         dispatch_idle,
    input  [3:0]  bank_idle,
    input  [3:0]  bank_write,
    input  [12:0] fragment_count
);

    // Original and mutant on the same inputs
    wire        gold_core_rst_n, gate_core_rst_n;
    wire        gold_scatter_start, gate_scatter_start;
    wire        gold_flush, gate_flush;
    wire        gold_scatter_page, gate_scatter_page;
    wire        gold_scatter_running, gate_scatter_running;
    wire        gold_frame_send, gate_frame_send;
    wire        gold_overrun, gate_overrun;
    wire        gold_scatter_done, gate_scatter_done;
    wire [12:0] gold_scatter_fragments, gate_scatter_fragments;
    wire [15:0] gold_scatter_cycles, gate_scatter_cycles;

    tsi_frame_control_slice_gold gold (
        .clk               (clk),
        .rst_core_n        (rst_core_n),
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
        .core_rst_n        (gold_core_rst_n),
        .scatter_start     (gold_scatter_start),
        .flush             (gold_flush),
        .scatter_page      (gold_scatter_page),
        .scatter_running   (gold_scatter_running),
        .frame_send        (gold_frame_send),
        .overrun           (gold_overrun),
        .scatter_done      (gold_scatter_done),
        .scatter_fragments (gold_scatter_fragments),
        .scatter_cycles    (gold_scatter_cycles)
    );

    tsi_frame_control_slice_gate gate (
        .clk               (clk),
        .rst_core_n        (rst_core_n),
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
        .core_rst_n        (gate_core_rst_n),
        .scatter_start     (gate_scatter_start),
        .flush             (gate_flush),
        .scatter_page      (gate_scatter_page),
        .scatter_running   (gate_scatter_running),
        .frame_send        (gate_frame_send),
        .overrun           (gate_overrun),
        .scatter_done      (gate_scatter_done),
        .scatter_fragments (gate_scatter_fragments),
        .scatter_cycles    (gate_scatter_cycles)
    );

    // Compare every output, the flush out of reset only
    always @(*) begin
        assert (gold_core_rst_n == gate_core_rst_n);
        assert (gold_scatter_start == gate_scatter_start);
        assert (!gold_core_rst_n || gold_flush == gate_flush);
        assert (gold_scatter_page == gate_scatter_page);
        assert (gold_scatter_running == gate_scatter_running);
        assert (gold_frame_send == gate_frame_send);
        assert (gold_overrun == gate_overrun);
        assert (gold_scatter_done == gate_scatter_done);
        assert (gold_scatter_fragments == gate_scatter_fragments);
        assert (gold_scatter_cycles == gate_scatter_cycles);
    end

endmodule
