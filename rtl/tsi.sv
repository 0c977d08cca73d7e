// Lebrija-TSI top level

module tsi #(
    parameter int QUEUE_DEPTH = 72,
    parameter logic [5:0] NODE_ID = 6'd1
) (
    input  logic       clk_core,
    input  logic       rst_core_n,
    input  logic       clk_ring,
    input  logic       rst_ring_n,
    input  logic       clk_scan,
    input  logic       test_mode,
    input  logic       scan_en,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [7:0] scan_in,
    // verilator lint_on UNUSEDSIGNAL
    output logic [7:0] scan_out,
    input  logic [7:0] ing_data,
    input  logic       ing_valid,
    input  logic       ing_sync,
    output logic [7:0] egr_data,
    output logic       egr_valid,
    output logic       egr_sync,
    input  logic [7:0] ring_in_data,
    input  logic       ring_in_marker,
    output logic [7:0] ring_out_data,
    output logic       ring_out_marker
);

    logic             core_clock;
    logic             ring_clock;
    // SRAM enable flops clear synchronously on the same reset that clears the rest asynchronously
    // verilator lint_off SYNCASYNCNET
    logic             core_rst_n;
    // verilator lint_on SYNCASYNCNET
    logic             ring_rst_n;
    logic             gate_test_enable;
    logic             decoder_clock;
    logic             egress_clock;
    logic [3:0]       bank_clock;
    logic             decoder_gate_enable;
    logic             egress_gate_enable;
    logic [3:0]       bank_gate_enable;

    logic             slot_valid;
    logic             slot_sync;
    logic             slot_counted;
    logic             group_start;
    logic [7:0]       group_address;
    logic             sync_accepted;
    logic             frame_good_end;
    logic             frame_page;
    logic             frame_good;
    logic             framing_error;

    logic             page_read_request;
    logic [8:0]       page_read_address;
    logic             page_read_grant;
    logic             page_enable;
    logic             page_write;
    logic             page_read;
    logic [8:0]       page_address;
    logic [63:0]      page_data;
    logic [63:0]      page_read_data;

    logic             slot_table_read_next;
    logic             slot_table_read;
    logic [8:0]       slot_table_address;
    logic [1:0]       fragment_table_read_next;
    logic [1:0]       fragment_table_read;
    logic [8:0]       fragment_table_address;

    // The gate monitor reads the requests
    // verilator lint_off UNUSEDSIGNAL
    logic             slot_request;
    logic             fragment_request;
    // verilator lint_on UNUSEDSIGNAL
    logic             slot_stall;
    logic             slot_mask_access;
    logic             slot_pointer_access;
    logic [8:0]       slot_word;
    logic [1:0]       fragment_stall;
    logic [1:0]       fragment_access;
    logic [8:0]       fragment_word;
    logic             table_write;
    logic [3:0]       table_lanes;
    logic [15:0]      table_wdata;
    logic [63:0]      table_bit_mask;

    logic             slot_mask_enable;
    logic             slot_mask_write;
    logic             slot_mask_read;
    logic [8:0]       slot_mask_address;
    logic [63:0]      slot_mask_dout;
    logic             slot_pointer_enable;
    logic             slot_pointer_write;
    logic             slot_pointer_read;
    logic [8:0]       slot_pointer_address;
    logic [63:0]      slot_pointer_dout;
    logic [1:0]       fragment_enable;
    logic [1:0]       fragment_write;
    logic [1:0]       fragment_read;
    logic [1:0][8:0]  fragment_address;
    logic [63:0]      fragment_0_dout;
    logic [63:0]      fragment_1_dout;

    logic             bridge_req;
    logic             bridge_write;
    logic [15:0]      bridge_address;
    logic [15:0]      bridge_wdata;
    logic             bridge_ack;
    logic [15:0]      bridge_rdata;

    logic             scatter_enable;
    logic             table_clearing;
    logic             overrun;
    logic             fragment_limit;
    logic             scatter_done;
    logic [12:0]      scatter_fragments;
    logic [15:0]      scatter_cycles;

    logic             scatter_start;
    logic             flush;
    logic             scatter_page;
    logic             scatter_running;
    logic             frame_send;
    logic             decoder_idle;
    logic             fragment_idle;
    logic             dispatch_idle;

    logic             record_valid;
    logic [27:0]      record;
    logic             record_pop;
    logic             banks_ready;
    logic             fragment_valid;
    logic [10:0]      fragment_destination;
    logic [2:0]       fragment_offset;
    logic [7:0]       fragment_bits;
    logic [3:0]       fragment_width;
    logic [12:0]      fragment_count;

    logic [3:0]       push_valid;
    logic [3:0][15:0] push_entry;
    logic [3:0]       bank_ready;
    logic [3:0]       bank_queue_empty;
    logic [3:0]       bank_engine_idle;
    logic [3:0]       bank_idle;
    logic [3:0]       bank_write;
    logic [3:0]       bank_write_enable;
    logic [3:0][7:0]  bank_write_address;
    logic [3:0][31:0] bank_write_data;
    logic [3:0]       bank_read_enable;
    logic [3:0][7:0]  bank_read_address;
    logic [3:0][31:0] bank_read_data;

    logic             egress_announce;
    logic             egress_read_select;
    logic [7:0]       egress_read_address;
    logic             egress_clear_select;
    logic [7:0]       egress_clear_address;
    logic [7:0]       egress_clear_data;
    logic [7:0]       idle_code;

    // Chains are stitched in the flow
    assign scan_out = 8'h00;

    // Root clocks
    tsi_clock_mux u_clock_mux_core (
        .clk_functional (clk_core),
        .clk_scan       (clk_scan),
        .test_mode      (test_mode),
        .clk_out        (core_clock)
    );

    tsi_clock_mux u_clock_mux_ring (
        .clk_functional (clk_ring),
        .clk_scan       (clk_scan),
        .test_mode      (test_mode),
        .clk_out        (ring_clock)
    );

    // Resets
    tsi_reset_sync u_reset_sync_core (
        .clk         (core_clock),
        .async_rst_n (rst_core_n),
        .test_mode   (test_mode),
        .sync_rst_n  (core_rst_n)
    );

    tsi_reset_sync u_reset_sync_ring (
        .clk         (ring_clock),
        .async_rst_n (rst_ring_n),
        .test_mode   (test_mode),
        .sync_rst_n  (ring_rst_n)
    );

    // Hold every gate open in scan and during the core reset, so that each SRAM enable flop
    // sees the edges that clear it.
    assign gate_test_enable = scan_en || test_mode || !core_rst_n;

    // Configuration ring and table port
    tsi_ring #(
        .NODE_ID (NODE_ID)
    ) u_ring (
        .clk             (ring_clock),
        .rst_n           (ring_rst_n),
        .rst_core_n      (rst_core_n),
        .test_mode       (test_mode),
        .ring_in_data    (ring_in_data),
        .ring_in_marker  (ring_in_marker),
        .ring_out_data   (ring_out_data),
        .ring_out_marker (ring_out_marker),
        .bridge_req      (bridge_req),
        .bridge_write    (bridge_write),
        .bridge_address  (bridge_address),
        .bridge_wdata    (bridge_wdata),
        .bridge_ack      (bridge_ack),
        .bridge_rdata    (bridge_rdata)
    );

    tsi_table_port u_table_port (
        .clk                 (core_clock),
        .rst_n               (core_rst_n),
        .bridge_req          (bridge_req),
        .bridge_write        (bridge_write),
        .bridge_address      (bridge_address),
        .bridge_wdata        (bridge_wdata),
        .bridge_ack          (bridge_ack),
        .bridge_rdata        (bridge_rdata),
        .scatter_enable      (scatter_enable),
        .table_clearing      (table_clearing),
        .idle_code           (idle_code),
        .frame_good          (frame_good),
        .framing_error       (framing_error),
        .overrun             (overrun),
        .fragment_limit      (fragment_limit),
        .scatter_done        (scatter_done),
        .scatter_fragments   (scatter_fragments),
        .scatter_cycles      (scatter_cycles),
        .slot_request        (slot_request),
        .slot_read_next      (slot_table_read_next),
        .slot_stall          (slot_stall),
        .slot_mask_access    (slot_mask_access),
        .slot_pointer_access (slot_pointer_access),
        .slot_word           (slot_word),
        .fragment_request    (fragment_request),
        .fragment_read_next  (fragment_table_read_next),
        .fragment_stall      (fragment_stall),
        .fragment_access     (fragment_access),
        .fragment_word       (fragment_word),
        .table_write         (table_write),
        .table_lanes         (table_lanes),
        .table_wdata         (table_wdata),
        .slot_mask_dout      (slot_mask_dout),
        .slot_pointer_dout   (slot_pointer_dout),
        .fragment_0_dout     (fragment_0_dout),
        .fragment_1_dout     (fragment_1_dout)
    );

    // Ingress and input page
    tsi_ingress u_ingress (
        .clk               (core_clock),
        .rst_n             (core_rst_n),
        .ing_data          (ing_data),
        .ing_valid         (ing_valid),
        .ing_sync          (ing_sync),
        .slot_valid        (slot_valid),
        .slot_sync         (slot_sync),
        .slot_counted      (slot_counted),
        .group_start       (group_start),
        .group_address     (group_address),
        .sync_accepted     (sync_accepted),
        .frame_good_end    (frame_good_end),
        .frame_page        (frame_page),
        .frame_good        (frame_good),
        .framing_error     (framing_error),
        .page_read_request (page_read_request),
        .page_read_address (page_read_address),
        .page_read_grant   (page_read_grant),
        .page_enable       (page_enable),
        .page_write        (page_write),
        .page_read         (page_read),
        .page_address      (page_address),
        .page_data         (page_data)
    );

    tsi_sram_1p u_input_page (
        .clk        (core_clock),
        .test_mode  (test_mode),
        .enable     (page_enable),
        .write      (page_write),
        .read       (page_read),
        .address    (page_address),
        .write_data (page_data),
        .bit_mask   ({64{1'b1}}),
        .read_data  (page_read_data)
    );

    // Frame and page control
    tsi_frame_control u_frame_control (
        .clk               (core_clock),
        .rst_n             (core_rst_n),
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
        .scatter_start     (scatter_start),
        .flush             (flush),
        .scatter_page      (scatter_page),
        .scatter_running   (scatter_running),
        .frame_send        (frame_send),
        .overrun           (overrun),
        .scatter_done      (scatter_done),
        .scatter_fragments (scatter_fragments),
        .scatter_cycles    (scatter_cycles)
    );

    // Decoder region. The flush edge clears the pipeline of an overrun scatter, whose slots are
    // still unscattered, so that no push or SRAM read is left standing while the region is closed.
    assign decoder_gate_enable = scatter_running || flush;

    tsi_clock_gate u_gate_decoder (
        .clk         (core_clock),
        .enable      (decoder_gate_enable),
        .test_enable (gate_test_enable),
        .gclk        (decoder_clock)
    );

    tsi_decoder u_decoder (
        .clk                  (decoder_clock),
        .rst_n                (core_rst_n),
        .scatter_start        (scatter_start),
        .flush                (flush),
        .input_page           (scatter_page),
        .page_read_request    (page_read_request),
        .page_read_address    (page_read_address),
        .page_read_grant      (page_read_grant),
        .page_read_data       (page_read_data),
        .table_read_next      (slot_table_read_next),
        .table_stall          (slot_stall),
        .table_read           (slot_table_read),
        .table_address        (slot_table_address),
        .slot_mask_data       (slot_mask_dout),
        .slot_pointer_data    (slot_pointer_dout),
        .record_pop           (record_pop),
        .record_valid         (record_valid),
        .record               (record),
        .idle                 (decoder_idle)
    );

    // Table port mux. The table port takes a macro only in a cycle that its owner leaves free,
    // so its access select also picks read or write and the address.
    assign table_bit_mask = {{16{table_lanes[3]}}, {16{table_lanes[2]}}, {16{table_lanes[1]}}, {16{table_lanes[0]}}};

    assign slot_mask_enable = slot_mask_access || slot_table_read;
    assign slot_mask_write = slot_mask_access && table_write;
    assign slot_mask_read = slot_mask_access ? !table_write : slot_table_read;
    assign slot_mask_address = slot_mask_access ? slot_word : slot_table_address;

    assign slot_pointer_enable = slot_pointer_access || slot_table_read;
    assign slot_pointer_write = slot_pointer_access && table_write;
    assign slot_pointer_read = slot_pointer_access ? !table_write : slot_table_read;
    assign slot_pointer_address = slot_pointer_access ? slot_word : slot_table_address;

    always_comb begin
        for (int memory = 0; memory < 2; memory++) begin
            fragment_enable[memory] = fragment_access[memory] || fragment_table_read[memory];
            fragment_write[memory] = fragment_access[memory] && table_write;
            fragment_read[memory] = fragment_access[memory] ? !table_write : fragment_table_read[memory];
            fragment_address[memory] = fragment_access[memory] ? fragment_word : fragment_table_address;
        end
    end

    tsi_sram_1p u_slot_mask (
        .clk        (core_clock),
        .test_mode  (test_mode),
        .enable     (slot_mask_enable),
        .write      (slot_mask_write),
        .read       (slot_mask_read),
        .address    (slot_mask_address),
        .write_data ({4{table_wdata}}),
        .bit_mask   (table_bit_mask),
        .read_data  (slot_mask_dout)
    );

    tsi_sram_1p u_slot_pointer (
        .clk        (core_clock),
        .test_mode  (test_mode),
        .enable     (slot_pointer_enable),
        .write      (slot_pointer_write),
        .read       (slot_pointer_read),
        .address    (slot_pointer_address),
        .write_data ({4{table_wdata}}),
        .bit_mask   (table_bit_mask),
        .read_data  (slot_pointer_dout)
    );

    tsi_fragment u_fragment (
        .clk                  (decoder_clock),
        .rst_n                (core_rst_n),
        .scatter_start        (scatter_start),
        .flush                (flush),
        .record_valid         (record_valid),
        .record               (record),
        .record_pop           (record_pop),
        .banks_ready          (banks_ready),
        .table_read_next      (fragment_table_read_next),
        .table_stall          (fragment_stall),
        .table_read           (fragment_table_read),
        .table_address        (fragment_table_address),
        .fragment_0_data      (fragment_0_dout),
        .fragment_1_data      (fragment_1_dout),
        .fragment_valid       (fragment_valid),
        .fragment_destination (fragment_destination),
        .fragment_offset      (fragment_offset),
        .fragment_bits        (fragment_bits),
        .fragment_width       (fragment_width),
        .fragment_limit       (fragment_limit),
        .fragment_count       (fragment_count),
        .idle                 (fragment_idle)
    );

    tsi_sram_1p u_fragment_0 (
        .clk        (core_clock),
        .test_mode  (test_mode),
        .enable     (fragment_enable[0]),
        .write      (fragment_write[0]),
        .read       (fragment_read[0]),
        .address    (fragment_address[0]),
        .write_data ({4{table_wdata}}),
        .bit_mask   (table_bit_mask),
        .read_data  (fragment_0_dout)
    );

    tsi_sram_1p u_fragment_1 (
        .clk        (core_clock),
        .test_mode  (test_mode),
        .enable     (fragment_enable[1]),
        .write      (fragment_write[1]),
        .read       (fragment_read[1]),
        .address    (fragment_address[1]),
        .write_data ({4{table_wdata}}),
        .bit_mask   (table_bit_mask),
        .read_data  (fragment_1_dout)
    );

    // Check that a table access never meets a unit read, and that the units neither read nor
    // plan a read while their region is closed, where their enable flops hold
    always_ff @(posedge core_clock) begin
        if (core_rst_n && !test_mode && !scan_en) begin
            assert (!(slot_mask_access && slot_table_read));
            assert (!(slot_pointer_access && slot_table_read));
            assert ((fragment_access & fragment_table_read) == 2'b00);
            if (!decoder_gate_enable) begin
                assert (!slot_table_read && fragment_table_read == 2'b00);
                assert (!slot_table_read_next && fragment_table_read_next == 2'b00);
            end
        end
    end

    tsi_dispatch u_dispatch (
        .clk                  (decoder_clock),
        .rst_n                (core_rst_n),
        .flush                (flush),
        .output_page          (scatter_page),
        .fragment_valid       (fragment_valid),
        .fragment_destination (fragment_destination),
        .fragment_offset      (fragment_offset),
        .fragment_bits        (fragment_bits),
        .fragment_width       (fragment_width),
        .bank_ready           (bank_ready),
        .banks_ready          (banks_ready),
        .push_valid           (push_valid),
        .push_entry           (push_entry),
        .idle                 (dispatch_idle)
    );

    // Bank 0
    tsi_clock_gate u_gate_bank0 (
        .clk         (core_clock),
        .enable      (bank_gate_enable[0]),
        .test_enable (gate_test_enable),
        .gclk        (bank_clock[0])
    );

    tsi_bank #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_bank_queue_0 (
        .clk                  (bank_clock[0]),
        .rst_n                (core_rst_n),
        .flush                (flush),
        .push_valid           (push_valid[0]),
        .push_entry           (push_entry[0]),
        .push_ready           (bank_ready[0]),
        .egress_announce      (egress_announce),
        .egress_read_select   (egress_read_select),
        .egress_read_address  (egress_read_address),
        .egress_clear_select  (egress_clear_select),
        .egress_clear_address (egress_clear_address),
        .egress_clear_data    (egress_clear_data[1:0]),
        .sram_write_enable    (bank_write_enable[0]),
        .sram_write_address   (bank_write_address[0]),
        .sram_write_data      (bank_write_data[0]),
        .sram_read_enable     (bank_read_enable[0]),
        .sram_read_address    (bank_read_address[0]),
        .sram_read_data       (bank_read_data[0]),
        .gate_enable          (bank_gate_enable[0]),
        .queue_empty          (bank_queue_empty[0]),
        .engine_idle          (bank_engine_idle[0]),
        .idle                 (bank_idle[0]),
        .write_strobe         (bank_write[0])
    );

    tsi_sram_2p u_bank_0 (
        .clk           (core_clock),
        .test_mode     (test_mode),
        .write_enable  (bank_write_enable[0]),
        .write_address (bank_write_address[0]),
        .write_data    (bank_write_data[0]),
        .read_enable   (bank_read_enable[0]),
        .read_address  (bank_read_address[0]),
        .read_data     (bank_read_data[0])
    );

    // Bank 1
    tsi_clock_gate u_gate_bank1 (
        .clk         (core_clock),
        .enable      (bank_gate_enable[1]),
        .test_enable (gate_test_enable),
        .gclk        (bank_clock[1])
    );

    tsi_bank #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_bank_queue_1 (
        .clk                  (bank_clock[1]),
        .rst_n                (core_rst_n),
        .flush                (flush),
        .push_valid           (push_valid[1]),
        .push_entry           (push_entry[1]),
        .push_ready           (bank_ready[1]),
        .egress_announce      (egress_announce),
        .egress_read_select   (egress_read_select),
        .egress_read_address  (egress_read_address),
        .egress_clear_select  (egress_clear_select),
        .egress_clear_address (egress_clear_address),
        .egress_clear_data    (egress_clear_data[3:2]),
        .sram_write_enable    (bank_write_enable[1]),
        .sram_write_address   (bank_write_address[1]),
        .sram_write_data      (bank_write_data[1]),
        .sram_read_enable     (bank_read_enable[1]),
        .sram_read_address    (bank_read_address[1]),
        .sram_read_data       (bank_read_data[1]),
        .gate_enable          (bank_gate_enable[1]),
        .queue_empty          (bank_queue_empty[1]),
        .engine_idle          (bank_engine_idle[1]),
        .idle                 (bank_idle[1]),
        .write_strobe         (bank_write[1])
    );

    tsi_sram_2p u_bank_1 (
        .clk           (core_clock),
        .test_mode     (test_mode),
        .write_enable  (bank_write_enable[1]),
        .write_address (bank_write_address[1]),
        .write_data    (bank_write_data[1]),
        .read_enable   (bank_read_enable[1]),
        .read_address  (bank_read_address[1]),
        .read_data     (bank_read_data[1])
    );

    // Bank 2
    tsi_clock_gate u_gate_bank2 (
        .clk         (core_clock),
        .enable      (bank_gate_enable[2]),
        .test_enable (gate_test_enable),
        .gclk        (bank_clock[2])
    );

    tsi_bank #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_bank_queue_2 (
        .clk                  (bank_clock[2]),
        .rst_n                (core_rst_n),
        .flush                (flush),
        .push_valid           (push_valid[2]),
        .push_entry           (push_entry[2]),
        .push_ready           (bank_ready[2]),
        .egress_announce      (egress_announce),
        .egress_read_select   (egress_read_select),
        .egress_read_address  (egress_read_address),
        .egress_clear_select  (egress_clear_select),
        .egress_clear_address (egress_clear_address),
        .egress_clear_data    (egress_clear_data[5:4]),
        .sram_write_enable    (bank_write_enable[2]),
        .sram_write_address   (bank_write_address[2]),
        .sram_write_data      (bank_write_data[2]),
        .sram_read_enable     (bank_read_enable[2]),
        .sram_read_address    (bank_read_address[2]),
        .sram_read_data       (bank_read_data[2]),
        .gate_enable          (bank_gate_enable[2]),
        .queue_empty          (bank_queue_empty[2]),
        .engine_idle          (bank_engine_idle[2]),
        .idle                 (bank_idle[2]),
        .write_strobe         (bank_write[2])
    );

    tsi_sram_2p u_bank_2 (
        .clk           (core_clock),
        .test_mode     (test_mode),
        .write_enable  (bank_write_enable[2]),
        .write_address (bank_write_address[2]),
        .write_data    (bank_write_data[2]),
        .read_enable   (bank_read_enable[2]),
        .read_address  (bank_read_address[2]),
        .read_data     (bank_read_data[2])
    );

    // Bank 3
    tsi_clock_gate u_gate_bank3 (
        .clk         (core_clock),
        .enable      (bank_gate_enable[3]),
        .test_enable (gate_test_enable),
        .gclk        (bank_clock[3])
    );

    tsi_bank #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) u_bank_queue_3 (
        .clk                  (bank_clock[3]),
        .rst_n                (core_rst_n),
        .flush                (flush),
        .push_valid           (push_valid[3]),
        .push_entry           (push_entry[3]),
        .push_ready           (bank_ready[3]),
        .egress_announce      (egress_announce),
        .egress_read_select   (egress_read_select),
        .egress_read_address  (egress_read_address),
        .egress_clear_select  (egress_clear_select),
        .egress_clear_address (egress_clear_address),
        .egress_clear_data    (egress_clear_data[7:6]),
        .sram_write_enable    (bank_write_enable[3]),
        .sram_write_address   (bank_write_address[3]),
        .sram_write_data      (bank_write_data[3]),
        .sram_read_enable     (bank_read_enable[3]),
        .sram_read_address    (bank_read_address[3]),
        .sram_read_data       (bank_read_data[3]),
        .gate_enable          (bank_gate_enable[3]),
        .queue_empty          (bank_queue_empty[3]),
        .engine_idle          (bank_engine_idle[3]),
        .idle                 (bank_idle[3]),
        .write_strobe         (bank_write[3])
    );

    tsi_sram_2p u_bank_3 (
        .clk           (core_clock),
        .test_mode     (test_mode),
        .write_enable  (bank_write_enable[3]),
        .write_address (bank_write_address[3]),
        .write_data    (bank_write_data[3]),
        .read_enable   (bank_read_enable[3]),
        .read_address  (bank_read_address[3]),
        .read_data     (bank_read_data[3])
    );

    // Check that a bank clocks only for queue work
    always_ff @(posedge core_clock) begin
        if (core_rst_n && !test_mode && !scan_en) begin
            for (int bank = 0; bank < 4; bank++) begin
                if (bank_queue_empty[bank] && !push_valid[bank] && bank_engine_idle[bank]) begin
                    assert (!bank_gate_enable[bank]);
                end
            end
        end
    end

    // Egress region
    tsi_clock_gate u_gate_egress (
        .clk         (core_clock),
        .enable      (egress_gate_enable),
        .test_enable (gate_test_enable),
        .gclk        (egress_clock)
    );

    tsi_egress u_egress (
        .clk            (core_clock),
        .gated_clk      (egress_clock),
        .rst_n          (core_rst_n),
        .slot_valid     (slot_valid),
        .slot_sync      (slot_sync),
        .slot_counted   (slot_counted),
        .group_start    (group_start),
        .group_address  (group_address),
        .frame_send     (frame_send),
        .idle_code      (idle_code),
        .announce       (egress_announce),
        .read_select    (egress_read_select),
        .read_address   (egress_read_address),
        .clear_select   (egress_clear_select),
        .clear_address  (egress_clear_address),
        .frame_idle_code (egress_clear_data),
        .bank_read_data (bank_read_data),
        .gate_enable    (egress_gate_enable),
        .egr_data       (egr_data),
        .egr_valid      (egr_valid),
        .egr_sync       (egr_sync)
    );

endmodule
