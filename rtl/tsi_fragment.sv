// Fragment stage

module tsi_fragment (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scatter_start,
    input  logic        flush,

    input  logic        record_valid,
    input  logic [27:0] record,
    output logic        record_pop,
    input  logic        banks_ready,

    output logic [1:0]  table_read_next,
    input  logic [1:0]  table_stall,
    output logic [1:0]  table_read,
    output logic [8:0]  table_address,
    input  logic [63:0] fragment_0_data,
    input  logic [63:0] fragment_1_data,

    output logic        fragment_valid,
    output logic [10:0] fragment_destination,
    output logic [2:0]  fragment_offset,
    output logic [7:0]  fragment_bits,
    output logic [3:0]  fragment_width,

    output logic        fragment_limit,
    output logic [12:0] fragment_count,
    output logic        idle
);

    typedef struct packed {
        logic [7:0] bits;
        logic [3:0] width;
        logic [1:0] lane;
        logic       memory;
    } lookup_t;

    logic        held_valid;
    logic [7:0]  held_octet;
    logic [7:0]  held_mask;
    logic [11:0] held_entry;

    logic [2:0]  low_position;
    logic [7:0]  rest_mask;
    logic [3:0]  end_position;
    logic        last_fragment;
    logic [3:0]  remaining_count;
    logic [13:0] dropped_total;
    logic        limit_reached;
    logic        limit_flagged;

    logic        lookup_wants;
    logic        step;
    logic        lookup;
    logic        drop;
    logic        advance;

    lookup_t     issue_stage;
    logic        issue_valid;
    lookup_t     read_stage;
    logic        read_valid;
    lookup_t     select_stage;
    logic        select_valid;
    logic [63:0] fragment_0_word;
    logic [63:0] fragment_1_word;
    logic [15:1] entry;

    // Find the lowest fragment of the held slot
    always_comb begin
        low_position = 3'd0;
        for (int bit_index = 7; bit_index >= 0; bit_index--) begin
            if (held_mask[bit_index]) begin
                low_position = 3'(bit_index);
            end
        end
        rest_mask = held_mask & ~(8'd1 << low_position);
        end_position = 4'd8;
        for (int bit_index = 7; bit_index >= 0; bit_index--) begin
            if (rest_mask[bit_index]) begin
                end_position = 4'(bit_index);
            end
        end
        last_fragment = rest_mask == 8'd0;
        remaining_count = '0;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            remaining_count = remaining_count + 4'(held_mask[bit_index]);
        end
    end

    assign limit_reached = fragment_count[12];
    assign dropped_total = 14'(fragment_count) + 14'(remaining_count);

    // Look up unless the table port stalls this macro
    assign lookup_wants = held_valid && banks_ready && !limit_reached && !flush;
    assign lookup = lookup_wants && !table_stall[held_entry[2]];
    assign drop = held_valid && limit_reached && !flush;
    assign step = lookup || drop;
    assign advance = !held_valid || (step && (last_fragment || drop));
    assign record_pop = advance && record_valid && !flush;

    // Hold the record and step through its fragments
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
        end else if (flush) begin
            held_valid <= 1'b0;
        end else if (advance) begin
            held_valid <= record_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (record_pop) begin
            held_octet <= record[27:20];
            held_mask <= record[19:12];
            held_entry <= record[11:0];
        end else if (lookup) begin
            held_mask <= rest_mask;
            held_entry <= held_entry + 1'b1;
        end
    end

    // Count fragments and stop lookups at the limit
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fragment_count <= '0;
            limit_flagged <= 1'b0;
            fragment_limit <= 1'b0;
        end else begin
            fragment_limit <= 1'b0;
            if (scatter_start) begin
                fragment_count <= '0;
                limit_flagged <= 1'b0;
            end else if (lookup) begin
                fragment_count <= fragment_count + 1'b1;
            end else if (drop) begin
                fragment_count <= dropped_total[13] ? 13'h1FFF : dropped_total[12:0];
                limit_flagged <= 1'b1;
                fragment_limit <= !limit_flagged;
            end
        end
    end

    // Read the fragment tables
    assign table_read_next[0] = lookup && !held_entry[2];
    assign table_read_next[1] = lookup && held_entry[2];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            table_read <= 2'b00;
        end else begin
            table_read <= table_read_next;
        end
    end

    always_ff @(posedge clk) begin
        table_address <= held_entry[11:3];
    end

    // Follow the lookups through the memories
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
            issue_valid <= lookup;
            read_valid <= issue_valid;
            select_valid <= read_valid;
        end
    end

    always_ff @(posedge clk) begin
        issue_stage.bits <= held_octet >> low_position;
        issue_stage.width <= end_position - 4'(low_position);
        issue_stage.lane <= held_entry[1:0];
        issue_stage.memory <= held_entry[2];
        read_stage <= issue_stage;
        select_stage <= read_stage;
        fragment_0_word <= fragment_0_data;
        fragment_1_word <= fragment_1_data;
    end

    // Select the fragment entry
    assign entry = select_stage.memory ? fragment_1_word[16*select_stage.lane + 1 +: 15] : fragment_0_word[16*select_stage.lane + 1 +: 15];
    assign fragment_valid = select_valid && entry[15];
    assign fragment_destination = entry[14:4];
    assign fragment_offset = entry[3:1];
    assign fragment_bits = select_stage.bits;
    assign fragment_width = select_stage.width;

    assign idle = !held_valid && !issue_valid && !read_valid && !select_valid;

endmodule
