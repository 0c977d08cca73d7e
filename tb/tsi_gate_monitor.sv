// Regional clock gate monitor

module tsi_gate_monitor (
    input logic       clk,
    input logic       rst_n,
    input logic       test_mode,
    input logic       scan_en,
    input logic [3:0] bank_gate,
    input logic [3:0] bank_test,
    input logic       decoder_gate,
    input logic       decoder_test,
    input logic       egress_gate,
    input logic       egress_test,
    input logic [3:0] push_valid,
    input logic [3:0] bank_write_enable,
    input logic       egress_clear_select,
    input logic       scatter_start,
    input logic       flush,
    input logic       overrun,
    input logic       page_read_grant,
    input logic       slot_request,
    input logic       fragment_request
);

    localparam int SLOTS = 2048;
    localparam int GATES = 6;
    localparam int MOST_ERRORS = 10;

    // Edges for a flushed bank to write what its engine still holds
    localparam int FLUSH_DRAIN = 4;

    // Cycles that the decoder region may keep clocking after the last slot read or bank push.
    // The record FIFO can still hold 8 slots of 8 fragments, whose entries may all be invalid,
    // and the lookup and dispatch pipeline adds about 16 edges.
    localparam int DECODER_TAIL = 80;

    int  pushed[4];
    int  written[4];
    int  drain[4];
    bit  scattering;
    int  slots_read;
    int  quiet;
    int  longest_tail;
    int  table_cycles;
    int  window_table_cycles;
    int  judged;
    int  errors;
    bit  window;
    int  window_cycles;
    int  closed[GATES];
    bit  clocks[GATES];
    bit  bank_work;

    function automatic string gate_name(input int gate);
        case (gate)
            0, 1, 2, 3: return $sformatf("u_gate_bank%0d", gate);
            4: return "u_gate_decoder";
            default: return "u_gate_egress";
        endcase
    endfunction

    task automatic complain(input string text);
        errors++;
        if (errors <= MOST_ERRORS) begin
            $error("gate monitor: %s", text);
        end
    endtask

    initial begin
        for (int bank = 0; bank < 4; bank++) begin
            pushed[bank] = 0;
            written[bank] = 0;
            drain[bank] = 0;
        end
        scattering = 1'b0;
        slots_read = 0;
        quiet = 0;
        longest_tail = 0;
        table_cycles = 0;
        window_table_cycles = 0;
        judged = 0;
        errors = 0;
        window = 1'b0;
        window_cycles = 0;
        for (int gate = 0; gate < GATES; gate++) begin
            closed[gate] = 0;
        end
        $display("gate monitor: bound in %m");
    end

    // Judge each cycle in its low phase, where the gates' latches pass the enables that the
    // next rising edge takes
    always @(negedge clk) begin
        for (int bank = 0; bank < 4; bank++) begin
            clocks[bank] = bank_gate[bank] || bank_test[bank];
        end
        clocks[4] = decoder_gate || decoder_test;
        clocks[5] = egress_gate || egress_test;

        if (!rst_n || test_mode || scan_en) begin
            for (int bank = 0; bank < 4; bank++) begin
                pushed[bank] = 0;
                written[bank] = 0;
                drain[bank] = 0;
            end
            scattering = 1'b0;
            slots_read = 0;
            quiet = 0;
        end else begin
            judged++;

            // Check that each bank region clocks exactly while its queue or engine holds an
            // entry, or a push arrives
            for (int bank = 0; bank < 4; bank++) begin
                if (drain[bank] > 0) begin
                    drain[bank]--;
                    if (drain[bank] == 0) begin
                        pushed[bank] = written[bank];
                    end
                end else begin
                    bank_work = pushed[bank] != written[bank] || push_valid[bank];
                    if (clocks[bank] && !bank_work) begin
                        complain($sformatf("bank %0d region clocks with an empty queue and an idle engine", bank));
                    end
                    if (bank_work && !clocks[bank]) begin
                        complain($sformatf("bank %0d region is gated with %0d entries to write", bank,
                                           pushed[bank] - written[bank]));
                    end
                end
                if (push_valid[bank] && !flush) begin
                    pushed[bank]++;
                end
                if (bank_write_enable[bank] && !egress_clear_select) begin
                    written[bank]++;
                end
                if (flush) begin
                    drain[bank] = FLUSH_DRAIN;
                end
            end

            // Check that the decoder region clocks in every cycle from the scatter's start to
            // its last slot read, and after that only for the pipeline tail, a table access
            // or the flush of an overrun
            if (flush) begin
                scattering = 1'b0;
            end
            if (scatter_start) begin
                scattering = 1'b1;
                slots_read = 0;
                quiet = 0;
            end
            if (scattering && slots_read < SLOTS && !flush && !clocks[4]) begin
                complain($sformatf("decoder region is gated after %0d of %0d slots", slots_read, SLOTS));
            end
            if (clocks[4] && !(scattering && (slots_read < SLOTS || quiet <= DECODER_TAIL))) begin
                if (slot_request || fragment_request) begin
                    table_cycles++;
                    window_table_cycles += int'(tsi_tb.gate_window);
                end else if (!(flush && overrun)) begin
                    complain("decoder region clocks with no slot left to scatter");
                end
            end
            if (scattering && slots_read >= SLOTS) begin
                if (clocks[4]) begin
                    quiet++;
                    if (|push_valid) begin
                        quiet = 0;
                    end
                end else begin
                    scattering = 1'b0;
                    if (quiet > longest_tail) begin
                        longest_tail = quiet;
                    end
                end
            end
            if (scattering && page_read_grant) begin
                slots_read++;
            end
        end

        // Count the closed cycles of each gate over the bench's figure window
        if (tsi_tb.gate_window) begin
            window = 1'b1;
            window_cycles++;
            for (int gate = 0; gate < GATES; gate++) begin
                closed[gate] += int'(!clocks[gate]);
            end
        end else if (window) begin
            report_window();
        end
    end

    task automatic report_window();
        window = 1'b0;
        for (int gate = 0; gate < GATES; gate++) begin
            $display("GATE %s closed_cycles %0d window_cycles %0d closed_share %0.4f", gate_name(gate), closed[gate],
                     window_cycles, real'(closed[gate]) / real'(window_cycles));
        end
        $display("gate monitor: %0d cycles judged, %0d violations, longest decoder tail %0d cycles, %0d decoder cycles for table accesses in the window",
                 judged, errors, longest_tail, window_table_cycles);
    endtask

endmodule

// Bind the monitor into every instance of the block
bind tsi tsi_gate_monitor u_gate_monitor (
    .clk                 (core_clock),
    .rst_n               (core_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .bank_gate           ({u_gate_bank3.enable, u_gate_bank2.enable, u_gate_bank1.enable, u_gate_bank0.enable}),
    .bank_test           ({u_gate_bank3.test_enable, u_gate_bank2.test_enable, u_gate_bank1.test_enable,
                           u_gate_bank0.test_enable}),
    .decoder_gate        (u_gate_decoder.enable),
    .decoder_test        (u_gate_decoder.test_enable),
    .egress_gate         (u_gate_egress.enable),
    .egress_test         (u_gate_egress.test_enable),
    .push_valid          (push_valid),
    .bank_write_enable   (bank_write_enable),
    .egress_clear_select (egress_clear_select),
    .scatter_start       (scatter_start),
    .flush               (flush),
    .overrun             (overrun),
    .page_read_grant     (page_read_grant),
    .slot_request        (slot_request),
    .fragment_request    (fragment_request)
);
