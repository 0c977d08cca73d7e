// Egress assembler bench

`timescale 1ns/1ps

module tsi_egress_tb;

    logic             clk = 1'b0;
    logic             rst_n = 1'b0;
    logic             gate_latch;
    logic             egress_clk;

    logic             slot_valid = 1'b0;
    logic             slot_sync = 1'b0;
    logic             slot_counted = 1'b0;
    logic             group_start = 1'b0;
    logic [7:0]       group_address = '0;
    logic             frame_send = 1'b0;
    logic             sending = 1'b0;
    logic [7:0]       idle_code = 8'hFF;
    logic             gap_fill = 1'b0;
    logic             announce;
    logic             read_select;
    logic [7:0]       read_address;
    logic             clear_select;
    logic [7:0]       clear_address;
    logic [7:0]       frame_idle_code;
    logic [3:0][31:0] bank_read_data;
    logic             gate_enable;
    logic [7:0]       egr_data;
    logic             egr_valid;
    logic             egr_sync;

    logic [31:0]      memory [4][256];
    logic             announce_before;
    logic [1:0]       read_before;
    logic [1:0][7:0]  read_address_before;
    logic [9:0]       expected [$];
    logic [2:0]       delay_line [5];
    logic [7:0]       expected_copy = 8'hFF;
    logic [7:0]       output_copy = 8'hFF;
    logic             write_at_copy = 1'b0;
    logic [7:0]       code_at_copy;
    logic             gap_before = 1'b0;
    int               errors = 0;
    int               octets = 0;
    int               clears = 0;
    int               gated_cycles = 0;
    int               filled_gaps = 0;

    always #4.3478 clk = !clk;

    // Gate the egress clock as the regional gate does
    always_latch begin
        if (!clk) begin
            gate_latch = gate_enable || !rst_n;
        end
    end

    assign egress_clk = clk && gate_latch;

    tsi_egress dut (
        .clk            (clk),
        .gated_clk      (egress_clk),
        .rst_n          (rst_n),
        .slot_valid     (slot_valid),
        .slot_sync      (slot_sync),
        .slot_counted   (slot_counted),
        .group_start    (group_start),
        .group_address  (group_address),
        .frame_send     (frame_send),
        .idle_code      (idle_code),
        .gap_fill       (gap_fill),
        .announce       (announce),
        .read_select    (read_select),
        .read_address   (read_address),
        .clear_select   (clear_select),
        .clear_address  (clear_address),
        .frame_idle_code (frame_idle_code),
        .bank_read_data (bank_read_data),
        .gate_enable    (gate_enable),
        .egr_data       (egr_data),
        .egr_valid      (egr_valid),
        .egr_sync       (egr_sync)
    );

    // Model the four banks behind the port mux
    always @(posedge clk) begin
        announce_before <= announce;
        read_before <= {read_before[0], read_select};
        read_address_before <= {read_address_before[0], read_address};
        if (clear_select !== read_before[1] || (clear_select && clear_address !== read_address_before[1])) begin
            $display("BENCH FAIL clear of word %h does not follow its read by two edges", clear_address);
            errors++;
        end
        if (read_select) begin
            if (!announce_before) begin
                $display("BENCH FAIL read of word %h was not announced", read_address);
                errors++;
            end
            for (int bank = 0; bank < 4; bank++) begin
                bank_read_data[bank] <= memory[bank][read_address];
            end
        end
        if (clear_select) begin
            clears++;
            for (int bank = 0; bank < 4; bank++) begin
                memory[bank][clear_address] = {16{frame_idle_code[2*bank +: 2]}};
            end
        end
        if (!gate_enable) begin
            gated_cycles++;
        end
    end

    // Compare the output with the strobes six cycles earlier. Strobes taken in reset never leave.
    always @(posedge clk) begin
        logic [2:0] want;
        want = delay_line[4];
        for (int stage = 4; stage > 0; stage--) begin
            delay_line[stage] <= rst_n ? delay_line[stage - 1] : 3'b000;
        end
        delay_line[0] <= rst_n ? {slot_valid, slot_sync, slot_counted && sending} : 3'b000;
        gap_before <= gap_fill;

        // Copy the code at the edge before the one that sends the sync slot
        if (!rst_n) begin
            expected_copy <= 8'hFF;
        end else if (delay_line[2][1]) begin
            expected_copy <= idle_code;
        end
        output_copy <= expected_copy;
        if (rst_n && frame_idle_code !== expected_copy) begin
            $display("BENCH FAIL frame copy %h, expected %h", frame_idle_code, expected_copy);
            errors++;
        end

        if (rst_n && egr_valid) begin
            octets++;
        end
        if (rst_n && {egr_valid, egr_sync} !== want[2:1]) begin
            $display("BENCH FAIL strobes %b%b, expected %b", egr_valid, egr_sync, want[2:1]);
            errors++;
        end
        if (rst_n && !want[2] && !gap_before && egr_data !== 8'hFF) begin
            $display("BENCH FAIL data %h, expected idle", egr_data);
            errors++;
        end
        if (rst_n && !want[2] && gap_before) begin
            filled_gaps++;
            if (egr_data !== output_copy) begin
                $display("BENCH FAIL data %h in a gap with gap_fill set, expected the frame copy %h", egr_data,
                         output_copy);
                errors++;
            end
        end
        if (rst_n && want[2] && !want[0] && egr_data !== output_copy) begin
            $display("BENCH FAIL data %h of an unsent slot, expected the frame copy %h", egr_data, output_copy);
            errors++;
        end
        if (rst_n && want[2] && want[0]) begin
            logic [9:0] octet;
            octet = expected.pop_front();
            if (egr_data !== octet[7:0]) begin
                $display("BENCH FAIL slot data %h, expected %h", egr_data, octet[7:0]);
                errors++;
            end
        end
    end

    // Change the code at the edge at which the egress copies it, when asked to
    always @(posedge clk) begin
        if (write_at_copy && delay_line[2][1]) begin
            idle_code <= code_at_copy;
            write_at_copy <= 1'b0;
        end
    end

    // Check that every word of a page holds its clear code
    task automatic check_cleared(input logic page, input logic [7:0] code);
        for (int word = 128 * page; word < 128 * page + 128; word++) begin
            for (int bank = 0; bank < 4; bank++) begin
                if (memory[bank][word] !== {16{code[2*bank +: 2]}}) begin
                    $display("BENCH FAIL word %h of page %0d not cleared to code %h", 8'(word), page, code);
                    errors++;
                end
            end
        end
    endtask

    // Drive one frame of the given page with random gaps
    task automatic frame(input logic page, input logic send, input int slots, input int longest_gap,
                         input int uncounted = 0);
        logic [31:0] group [4];
        int gap;
        for (int slot = 0; slot < slots; slot++) begin
            logic [7:0] octet;
            logic [7:0] word;
            word = {page, 7'(slot / 16)};
            for (int bank = 0; bank < 4; bank++) begin
                if (slot % 16 == 0) begin
                    group[bank] = memory[bank][word];
                end
                octet[2*bank +: 2] = group[bank][2*(slot % 16) +: 2];
            end
            if (send) begin
                expected.push_back({2'b00, octet});
            end
            slot_valid = 1'b1;
            slot_sync = slot == 0;
            slot_counted = 1'b1;
            group_start = slot % 16 == 0;
            group_address = word;
            if (slot == 0) begin
                sending = send;
            end
            @(negedge clk);

            // Give the send flag one cycle after the sync slot, as the frame control registers it
            // at the sync, so that a frame that follows back to back leaves the last slot's flag
            if (slot == 0) begin
                frame_send = send;
            end
            gap = $urandom_range(0, longest_gap);
            if (gap > 0 || slot == slots - 1) begin
                slot_valid = 1'b0;
                slot_sync = 1'b0;
                slot_counted = 1'b0;
                group_start = 1'b0;
                repeat (gap) @(negedge clk);
            end
        end

        // Slots past the counted ones carry the frame copy
        for (int slot = 0; slot < uncounted; slot++) begin
            slot_valid = 1'b1;
            @(negedge clk);
            slot_valid = 1'b0;
            @(negedge clk);
        end
    endtask

    initial begin
        $display("egress bench");
        for (int bank = 0; bank < 4; bank++) begin
            for (int word = 0; word < 256; word++) begin
                memory[bank][word] = $urandom;
            end
        end
        for (int stage = 0; stage < 5; stage++) begin
            delay_line[stage] = 3'b000;
        end
        read_before = '0;
        repeat (8) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);

        $display("back-to-back slots, page 0 sent, code 5a");
        idle_code = 8'h5A;
        frame(1'b0, 1'b1, 2048, 0);
        $display("gapped slots and two uncounted ones, page 1 sent, code c3, then 96 written in the frame");
        idle_code = 8'hC3;
        fork
            begin
                repeat (3000) @(negedge clk);
                idle_code = 8'h96;
            end
        join_none
        frame(1'b1, 1'b1, 2048, 12, 2);
        $display("short frame of page 0 after its clear, not sent, code 96");
        frame(1'b0, 1'b0, 700, 3);
        check_cleared(1'b1, 8'hC3);
        $display("page 1 again, now cleared to code c3, with 3c written at its copy edge");
        code_at_copy = 8'h3C;
        write_at_copy = 1'b1;
        frame(1'b1, 1'b1, 2048, 1);
        if (write_at_copy || idle_code !== 8'h3C) begin
            $display("BENCH FAIL code write at the copy edge never made");
            errors++;
        end
        $display("short frame of page 0, not sent, code 3c");
        frame(1'b0, 1'b0, 300, 2);
        check_cleared(1'b1, 8'h96);

        $display("gapped slots with gap_fill set, page 1 sent, code a5, gap_fill cleared and set again in the frame");
        idle_code = 8'hA5;
        gap_fill = 1'b1;
        fork
            begin
                repeat (2500) @(negedge clk);
                gap_fill = 1'b0;
                repeat (1500) @(negedge clk);
                gap_fill = 1'b1;
            end
        join_none
        frame(1'b1, 1'b1, 2048, 6, 2);
        $display("short frame of page 0 with gap_fill set, not sent, code a5");
        frame(1'b0, 1'b0, 500, 4);
        repeat (12) @(negedge clk);

        // Hold the strobes high through a core reset, as the port register did before it was reset
        $display("core reset with slot strobes high, and unsent slots after it");
        slot_valid = 1'b1;
        repeat (20) @(negedge clk);
        rst_n = 1'b0;
        gap_fill = 1'b0;
        for (int cycle = 0; cycle < 37; cycle++) begin
            slot_sync = cycle % 5 == 3;
            @(negedge clk);
        end
        slot_sync = 1'b0;
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        slot_valid = 1'b0;
        repeat (12) @(negedge clk);
        idle_code = 8'h3C;
        frame(1'b1, 1'b1, 2048, 2);
        repeat (12) @(posedge clk);

        $display("octets %0d, clears %0d, filled gaps %0d, gate closed in %0d cycles", octets, clears, filled_gaps,
                 gated_cycles);
        if (filled_gaps < 1000) begin
            $display("BENCH FAIL only %0d gaps with gap_fill set were checked", filled_gaps);
            errors++;
        end
        if (expected.size() != 0) begin
            $display("BENCH FAIL %0d octets never sent", expected.size());
            errors++;
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2ms;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
