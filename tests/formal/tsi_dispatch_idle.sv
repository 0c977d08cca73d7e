// Frame control and decoder region, with the original dispatcher and its mutant

module tsi_dispatch_idle (
    input  logic        clk_core,
    input  logic        rst_core_n,
    input  logic        sync_accepted,
    input  logic        frame_good_end,
    input  logic        frame_page,
    input  logic        scatter_enable,
    input  logic        table_clearing,
    input  logic [3:0]  bank_idle,
    input  logic [3:0]  bank_write,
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

    logic             core_rst_n;
    logic [1:0]        scatter_start;
    logic [1:0]        flush;
    logic [1:0]        scatter_page;
    logic [1:0]        scatter_running;
    logic [1:0]        frame_send;
    logic [1:0]        overrun;
    logic [1:0]        scatter_done;
    logic [1:0][12:0]  scatter_fragments;
    logic [1:0][15:0]  scatter_cycles;
    logic [1:0]        page_read_request;
    logic [1:0][8:0]   page_read_address;
    logic [1:0]        page_read_grant;
    logic [1:0]        slot_table_read_next;
    logic [1:0]        slot_table_read;
    logic [1:0][8:0]   slot_table_address;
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
    logic [1:0]        decoder_gate_enable;
    logic [1:0]        decoder_clock;
    logic [1:0]        record_valid;
    logic [1:0][27:0]  record;
    logic [1:0]        record_pop;
    logic [1:0]        banks_ready;
    logic [1:0]        fragment_valid;
    logic [1:0][10:0]  fragment_destination;
    logic [1:0][2:0]   fragment_offset;
    logic [1:0][7:0]   fragment_bits;
    logic [1:0][3:0]   fragment_width;

    // Reset, in the functional mode
    tsi_reset_sync u_reset_sync_core (
        .clk         (clk_core),
        .async_rst_n (rst_core_n),
        .test_mode   (1'b0),
        .sync_rst_n  (core_rst_n)
    );

    // Copy 0 has the original dispatcher, copy 1 the mutant, both joined as the block joins them
    for (genvar copy = 0; copy < 2; copy++) begin : copies
        assign page_read_grant[copy] = page_read_request[copy] && !page_write_now;

        tsi_frame_control u_frame_control (
            .clk               (clk_core),
            .rst_n             (core_rst_n),
            .sync_accepted     (sync_accepted),
            .frame_good_end    (frame_good_end),
            .frame_page        (frame_page),
            .scatter_enable    (scatter_enable),
            .table_clearing    (table_clearing),
            .decoder_idle      (decoder_idle[copy]),
            .fragment_idle     (fragment_idle[copy]),
            .dispatch_idle     (dispatch_idle[copy]),
            .bank_idle         (bank_idle),
            .bank_write        (bank_write),
            .fragment_count    (fragment_count[copy]),
            .scatter_start     (scatter_start[copy]),
            .flush             (flush[copy]),
            .scatter_page      (scatter_page[copy]),
            .scatter_running   (scatter_running[copy]),
            .frame_send        (frame_send[copy]),
            .overrun           (overrun[copy]),
            .scatter_done      (scatter_done[copy]),
            .scatter_fragments (scatter_fragments[copy]),
            .scatter_cycles    (scatter_cycles[copy])
        );

        assign decoder_gate_enable[copy] = scatter_running[copy] || flush[copy];

        tsi_clock_gate u_gate_decoder (
            .clk         (clk_core),
            .enable      (decoder_gate_enable[copy]),
            .test_enable (!core_rst_n),
            .gclk        (decoder_clock[copy])
        );

        tsi_decoder u_decoder (
            .clk                  (decoder_clock[copy]),
            .rst_n                (core_rst_n),
            .scatter_start        (scatter_start[copy]),
            .flush                (flush[copy]),
            .input_page           (scatter_page[copy]),
            .page_read_request    (page_read_request[copy]),
            .page_read_address    (page_read_address[copy]),
            .page_read_grant      (page_read_grant[copy]),
            .page_read_data       (page_read_data),
            .table_read_next      (slot_table_read_next[copy]),
            .table_stall          (slot_stall),
            .table_read           (slot_table_read[copy]),
            .table_address        (slot_table_address[copy]),
            .slot_mask_data       (slot_mask_dout),
            .slot_pointer_data    (slot_pointer_dout),
            .record_pop           (record_pop[copy]),
            .record_valid         (record_valid[copy]),
            .record               (record[copy]),
            .idle                 (decoder_idle[copy])
        );

        tsi_fragment u_fragment (
            .clk                  (decoder_clock[copy]),
            .rst_n                (core_rst_n),
            .scatter_start        (scatter_start[copy]),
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

        if (copy == 0) begin : original
            tsi_dispatch u_dispatch (
                .clk                  (decoder_clock[copy]),
                .rst_n                (core_rst_n),
                .flush                (flush[copy]),
                .output_page          (scatter_page[copy]),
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
        end else begin : mutant
            tsi_dispatch_gate u_dispatch (
                .clk                  (decoder_clock[copy]),
                .rst_n                (core_rst_n),
                .flush                (flush[copy]),
                .output_page          (scatter_page[copy]),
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
    end

    // Hold the inputs to what the banks do (lemma bank_busy). A bank is busy while a push arrives
    // and while it writes, and the banks are never all idle between a push and the next bank write.
    logic owed = 1'b0;

    always_ff @(posedge clk_core) begin
        owed <= core_rst_n && !flush[0] && ((|push_valid[0]) || (owed && !(|bank_write)));
    end

    always_comb begin
        if (core_rst_n) begin
            assume ((bank_idle & (push_valid[0] | push_valid[1] | bank_write)) == 4'd0);
            assume (!(owed && &bank_idle));
        end
    end

    // Hold both copies equal but for what the mutant changes, which makes the comparison inductive.
    // The mutant may end scatter_running one edge early, in a cycle where the original's region is
    // idle, and the original's region then takes one more edge. That edge can change only
    // registers that are reloaded before their valid bit rises.
    for (genvar index = 0; index < 8; index++) begin : entries
        always_comb begin
            assert (copies[0].u_decoder.storage[index] == copies[1].u_decoder.storage[index]);
        end
    end

    always_comb begin
        assert (copies[0].u_frame_control.scatter_busy == copies[1].u_frame_control.scatter_busy);
        assert (copies[0].u_frame_control.scatter_page == copies[1].u_frame_control.scatter_page);
        assert (copies[0].u_frame_control.scatter_start == copies[1].u_frame_control.scatter_start);
        assert (copies[0].u_frame_control.flush == copies[1].u_frame_control.flush);
        assert (copies[0].u_frame_control.overrun == copies[1].u_frame_control.overrun);
        assert (copies[0].u_frame_control.scatter_done == copies[1].u_frame_control.scatter_done);
        assert (copies[0].u_frame_control.bank_idle_return == copies[1].u_frame_control.bank_idle_return);
        assert (copies[0].u_frame_control.bank_write_return == copies[1].u_frame_control.bank_write_return);
        assert (copies[0].u_frame_control.scatter_clock == copies[1].u_frame_control.scatter_clock);
        assert (copies[0].u_frame_control.write_seen == copies[1].u_frame_control.write_seen);
        assert (copies[0].u_frame_control.scatter_fragments == copies[1].u_frame_control.scatter_fragments);
        assert (copies[0].u_frame_control.scatter_cycles == copies[1].u_frame_control.scatter_cycles);
        assert (copies[0].u_frame_control.page_ready == copies[1].u_frame_control.page_ready);
        assert (copies[0].u_frame_control.frame_send == copies[1].u_frame_control.frame_send);
        assert (scatter_running[0] == scatter_running[1] || (scatter_running[0] && !scatter_running[1] &&
                decoder_idle[0] && fragment_idle[0] && dispatch_idle[0] && !scatter_start[0] && !flush[0]));
        assert (copies[0].u_frame_control.last_write == copies[1].u_frame_control.last_write ||
                (!copies[0].u_frame_control.write_seen && (!copies[0].u_frame_control.scatter_busy ||
                 ((owed || copies[0].u_frame_control.bank_write_return) &&
                  !(&copies[0].u_frame_control.bank_idle_return)))));
        assert (copies[0].u_decoder.active == copies[1].u_decoder.active);
        assert (copies[0].u_decoder.next_slot == copies[1].u_decoder.next_slot);
        assert (copies[0].u_decoder.table_read == copies[1].u_decoder.table_read);
        assert (!core_rst_n || copies[0].u_decoder.table_read == copies[0].u_decoder.issue_valid);
        assert (copies[0].u_decoder.issue_valid == copies[1].u_decoder.issue_valid);
        assert (copies[0].u_decoder.read_valid == copies[1].u_decoder.read_valid);
        assert (copies[0].u_decoder.select_valid == copies[1].u_decoder.select_valid);
        assert (copies[0].u_decoder.write_pointer == copies[1].u_decoder.write_pointer);
        assert (copies[0].u_decoder.read_pointer == copies[1].u_decoder.read_pointer);
        assert (copies[0].u_decoder.fifo_count == copies[1].u_decoder.fifo_count);
        assert (copies[0].u_fragment.held_valid == copies[1].u_fragment.held_valid);
        assert (copies[0].u_fragment.held_octet == copies[1].u_fragment.held_octet);
        assert (copies[0].u_fragment.held_mask == copies[1].u_fragment.held_mask);
        assert (copies[0].u_fragment.held_entry == copies[1].u_fragment.held_entry);
        assert (copies[0].u_fragment.fragment_count == copies[1].u_fragment.fragment_count);
        assert (copies[0].u_fragment.limit_flagged == copies[1].u_fragment.limit_flagged);
        assert (copies[0].u_fragment.fragment_limit == copies[1].u_fragment.fragment_limit);
        assert (copies[0].u_fragment.table_read == copies[1].u_fragment.table_read);
        assert (!core_rst_n || (copies[0].u_fragment.table_read != 2'b00) == copies[0].u_fragment.issue_valid);
        assert (copies[0].u_fragment.table_read != 2'b11);
        assert (copies[0].u_fragment.issue_valid == copies[1].u_fragment.issue_valid);
        assert (copies[0].u_fragment.read_valid == copies[1].u_fragment.read_valid);
        assert (copies[0].u_fragment.select_valid == copies[1].u_fragment.select_valid);
        assert (copies[0].original.u_dispatch.near_valid == copies[1].mutant.u_dispatch.near_valid);
        assert (copies[0].original.u_dispatch.push_valid == copies[1].mutant.u_dispatch.push_valid);

        // Data registers, equal wherever their valid bit is up
        assert (!copies[0].u_decoder.issue_valid ||
                (copies[0].u_decoder.issue_lane == copies[1].u_decoder.issue_lane &&
                 copies[0].u_decoder.table_address == copies[1].u_decoder.table_address));
        assert (!copies[0].u_decoder.read_valid ||
                copies[0].u_decoder.read_lane == copies[1].u_decoder.read_lane);
        assert (!copies[0].u_decoder.select_valid ||
                (copies[0].u_decoder.select_lane == copies[1].u_decoder.select_lane &&
                 copies[0].u_decoder.page_word == copies[1].u_decoder.page_word &&
                 copies[0].u_decoder.mask_word == copies[1].u_decoder.mask_word &&
                 copies[0].u_decoder.pointer_word == copies[1].u_decoder.pointer_word));
        assert (!copies[0].u_fragment.issue_valid ||
                (copies[0].u_fragment.issue_stage == copies[1].u_fragment.issue_stage &&
                 copies[0].u_fragment.table_address == copies[1].u_fragment.table_address));
        assert (!copies[0].u_fragment.read_valid ||
                copies[0].u_fragment.read_stage == copies[1].u_fragment.read_stage);
        assert (!copies[0].u_fragment.select_valid ||
                (copies[0].u_fragment.select_stage == copies[1].u_fragment.select_stage &&
                 copies[0].u_fragment.fragment_0_word == copies[1].u_fragment.fragment_0_word &&
                 copies[0].u_fragment.fragment_1_word == copies[1].u_fragment.fragment_1_word));
        assert (!copies[0].u_fragment.held_valid ||
                copies[0].original.u_dispatch.ready_return == copies[1].mutant.u_dispatch.ready_return);
        assert (!copies[0].original.u_dispatch.near_valid ||
                copies[0].original.u_dispatch.near_entry == copies[1].mutant.u_dispatch.near_entry);
    end

    // Compare every output in every step. A bank stores an entry only with its push.
    always_comb begin
        assert (scatter_start[0] == scatter_start[1]);
        assert (flush[0] == flush[1]);
        assert (scatter_page[0] == scatter_page[1]);
        assert (frame_send[0] == frame_send[1]);
        assert (overrun[0] == overrun[1]);
        assert (scatter_done[0] == scatter_done[1]);
        assert (scatter_fragments[0] == scatter_fragments[1]);
        assert (scatter_cycles[0] == scatter_cycles[1]);
        assert (page_read_request[0] == page_read_request[1]);
        assert (page_read_address[0] == page_read_address[1]);
        assert (slot_table_read_next[0] == slot_table_read_next[1]);
        assert (slot_table_read[0] == slot_table_read[1]);
        assert (!slot_table_read[0] || slot_table_address[0] == slot_table_address[1]);
        assert (fragment_table_read_next[0] == fragment_table_read_next[1]);
        assert (fragment_table_read[0] == fragment_table_read[1]);
        assert (fragment_table_read[0] == 2'b00 || fragment_table_address[0] == fragment_table_address[1]);
        assert (fragment_limit[0] == fragment_limit[1]);
        assert (fragment_count[0] == fragment_count[1]);
        assert (push_valid[0] == push_valid[1]);
        assert (!push_valid[0][0] || push_entry[0][0] == push_entry[1][0]);
        assert (!push_valid[0][1] || push_entry[0][1] == push_entry[1][1]);
        assert (!push_valid[0][2] || push_entry[0][2] == push_entry[1][2]);
        assert (!push_valid[0][3] || push_entry[0][3] == push_entry[1][3]);
    end

endmodule
