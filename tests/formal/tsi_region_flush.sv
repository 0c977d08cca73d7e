// Two decoder regions whose flush differs only in reset

module tsi_region_flush (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush_low,
    input  logic        flush_high,
    input  logic        region_enable,
    input  logic        scatter_start,
    input  logic        scatter_page,
    input  logic        page_write_now,
    input  logic [63:0] page_read_data,
    input  logic [63:0] slot_mask_dout,
    input  logic [63:0] slot_pointer_dout,
    input  logic [63:0] fragment_0_dout,
    input  logic [63:0] fragment_1_dout,
    input  logic        slot_stall,
    input  logic [1:0]  fragment_stall,
    input  logic [3:0]  bank_ready
);

    logic [1:0]        page_read_request;
    logic [1:0][8:0]   page_read_address;
    logic [1:0]        table_read_next;
    logic [1:0]        table_read;
    logic [1:0][8:0]   table_address;
    logic [1:0][1:0]   fragment_table_read_next;
    logic [1:0][1:0]   fragment_table_read;
    logic [1:0][8:0]   fragment_table_address;
    logic [1:0]        fragment_limit;
    logic [1:0][12:0]  fragment_count;
    logic [1:0][3:0]   push_valid;
    logic [1:0][63:0]  push_entry;
    logic [1:0]        decoder_idle;
    logic [1:0]        fragment_idle;
    logic [1:0]        dispatch_idle;
    logic [1:0]       flush;
    logic [1:0]       region_clock;
    logic [1:0]       page_read_grant;
    logic [1:0]       record_valid;
    logic [1:0][27:0] record;
    logic [1:0]       record_pop;
    logic [1:0]       banks_ready;
    logic [1:0]       fragment_valid;
    logic [1:0][10:0] fragment_destination;
    logic [1:0][2:0]  fragment_offset;
    logic [1:0][7:0]  fragment_bits;
    logic [1:0][3:0]  fragment_width;

    assign flush = {flush_high, flush_low};

    for (genvar copy = 0; copy < 2; copy++) begin : regions
        assign page_read_grant[copy] = page_read_request[copy] && !page_write_now;

        // Gate the region as the block does, open throughout the reset
        tsi_clock_gate u_gate_decoder (
            .clk         (clk),
            .enable      (region_enable || flush[copy]),
            .test_enable (!rst_n),
            .gclk        (region_clock[copy])
        );

        tsi_decoder u_decoder (
            .clk                  (region_clock[copy]),
            .rst_n                (rst_n),
            .scatter_start        (scatter_start),
            .flush                (flush[copy]),
            .input_page           (scatter_page),
            .page_read_request    (page_read_request[copy]),
            .page_read_address    (page_read_address[copy]),
            .page_read_grant      (page_read_grant[copy]),
            .page_read_data       (page_read_data),
            .table_read_next      (table_read_next[copy]),
            .table_stall          (slot_stall),
            .table_read           (table_read[copy]),
            .table_address        (table_address[copy]),
            .slot_mask_data       (slot_mask_dout),
            .slot_pointer_data    (slot_pointer_dout),
            .record_pop           (record_pop[copy]),
            .record_valid         (record_valid[copy]),
            .record               (record[copy]),
            .idle                 (decoder_idle[copy])
        );

        tsi_fragment u_fragment (
            .clk                  (region_clock[copy]),
            .rst_n                (rst_n),
            .scatter_start        (scatter_start),
            .flush                (flush[copy]),
            .record_valid         (record_valid[copy]),
            .record               (record[copy]),
            .record_pop           (record_pop[copy]),
            .banks_ready          (banks_ready[copy]),
            .table_read_next      (fragment_table_read_next[copy]),
            .table_stall          (fragment_stall),
            .table_read           (fragment_table_read[copy]),
            .table_address        (fragment_table_address[copy]),
            .fragment_0_data      (fragment_0_dout),
            .fragment_1_data      (fragment_1_dout),
            .fragment_valid       (fragment_valid[copy]),
            .fragment_destination (fragment_destination[copy]),
            .fragment_offset      (fragment_offset[copy]),
            .fragment_bits        (fragment_bits[copy]),
            .fragment_width       (fragment_width[copy]),
            .fragment_limit       (fragment_limit[copy]),
            .fragment_count       (fragment_count[copy]),
            .idle                 (fragment_idle[copy])
        );

        tsi_dispatch u_dispatch (
            .clk                  (region_clock[copy]),
            .rst_n                (rst_n),
            .flush                (flush[copy]),
            .output_page          (scatter_page),
            .fragment_valid       (fragment_valid[copy]),
            .fragment_destination (fragment_destination[copy]),
            .fragment_offset      (fragment_offset[copy]),
            .fragment_bits        (fragment_bits[copy]),
            .fragment_width       (fragment_width[copy]),
            .bank_ready           (bank_ready),
            .banks_ready          (banks_ready[copy]),
            .push_valid           (push_valid[copy]),
            .push_entry           (push_entry[copy]),
            .idle                 (dispatch_idle[copy])
        );
    end

    // Give both the same flush out of reset
    always_comb begin
        assume (!rst_n || flush_low == flush_high);
    end

    // Hold every register of the two regions equal, which makes the comparison inductive
    for (genvar index = 0; index < 8; index++) begin : entries
        always_comb begin
            assert (regions[0].u_decoder.storage[index] == regions[1].u_decoder.storage[index]);
        end
    end

    always_comb begin
        assert (regions[0].u_decoder.active == regions[1].u_decoder.active);
        assert (regions[0].u_decoder.fifo_count == regions[1].u_decoder.fifo_count);
        assert (regions[0].u_decoder.issue_lane == regions[1].u_decoder.issue_lane);
        assert (regions[0].u_decoder.issue_valid == regions[1].u_decoder.issue_valid);
        assert (regions[0].u_decoder.mask_word == regions[1].u_decoder.mask_word);
        assert (regions[0].u_decoder.next_slot == regions[1].u_decoder.next_slot);
        assert (regions[0].u_decoder.page_word == regions[1].u_decoder.page_word);
        assert (regions[0].u_decoder.pointer_word == regions[1].u_decoder.pointer_word);
        assert (regions[0].u_decoder.read_lane == regions[1].u_decoder.read_lane);
        assert (regions[0].u_decoder.read_pointer == regions[1].u_decoder.read_pointer);
        assert (regions[0].u_decoder.read_valid == regions[1].u_decoder.read_valid);
        assert (regions[0].u_decoder.select_lane == regions[1].u_decoder.select_lane);
        assert (regions[0].u_decoder.select_valid == regions[1].u_decoder.select_valid);
        assert (regions[0].u_decoder.table_address == regions[1].u_decoder.table_address);
        assert (regions[0].u_decoder.table_read == regions[1].u_decoder.table_read);
        assert (regions[0].u_decoder.write_pointer == regions[1].u_decoder.write_pointer);
        assert (regions[0].u_fragment.fragment_0_word == regions[1].u_fragment.fragment_0_word);
        assert (regions[0].u_fragment.fragment_1_word == regions[1].u_fragment.fragment_1_word);
        assert (regions[0].u_fragment.fragment_count == regions[1].u_fragment.fragment_count);
        assert (regions[0].u_fragment.fragment_limit == regions[1].u_fragment.fragment_limit);
        assert (regions[0].u_fragment.held_entry == regions[1].u_fragment.held_entry);
        assert (regions[0].u_fragment.held_mask == regions[1].u_fragment.held_mask);
        assert (regions[0].u_fragment.held_octet == regions[1].u_fragment.held_octet);
        assert (regions[0].u_fragment.held_valid == regions[1].u_fragment.held_valid);
        assert (regions[0].u_fragment.issue_stage == regions[1].u_fragment.issue_stage);
        assert (regions[0].u_fragment.issue_valid == regions[1].u_fragment.issue_valid);
        assert (regions[0].u_fragment.limit_flagged == regions[1].u_fragment.limit_flagged);
        assert (regions[0].u_fragment.read_stage == regions[1].u_fragment.read_stage);
        assert (regions[0].u_fragment.read_valid == regions[1].u_fragment.read_valid);
        assert (regions[0].u_fragment.select_stage == regions[1].u_fragment.select_stage);
        assert (regions[0].u_fragment.select_valid == regions[1].u_fragment.select_valid);
        assert (regions[0].u_fragment.table_read == regions[1].u_fragment.table_read);
        assert (regions[0].u_fragment.table_address == regions[1].u_fragment.table_address);
        assert (regions[0].u_dispatch.near_entry == regions[1].u_dispatch.near_entry);
        assert (regions[0].u_dispatch.near_valid == regions[1].u_dispatch.near_valid);
        assert (regions[0].u_dispatch.push_entry == regions[1].u_dispatch.push_entry);
        assert (regions[0].u_dispatch.push_valid == regions[1].u_dispatch.push_valid);
        assert (regions[0].u_dispatch.ready_return == regions[1].u_dispatch.ready_return);
    end

    // Compare every output in every step, and see no push in reset
    always_comb begin
        assert (page_read_request[0] == page_read_request[1]);
        assert (page_read_address[0] == page_read_address[1]);
        assert (table_read_next[0] == table_read_next[1]);
        assert (table_read[0] == table_read[1]);
        assert (table_address[0] == table_address[1]);
        assert (fragment_table_read_next[0] == fragment_table_read_next[1]);
        assert (fragment_table_read[0] == fragment_table_read[1]);
        assert (fragment_table_address[0] == fragment_table_address[1]);
        assert (fragment_limit[0] == fragment_limit[1]);
        assert (fragment_count[0] == fragment_count[1]);
        assert (push_valid[0] == push_valid[1]);
        assert (push_entry[0] == push_entry[1]);
        assert (decoder_idle[0] == decoder_idle[1]);
        assert (fragment_idle[0] == fragment_idle[1]);
        assert (dispatch_idle[0] == dispatch_idle[1]);
        assert (rst_n || push_valid[0] == 4'd0);
    end

endmodule
