// Slot decoder

module tsi_decoder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scatter_start,
    input  logic        flush,
    input  logic        input_page,

    output logic        page_read_request,
    output logic [8:0]  page_read_address,
    input  logic        page_read_grant,
    input  logic [63:0] page_read_data,

    output logic        table_read_next,
    input  logic        table_stall,
    output logic        table_read,
    output logic [8:0]  table_address,
    input  logic [63:0] slot_mask_data,
    input  logic [63:0] slot_pointer_data,

    input  logic        record_pop,
    output logic        record_valid,
    output logic [27:0] record,

    output logic        idle
);

    localparam int FIFO_DEPTH = 8;

    typedef struct packed {
        logic [7:0]  octet;
        logic [7:0]  mask;
        logic [11:0] pointer;
    } record_t;

    logic           active;
    logic [11:0]    next_slot;
    logic           issue_valid;
    logic [2:0]     issue_lane;
    logic           read_valid;
    logic [2:0]     read_lane;
    logic           select_valid;
    logic [2:0]     select_lane;
    logic [63:0]    page_word;
    logic [63:0]    mask_word;
    logic [63:0]    pointer_word;

    logic [3:0]     in_flight;
    logic           decode_wants;
    logic           decode_issue;

    record_t        selected;
    logic           slot_enable;
    logic           push;
    record_t        storage [FIFO_DEPTH];
    logic [2:0]     write_pointer;
    logic [2:0]     read_pointer;
    logic [3:0]     fifo_count;

    // Decide the next read
    assign in_flight = fifo_count + 4'(issue_valid) + 4'(read_valid) + 4'(select_valid);
    assign decode_wants = active && !flush && in_flight < 4'(FIFO_DEPTH);
    assign page_read_request = decode_wants && !table_stall;
    assign page_read_address = {input_page, next_slot[10:3]};
    assign decode_issue = page_read_grant;
    assign table_read_next = decode_issue;

    // Walk the slots
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            next_slot <= '0;
        end else begin
            if (scatter_start) begin
                active <= 1'b1;
                next_slot <= '0;
            end else if (flush) begin
                active <= 1'b0;
            end else if (decode_issue) begin
                next_slot <= next_slot + 1'b1;
                if (next_slot == 12'd2047) begin
                    active <= 1'b0;
                end
            end
        end
    end

    // Read the slot tables
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            table_read <= 1'b0;
        end else begin
            table_read <= decode_issue;
        end
    end

    always_ff @(posedge clk) begin
        table_address <= next_slot[10:2];
    end

    // Follow the reads through the memories
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            read_valid <= 1'b0;
            select_valid <= 1'b0;
        end else if (flush) begin
            issue_valid <= 1'b0;
            read_valid <= 1'b0;
            select_valid <= 1'b0;
        end else begin
            issue_valid <= decode_issue;
            read_valid <= issue_valid;
            select_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        issue_lane <= next_slot[2:0];
        read_lane <= issue_lane;
        select_lane <= read_lane;
        page_word <= page_read_data;
        mask_word <= slot_mask_data;
        pointer_word <= slot_pointer_data;
    end

    // Select the slot entry
    always_comb begin
        selected.octet = page_word[8*select_lane +: 8];
        selected.mask = mask_word[16*select_lane[1:0] + 8 +: 8];
        selected.pointer = pointer_word[16*select_lane[1:0] + 3 +: 12];
        slot_enable = pointer_word[16*select_lane[1:0] + 15];
    end

    assign push = select_valid && !flush && slot_enable && selected.mask != 8'd0;

    // Queue the records
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer <= '0;
            fifo_count <= '0;
        end else if (flush) begin
            write_pointer <= '0;
            read_pointer <= '0;
            fifo_count <= '0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (record_pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
            fifo_count <= fifo_count + 4'(push) - 4'(record_pop);
        end
    end

    always_ff @(posedge clk) begin
        if (push) begin
            storage[write_pointer] <= selected;
        end
    end

    assign record_valid = fifo_count != 4'd0;
    assign record = storage[read_pointer];
    assign idle = !active && !issue_valid && !read_valid && !select_valid && !record_valid;

endmodule
