// Output bank write queue and engine

module tsi_bank #(
    parameter int QUEUE_DEPTH = 64
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,

    input  logic        push_valid,
    input  logic [15:0] push_entry,
    output logic        push_ready,

    input  logic        egress_announce,
    input  logic        egress_read_select,
    input  logic [7:0]  egress_read_address,
    input  logic        egress_clear_select,
    input  logic [7:0]  egress_clear_address,
    input  logic [1:0]  egress_clear_data,

    output logic        sram_write_enable,
    output logic [7:0]  sram_write_address,
    output logic [31:0] sram_write_data,
    output logic        sram_read_enable,
    output logic [7:0]  sram_read_address,
    input  logic [31:0] sram_read_data,

    output logic        gate_enable,
    output logic        queue_empty,
    output logic        engine_idle,
    output logic        idle,
    output logic        write_strobe
);

    localparam int POINTER_WIDTH = $clog2(QUEUE_DEPTH);
    localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

    // Pushes can land for seven edges after ready falls: one edge for the ready return, one for
    // the fragment decision, three for the table lookup and two for the dispatch registers.
    localparam int READY_MARGIN = 7;

    typedef struct packed {
        logic [7:0] address;
        logic [3:0] lane;
        logic [1:0] data;
        logic [1:0] mask;
    } entry_t;

    entry_t                   storage [QUEUE_DEPTH];
    logic [POINTER_WIDTH-1:0] write_pointer;
    logic [QUEUE_DEPTH-1:0]   read_select;
    entry_t                   head_entry;
    logic [COUNT_WIDTH-1:0]   count;
    logic [COUNT_WIDTH-1:0]   count_next;
    logic                     push;
    logic                     issue;

    logic                     issue_valid;
    entry_t                   issue_entry;
    logic                     read_valid;
    entry_t                   read_entry;
    logic                     merge_valid;
    entry_t                   merge_entry;
    logic [31:0]              read_word;

    logic                     bypass_new_valid;
    logic [7:0]               bypass_new_address;
    logic [31:0]              bypass_new_data;
    logic                     bypass_old_valid;
    logic [7:0]               bypass_old_address;
    logic [31:0]              bypass_old_data;
    logic [31:0]              base_word;
    logic [31:0]              merged_word;
    logic [3:0]               merge_lane;
    logic [1:0]               merge_data;
    logic [1:0]               merge_mask;

    // Queue control
    assign queue_empty = count == '0;
    assign push = push_valid && !flush;
    assign issue = !queue_empty && !egress_announce && !flush;

    always_comb begin
        count_next = count;
        if (flush) begin
            count_next = '0;
        end else if (push && !issue) begin
            count_next = count + 1'b1;
        end else if (issue && !push) begin
            count_next = count - 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_select <= QUEUE_DEPTH'(1);
            count <= '0;
            push_ready <= 1'b1;
        end else begin
            if (flush) begin
                write_pointer <= '0;
                read_select <= QUEUE_DEPTH'(1);
            end else begin
                if (push) begin
                    write_pointer <= write_pointer == POINTER_WIDTH'(QUEUE_DEPTH - 1) ? '0 : write_pointer + 1'b1;
                end
                if (issue) begin
                    read_select <= {read_select[QUEUE_DEPTH-2:0], read_select[QUEUE_DEPTH-1]};
                end
            end
            count <= count_next;
            push_ready <= count_next <= COUNT_WIDTH'(QUEUE_DEPTH - READY_MARGIN);
        end
    end

    // Store pushed entries
    always_ff @(posedge clk) begin
        if (push) begin
            storage[write_pointer] <= push_entry;
        end
    end

    // Select the head entry
    // The read pointer is one-hot, which turns the 72-way multiplexer into an
    // AND-OR tree without a decoder in front of it.
    always_comb begin
        head_entry = '0;
        for (int index = 0; index < QUEUE_DEPTH; index++) begin
            head_entry |= storage[index] & {$bits(entry_t){read_select[index]}};
        end
    end

    // Step the engine pipeline
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
            read_valid <= 1'b0;
            merge_valid <= 1'b0;
            bypass_new_valid <= 1'b0;
            bypass_old_valid <= 1'b0;
        end else begin
            issue_valid <= issue;
            read_valid <= issue_valid;
            merge_valid <= read_valid;
            bypass_new_valid <= merge_valid;
            bypass_old_valid <= bypass_new_valid;
        end
    end

    always_ff @(posedge clk) begin
        issue_entry <= head_entry;
        read_entry <= issue_entry;
        merge_entry <= read_entry;
        read_word <= sram_read_data;
        bypass_new_address <= merge_entry.address;
        bypass_new_data <= merged_word;
        bypass_old_address <= bypass_new_address;
        bypass_old_data <= bypass_new_data;
    end

    // Forward the newer of the two writes in flight
    always_comb begin
        if (bypass_new_valid && bypass_new_address == merge_entry.address) begin
            base_word = bypass_new_data;
        end else if (bypass_old_valid && bypass_old_address == merge_entry.address) begin
            base_word = bypass_old_data;
        end else begin
            base_word = read_word;
        end
    end

    // Merge the lane
    assign merge_lane = merge_entry.lane;
    assign merge_data = merge_entry.data;
    assign merge_mask = merge_entry.mask;

    always_comb begin
        merged_word = base_word;
        for (int position = 0; position < 32; position++) begin
            if (merge_lane == 4'(position / 2) && merge_mask[position % 2]) begin
                merged_word[position] = merge_data[position % 2];
            end
        end
    end

    // Mux the SRAM ports, egress first
    assign sram_write_enable = egress_clear_select || merge_valid;
    assign sram_write_address = egress_clear_select ? egress_clear_address : merge_entry.address;
    assign sram_write_data = egress_clear_select ? {16{egress_clear_data}} : merged_word;
    assign sram_read_enable = egress_read_select || issue_valid;
    assign sram_read_address = egress_read_select ? egress_read_address : issue_entry.address;

    // Report engine state
    assign engine_idle = !issue_valid && !read_valid && !merge_valid;
    assign idle = queue_empty && engine_idle && !push_valid;
    assign gate_enable = !idle;
    assign write_strobe = merge_valid;

    // Check that the egress never meets an engine access
    always_ff @(posedge clk) begin
        if (rst_n) begin
            assert (!(egress_clear_select && merge_valid));
            assert (!(egress_read_select && issue_valid));
            assert (!(push && count == COUNT_WIDTH'(QUEUE_DEPTH) && !issue));
            assert (read_select != '0 && (read_select & (read_select - 1'b1)) == '0);
        end
    end

endmodule
