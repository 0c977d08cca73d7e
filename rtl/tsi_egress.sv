// Egress assembler

module tsi_egress (
    input  logic             clk,
    input  logic             gated_clk,
    input  logic             rst_n,

    input  logic             slot_valid,
    input  logic             slot_sync,
    input  logic             slot_counted,
    input  logic             group_start,
    input  logic [7:0]       group_address,
    input  logic             frame_send,
    input  logic [7:0]       idle_code,

    output logic             announce,
    output logic             read_select,
    output logic [7:0]       read_address,
    output logic             clear_select,
    output logic [7:0]       clear_address,
    output logic [7:0]       frame_idle_code,
    input  logic [3:0][31:0] bank_read_data,

    output logic             gate_enable,

    output logic [7:0]       egr_data,
    output logic             egr_valid,
    output logic             egr_sync
);

    logic [5:2]        valid_stage;
    logic [5:2]        sync_stage;
    logic [5:2]        counted_stage;
    logic [5:2]        start_stage;
    logic [5:3]        send_stage;

    logic [7:0]        announce_address;
    logic              read_pending;
    logic [7:0]        pending_address;
    logic [3:0][31:0]  captured;
    logic [3:0][29:0]  remaining;
    logic [7:0]        octet;

    // Delay the slot strobes
    always_ff @(posedge clk) begin
        valid_stage <= {valid_stage[4:2], slot_valid};
        sync_stage <= {sync_stage[4:2], slot_sync};
        counted_stage <= {counted_stage[4:2], slot_counted};
        start_stage <= {start_stage[4:2], group_start};
        send_stage <= {send_stage[4:3], frame_send};
    end

    // Read each group when its first slot arrives, which the six-cycle egress delay covers.
    // Announce the read two edges ahead so that every bank skips its own read at that edge,
    // which leaves its write slot free for the clear two edges later.
    always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
            announce <= 1'b0;
            read_select <= 1'b0;
            read_pending <= 1'b0;
            clear_select <= 1'b0;
        end else begin
            announce <= group_start;
            read_select <= announce;
            read_pending <= read_select;
            clear_select <= read_pending;
        end
    end

    always_ff @(posedge gated_clk) begin
        announce_address <= group_address;
        read_address <= announce_address;
        pending_address <= read_address;
        clear_address <= pending_address;
        captured <= bank_read_data;
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank

        // Select the bank's two bits of the slot
        assign octet[2*bank +: 2] = start_stage[5] ? captured[bank][1:0] : remaining[bank][1:0];

        // Shift the group along
        always_ff @(posedge gated_clk) begin
            if (counted_stage[5]) begin
                if (start_stage[5]) begin
                    remaining[bank] <= captured[bank][31:2];
                end else begin
                    remaining[bank] <= {2'b11, remaining[bank][29:2]};
                end
            end
        end

    end

    assign gate_enable = group_start || announce || read_select || read_pending || clear_select || counted_stage[5];

    // Take the frame's idle code one edge ahead of the sync slot, so that the whole frame
    // carries one code, its first slot included
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_idle_code <= 8'hFF;
        end else if (sync_stage[4]) begin
            frame_idle_code <= idle_code;
        end
    end

    // Drive the output
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            egr_data <= 8'hFF;
            egr_valid <= 1'b0;
            egr_sync <= 1'b0;
        end else begin
            if (counted_stage[5] && send_stage[5]) begin
                egr_data <= octet;
            end else if (valid_stage[5]) begin
                egr_data <= frame_idle_code;
            end else begin
                egr_data <= 8'hFF;
            end
            egr_valid <= valid_stage[5];
            egr_sync <= sync_stage[5];
        end
    end

endmodule
