// Table request held until done

module tsi_table_port_hold (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        bridge_req,
    input  logic        bridge_write,
    input  logic [15:0] bridge_address,
    input  logic [15:0] bridge_wdata,
    input  logic        frame_good,
    input  logic        framing_error,
    input  logic        overrun,
    input  logic        fragment_limit,
    input  logic        scatter_done,
    input  logic [12:0] scatter_fragments,
    input  logic [15:0] scatter_cycles,
    input  logic        slot_done,
    input  logic        fragment_done,
    input  logic [63:0] slot_mask_dout,
    input  logic [63:0] slot_pointer_dout,
    input  logic [63:0] fragment_0_dout,
    input  logic [63:0] fragment_1_dout
);

    logic        bridge_ack;
    logic [15:0] bridge_rdata;
    logic        scatter_enable;
    logic        table_clearing;
    logic        slot_request;
    logic        slot_write;
    logic        slot_select;
    logic [8:0]  slot_word;
    logic [3:0]  slot_lanes;
    logic [15:0] slot_wdata;
    logic        fragment_request;
    logic        fragment_write;
    logic        fragment_select;
    logic [8:0]  fragment_word;
    logic [3:0]  fragment_lanes;
    logic [15:0] fragment_wdata;
    logic        slot_held = 1'b0;
    logic        fragment_held = 1'b0;

    tsi_table_port u_table_port (
        .clk               (clk),
        .rst_n             (rst_n),
        .bridge_req        (bridge_req),
        .bridge_write      (bridge_write),
        .bridge_address    (bridge_address),
        .bridge_wdata      (bridge_wdata),
        .bridge_ack        (bridge_ack),
        .bridge_rdata      (bridge_rdata),
        .scatter_enable    (scatter_enable),
        .table_clearing    (table_clearing),
        .frame_good        (frame_good),
        .framing_error     (framing_error),
        .overrun           (overrun),
        .fragment_limit    (fragment_limit),
        .scatter_done      (scatter_done),
        .scatter_fragments (scatter_fragments),
        .scatter_cycles    (scatter_cycles),
        .slot_request      (slot_request),
        .slot_write        (slot_write),
        .slot_select       (slot_select),
        .slot_word         (slot_word),
        .slot_lanes        (slot_lanes),
        .slot_wdata        (slot_wdata),
        .slot_done         (slot_done),
        .fragment_request  (fragment_request),
        .fragment_write    (fragment_write),
        .fragment_select   (fragment_select),
        .fragment_word     (fragment_word),
        .fragment_lanes    (fragment_lanes),
        .fragment_wdata    (fragment_wdata),
        .fragment_done     (fragment_done),
        .slot_mask_dout    (slot_mask_dout),
        .slot_pointer_dout (slot_pointer_dout),
        .fragment_0_dout   (fragment_0_dout),
        .fragment_1_dout   (fragment_1_dout)
    );

    // Check that a request stays up until an edge has seen its done
    always_ff @(posedge clk) begin
        slot_held <= rst_n && slot_request && !slot_done;
        fragment_held <= rst_n && fragment_request && !fragment_done;
    end

    always_comb begin
        if (rst_n) begin
            assert (!slot_held || slot_request);
            assert (!fragment_held || fragment_request);
        end
    end

endmodule
