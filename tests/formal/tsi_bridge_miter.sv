// Ring node and table port miter

module tsi_bridge_miter (
    input         rst_core_n,
    input         rst_ring_n,
    input         ring_toggle,
    input  [7:0]  ring_in_data,
    input         ring_in_marker,
    input         frame_good,
    input         framing_error,
    input         overrun,
    input         fragment_limit,
    input         scatter_done,
    input  [12:0] scatter_fragments,
    input  [15:0] scatter_cycles,
    input         slot_done,
    input         fragment_done,
    input  [63:0] slot_mask_dout,
    input  [63:0] slot_pointer_dout,
    input  [63:0] fragment_0_dout,
    input  [63:0] fragment_1_dout
);

    // One step is half a clk_core period. A clk_ring edge falls on a clk_core falling edge,
    // at least four steps after the last one: 20 ns of clk_ring always holds two clk_core rising
    // edges (2 x 8.696 ns), so every order of the two clocks' edges that silicon can show is kept.
    reg       clk_core = 1'b0;
    reg       clk_ring = 1'b0;
    reg [2:0] ring_steps = 3'd0;

    always @($global_clock) begin
        clk_core <= !clk_core;
        if (clk_core && ring_toggle && ring_steps >= 3'd3) begin
            clk_ring <= !clk_ring;
            ring_steps <= 3'd0;
        end else if (ring_steps != 3'd7) begin
            ring_steps <= ring_steps + 3'd1;
        end
    end

    // Original and mutant on the same inputs
    wire [7:0]  gold_ring_out_data, gate_ring_out_data;
    wire        gold_ring_out_marker, gate_ring_out_marker;
    wire        gold_scatter_enable, gate_scatter_enable;
    wire        gold_table_clearing, gate_table_clearing;
    wire        gold_slot_request, gate_slot_request;
    wire        gold_slot_write, gate_slot_write;
    wire        gold_slot_select, gate_slot_select;
    wire [8:0]  gold_slot_word, gate_slot_word;
    wire [3:0]  gold_slot_lanes, gate_slot_lanes;
    wire [15:0] gold_slot_wdata, gate_slot_wdata;
    wire        gold_fragment_request, gate_fragment_request;
    wire        gold_fragment_write, gate_fragment_write;
    wire        gold_fragment_select, gate_fragment_select;
    wire [8:0]  gold_fragment_word, gate_fragment_word;
    wire [3:0]  gold_fragment_lanes, gate_fragment_lanes;
    wire [15:0] gold_fragment_wdata, gate_fragment_wdata;

    tsi_bridge_gold gold (
        .clk_core          (clk_core),
        .clk_ring          (clk_ring),
        .rst_core_n        (rst_core_n),
        .rst_ring_n        (rst_ring_n),
        .ring_in_data      (ring_in_data),
        .ring_in_marker    (ring_in_marker),
        .ring_out_data     (gold_ring_out_data),
        .ring_out_marker   (gold_ring_out_marker),
        .scatter_enable    (gold_scatter_enable),
        .table_clearing    (gold_table_clearing),
        .frame_good        (frame_good),
        .framing_error     (framing_error),
        .overrun           (overrun),
        .fragment_limit    (fragment_limit),
        .scatter_done      (scatter_done),
        .scatter_fragments (scatter_fragments),
        .scatter_cycles    (scatter_cycles),
        .slot_request      (gold_slot_request),
        .slot_write        (gold_slot_write),
        .slot_select       (gold_slot_select),
        .slot_word         (gold_slot_word),
        .slot_lanes        (gold_slot_lanes),
        .slot_wdata        (gold_slot_wdata),
        .slot_done         (slot_done),
        .fragment_request  (gold_fragment_request),
        .fragment_write    (gold_fragment_write),
        .fragment_select   (gold_fragment_select),
        .fragment_word     (gold_fragment_word),
        .fragment_lanes    (gold_fragment_lanes),
        .fragment_wdata    (gold_fragment_wdata),
        .fragment_done     (fragment_done),
        .slot_mask_dout    (slot_mask_dout),
        .slot_pointer_dout (slot_pointer_dout),
        .fragment_0_dout   (fragment_0_dout),
        .fragment_1_dout   (fragment_1_dout)
    );

    tsi_bridge_gate gate (
        .clk_core          (clk_core),
        .clk_ring          (clk_ring),
        .rst_core_n        (rst_core_n),
        .rst_ring_n        (rst_ring_n),
        .ring_in_data      (ring_in_data),
        .ring_in_marker    (ring_in_marker),
        .ring_out_data     (gate_ring_out_data),
        .ring_out_marker   (gate_ring_out_marker),
        .scatter_enable    (gate_scatter_enable),
        .table_clearing    (gate_table_clearing),
        .frame_good        (frame_good),
        .framing_error     (framing_error),
        .overrun           (overrun),
        .fragment_limit    (fragment_limit),
        .scatter_done      (scatter_done),
        .scatter_fragments (scatter_fragments),
        .scatter_cycles    (scatter_cycles),
        .slot_request      (gate_slot_request),
        .slot_write        (gate_slot_write),
        .slot_select       (gate_slot_select),
        .slot_word         (gate_slot_word),
        .slot_lanes        (gate_slot_lanes),
        .slot_wdata        (gate_slot_wdata),
        .slot_done         (slot_done),
        .fragment_request  (gate_fragment_request),
        .fragment_write    (gate_fragment_write),
        .fragment_select   (gate_fragment_select),
        .fragment_word     (gate_fragment_word),
        .fragment_lanes    (gate_fragment_lanes),
        .fragment_wdata    (gate_fragment_wdata),
        .fragment_done     (fragment_done),
        .slot_mask_dout    (slot_mask_dout),
        .slot_pointer_dout (slot_pointer_dout),
        .fragment_0_dout   (fragment_0_dout),
        .fragment_1_dout   (fragment_1_dout)
    );

    // Compare every output of the slice in every step
    always @(*) begin
        assert (gold_ring_out_data == gate_ring_out_data);
        assert (gold_ring_out_marker == gate_ring_out_marker);
        assert (gold_scatter_enable == gate_scatter_enable);
        assert (gold_table_clearing == gate_table_clearing);
        assert (gold_slot_request == gate_slot_request);
        assert (gold_slot_write == gate_slot_write);
        assert (gold_slot_select == gate_slot_select);
        assert (gold_slot_word == gate_slot_word);
        assert (gold_slot_lanes == gate_slot_lanes);
        assert (gold_slot_wdata == gate_slot_wdata);
        assert (gold_fragment_request == gate_fragment_request);
        assert (gold_fragment_write == gate_fragment_write);
        assert (gold_fragment_select == gate_fragment_select);
        assert (gold_fragment_word == gate_fragment_word);
        assert (gold_fragment_lanes == gate_fragment_lanes);
        assert (gold_fragment_wdata == gate_fragment_wdata);
    end

endmodule
