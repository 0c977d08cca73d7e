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
    input         slot_read_next,
    input  [1:0]  fragment_read_next,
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

    // Hold every core reset over at least 8 clk_ring rising edges, which its minimum length of
    // 320 ns gives at 25 MHz. The ring node sees a core reset only at its third ring edge, so a
    // shorter reset can end before the node has withdrawn its request.
    reg       ring_before = 1'b0;
    reg       core_reset_released = 1'b0;
    reg [3:0] reset_ring_edges = 4'd0;

    always @($global_clock) begin
        ring_before <= clk_ring;
        core_reset_released <= rst_core_n;
        if (rst_core_n) begin
            reset_ring_edges <= 4'd0;
        end else if (clk_ring && !ring_before && reset_ring_edges != 4'd8) begin
            reset_ring_edges <= reset_ring_edges + 4'd1;
        end
    end

    always @(*) begin
        if (rst_core_n && !core_reset_released) begin
            assume (reset_ring_edges == 4'd8);
        end
    end

    // Original and mutant on the same inputs
    wire [7:0]  gold_ring_out_data, gate_ring_out_data;
    wire        gold_ring_out_marker, gate_ring_out_marker;
    wire        gold_scatter_enable, gate_scatter_enable;
    wire        gold_table_clearing, gate_table_clearing;
    wire [7:0]  gold_idle_code, gate_idle_code;
    wire        gold_gap_fill, gate_gap_fill;
    wire        gold_slot_request, gate_slot_request;
    wire        gold_slot_stall, gate_slot_stall;
    wire        gold_slot_mask_access, gate_slot_mask_access;
    wire        gold_slot_pointer_access, gate_slot_pointer_access;
    wire [8:0]  gold_slot_word, gate_slot_word;
    wire        gold_fragment_request, gate_fragment_request;
    wire [1:0]  gold_fragment_stall, gate_fragment_stall;
    wire [1:0]  gold_fragment_access, gate_fragment_access;
    wire [8:0]  gold_fragment_word, gate_fragment_word;
    wire        gold_table_write, gate_table_write;
    wire [3:0]  gold_table_lanes, gate_table_lanes;
    wire [15:0] gold_table_wdata, gate_table_wdata;

    tsi_bridge_gold gold (
        .clk_core            (clk_core),
        .clk_ring            (clk_ring),
        .rst_core_n          (rst_core_n),
        .rst_ring_n          (rst_ring_n),
        .ring_in_data        (ring_in_data),
        .ring_in_marker      (ring_in_marker),
        .ring_out_data       (gold_ring_out_data),
        .ring_out_marker     (gold_ring_out_marker),
        .scatter_enable      (gold_scatter_enable),
        .table_clearing      (gold_table_clearing),
        .idle_code           (gold_idle_code),
        .gap_fill            (gold_gap_fill),
        .frame_good          (frame_good),
        .framing_error       (framing_error),
        .overrun             (overrun),
        .fragment_limit      (fragment_limit),
        .scatter_done        (scatter_done),
        .scatter_fragments   (scatter_fragments),
        .scatter_cycles      (scatter_cycles),
        .slot_request        (gold_slot_request),
        .slot_read_next      (slot_read_next),
        .slot_stall          (gold_slot_stall),
        .slot_mask_access    (gold_slot_mask_access),
        .slot_pointer_access (gold_slot_pointer_access),
        .slot_word           (gold_slot_word),
        .fragment_request    (gold_fragment_request),
        .fragment_read_next  (fragment_read_next),
        .fragment_stall      (gold_fragment_stall),
        .fragment_access     (gold_fragment_access),
        .fragment_word       (gold_fragment_word),
        .table_write         (gold_table_write),
        .table_lanes         (gold_table_lanes),
        .table_wdata         (gold_table_wdata),
        .slot_mask_dout      (slot_mask_dout),
        .slot_pointer_dout   (slot_pointer_dout),
        .fragment_0_dout     (fragment_0_dout),
        .fragment_1_dout     (fragment_1_dout)
    );

    tsi_bridge_gate gate (
        .clk_core            (clk_core),
        .clk_ring            (clk_ring),
        .rst_core_n          (rst_core_n),
        .rst_ring_n          (rst_ring_n),
        .ring_in_data        (ring_in_data),
        .ring_in_marker      (ring_in_marker),
        .ring_out_data       (gate_ring_out_data),
        .ring_out_marker     (gate_ring_out_marker),
        .scatter_enable      (gate_scatter_enable),
        .table_clearing      (gate_table_clearing),
        .idle_code           (gate_idle_code),
        .gap_fill            (gate_gap_fill),
        .frame_good          (frame_good),
        .framing_error       (framing_error),
        .overrun             (overrun),
        .fragment_limit      (fragment_limit),
        .scatter_done        (scatter_done),
        .scatter_fragments   (scatter_fragments),
        .scatter_cycles      (scatter_cycles),
        .slot_request        (gate_slot_request),
        .slot_read_next      (slot_read_next),
        .slot_stall          (gate_slot_stall),
        .slot_mask_access    (gate_slot_mask_access),
        .slot_pointer_access (gate_slot_pointer_access),
        .slot_word           (gate_slot_word),
        .fragment_request    (gate_fragment_request),
        .fragment_read_next  (fragment_read_next),
        .fragment_stall      (gate_fragment_stall),
        .fragment_access     (gate_fragment_access),
        .fragment_word       (gate_fragment_word),
        .table_write         (gate_table_write),
        .table_lanes         (gate_table_lanes),
        .table_wdata         (gate_table_wdata),
        .slot_mask_dout      (slot_mask_dout),
        .slot_pointer_dout   (slot_pointer_dout),
        .fragment_0_dout     (fragment_0_dout),
        .fragment_1_dout     (fragment_1_dout)
    );

    // Compare every output of the slice in every step
    always @(*) begin
        assert (gold_ring_out_data == gate_ring_out_data);
        assert (gold_ring_out_marker == gate_ring_out_marker);
        assert (gold_scatter_enable == gate_scatter_enable);
        assert (gold_table_clearing == gate_table_clearing);
        assert (gold_idle_code == gate_idle_code);
        assert (gold_gap_fill == gate_gap_fill);
        assert (gold_slot_request == gate_slot_request);
        assert (gold_slot_stall == gate_slot_stall);
        assert (gold_slot_mask_access == gate_slot_mask_access);
        assert (gold_slot_pointer_access == gate_slot_pointer_access);
        assert (gold_slot_word == gate_slot_word);
        assert (gold_fragment_request == gate_fragment_request);
        assert (gold_fragment_stall == gate_fragment_stall);
        assert (gold_fragment_access == gate_fragment_access);
        assert (gold_fragment_word == gate_fragment_word);
        assert (gold_table_write == gate_table_write);
        assert (gold_table_lanes == gate_table_lanes);
        assert (gold_table_wdata == gate_table_wdata);
    end

endmodule
