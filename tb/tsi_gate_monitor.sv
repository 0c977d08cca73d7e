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
    input logic       page_read_grant,
    input logic       slot_request,
    input logic       fragment_request,
    input logic       table_clearing,
    input logic       scatter_enable
);

    localparam int SLOTS = 2048;
    localparam int GATES = 6;
    localparam int MOST_ERRORS = 10;

    // Kinds of violation, each with its own share of printed errors
    localparam int BANK_OPEN = 0;
    localparam int BANK_GATED = 1;
    localparam int DECODER_GATED = 2;
    localparam int DECODER_CLEAR = 3;
    localparam int DECODER_ACCESS = 4;
    localparam int DECODER_FLUSH = 5;
    localparam int DECODER_IDLE = 6;
    localparam int KINDS = 7;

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
    bit  cut;
    int  outside_edges;
    int  enabled_edges;
    int  clear_edges;
    int  access_edges;
    int  slot_edges;
    int  fragment_edges;
    int  flush_edges;
    int  idle_edges;
    int  window_outside_edges;
    int  judged;
    int  errors;
    int  kind_errors[KINDS];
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

    // Print the first few errors of each kind, so that one kind cannot hide another
    task automatic complain(input int kind, input string text);
        errors++;
        kind_errors[kind]++;
        if (kind_errors[kind] <= MOST_ERRORS) begin
            $error("gate monitor: %s", text);
        end
    endtask

    // Count a decoder region edge outside the rule by what opened the gate
    task automatic judge_outside();
        outside_edges++;
        enabled_edges += int'(scatter_enable);
        window_outside_edges += int'(tsi_tb.gate_window);
        if (table_clearing) begin
            clear_edges++;
            complain(DECODER_CLEAR, "decoder region clocks for table_clear outside a scatter");
        end else if (slot_request || fragment_request) begin
            access_edges++;
            slot_edges += int'(slot_request);
            fragment_edges += int'(fragment_request);
            if (slot_request) begin
                complain(DECODER_ACCESS, "decoder region clocks for a slot table access outside a scatter");
            end else begin
                complain(DECODER_ACCESS, "decoder region clocks for a fragment table access outside a scatter");
            end
        end else if (flush) begin
            flush_edges++;
            complain(DECODER_FLUSH, "decoder region clocks for a flush with no scatter running");
        end else begin
            idle_edges++;
            complain(DECODER_IDLE, "decoder region clocks with no slot left to scatter");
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
        outside_edges = 0;
        enabled_edges = 0;
        clear_edges = 0;
        access_edges = 0;
        slot_edges = 0;
        fragment_edges = 0;
        flush_edges = 0;
        idle_edges = 0;
        window_outside_edges = 0;
        judged = 0;
        errors = 0;
        for (int kind = 0; kind < KINDS; kind++) begin
            kind_errors[kind] = 0;
        end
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
                        complain(BANK_OPEN,
                                 $sformatf("bank %0d region clocks with an empty queue and an idle engine", bank));
                    end
                    if (bank_work && !clocks[bank]) begin
                        complain(BANK_GATED, $sformatf("bank %0d region is gated with %0d entries to write", bank,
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
            // its last slot read, and after that only for the pipeline tail. The flush of an
            // overrun may take one more edge, but only while the scatter it cuts still runs.
            cut = flush && scattering && (slots_read < SLOTS || quiet <= DECODER_TAIL);
            if (flush) begin
                scattering = 1'b0;
            end
            if (scatter_start) begin
                scattering = 1'b1;
                slots_read = 0;
                quiet = 0;
            end
            if (scattering && slots_read < SLOTS && !flush && !clocks[4]) begin
                complain(DECODER_GATED,
                         $sformatf("decoder region is gated after %0d of %0d slots", slots_read, SLOTS));
            end
            if (clocks[4] && !cut && !(scattering && (slots_read < SLOTS || quiet <= DECODER_TAIL))) begin
                judge_outside();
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
        $display("gate monitor: %0d cycles judged, %0d violations, longest decoder tail %0d cycles, ", judged, errors,
                 longest_tail, "%0d decoder edges outside a scatter in the window", window_outside_edges);
    endtask

    // Sum up the whole run
    final begin
        $display("gate monitor: run of %0d cycles judged, %0d bank violations, %0d decoder violations, ", judged,
                 kind_errors[BANK_OPEN] + kind_errors[BANK_GATED],
                 errors - kind_errors[BANK_OPEN] - kind_errors[BANK_GATED],
                 "%0d decoder edges outside a scatter (%0d in table_clear, ", outside_edges, clear_edges,
                 "%0d for ring table accesses, %0d slot and %0d fragment, ", access_edges, slot_edges, fragment_edges,
                 "%0d in a flush, %0d idle), ", flush_edges, idle_edges,
                 "%0d of them with scatter_enable set", enabled_edges);
    end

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
    .page_read_grant     (page_read_grant),
    .slot_request        (slot_request),
    .fragment_request    (fragment_request),
    .table_clearing      (table_clearing),
    .scatter_enable      (scatter_enable)
);
