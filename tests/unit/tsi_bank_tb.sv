// Bank queue and engine bench

`timescale 1ns/1ps

module tsi_bank_tb;

    localparam int QUEUE_DEPTH = 48;
    localparam int RANDOM_PUSHES = 6000;
    localparam int BANK = 1;
    localparam int CODE_PERIOD = 700;

    logic             clk = 1'b0;
    logic             rst_n = 1'b0;
    logic             gate_latch;
    logic             bank_clk;
    logic             flush = 1'b0;
    logic             flush_seen = 1'b0;

    logic             push_valid;
    logic [15:0]      push_entry;
    logic             push_ready;
    logic             egress_announce;
    logic             egress_read_select;
    logic [7:0]       egress_read_address;
    logic             egress_clear_select;
    logic [7:0]       egress_clear_address;
    logic [1:0]       egress_clear_data;
    logic             write_enable;
    logic [7:0]       write_address;
    logic [31:0]      write_data;
    logic             read_enable;
    logic [7:0]       read_address;
    logic [31:0]      read_data;
    logic             gate_enable;
    logic             queue_empty;
    logic             engine_idle;
    logic             idle;
    logic             write_strobe;

    logic [31:0]      model [256];
    logic [4:0][16:0] pipeline;
    logic [16:0]      direct = '0;
    logic             manual_start = 1'b0;
    logic [7:0]       manual_address = '0;
    int               writes_after_flush = 0;
    logic             ready_return;
    logic             decide_enable = 1'b0;
    logic [7:0]       word_limit = 8'd4;
    int               pushes_decided = 0;
    int               egress_period = 13;
    int               egress_countdown = 13;
    logic             egress_enable = 1'b0;
    logic             group_start;
    logic [7:0]       group_address;
    logic             announce_q;
    logic [7:0]       announce_address;
    logic             read_pending;
    logic [7:0]       pending_address;
    logic [31:0]      pending_word;
    logic [7:0]       frame_copy = 8'hFF;
    logic [7:0]       codes [6] = '{8'hFF, 8'h5A, 8'hC3, 8'h96, 8'h00, 8'h69};
    int               code_index = 0;
    int               code_countdown = CODE_PERIOD;
    int               clears [4] = '{0, 0, 0, 0};
    int               errors = 0;
    int               egress_reads = 0;
    int               gated_cycles = 0;
    int               cycles = 0;

    always #4.3478 clk = !clk;

    // Gate the bank clock as the regional gate does
    always_latch begin
        if (!clk) begin
            gate_latch = gate_enable || !rst_n;
        end
    end

    assign bank_clk = clk && gate_latch;

    tsi_bank #(
        .QUEUE_DEPTH (QUEUE_DEPTH)
    ) dut (
        .clk                  (bank_clk),
        .rst_n                (rst_n),
        .flush                (flush),
        .push_valid           (push_valid),
        .push_entry           (push_entry),
        .push_ready           (push_ready),
        .egress_announce      (egress_announce),
        .egress_read_select   (egress_read_select),
        .egress_read_address  (egress_read_address),
        .egress_clear_select  (egress_clear_select),
        .egress_clear_address (egress_clear_address),
        .egress_clear_data    (egress_clear_data),
        .sram_write_enable    (write_enable),
        .sram_write_address   (write_address),
        .sram_write_data      (write_data),
        .sram_read_enable     (read_enable),
        .sram_read_address    (read_address),
        .sram_read_data       (read_data),
        .gate_enable          (gate_enable),
        .queue_empty          (queue_empty),
        .engine_idle          (engine_idle),
        .idle                 (idle),
        .write_strobe         (write_strobe)
    );

    tsi_sram_2p u_sram (
        .clk           (clk),
        .test_mode     (1'b0),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data)
    );

    // Build a random push for page 0, mostly on a few words so that writes meet
    function automatic logic [15:0] random_entry();
        logic [6:0] word;
        logic [3:0] lane;
        logic [1:0] mask;
        word = 7'($urandom_range(0, int'(word_limit) - 1));
        lane = 4'($urandom_range(0, 15));
        mask = 2'($urandom_range(1, 3));
        return {1'b0, word, lane, 2'($urandom), mask};
    endfunction

    // Apply a push to the model in queue order
    task automatic apply(input logic [15:0] entry);
        logic [7:0] address;
        int position;
        address = entry[15:8];
        for (int b = 0; b < 2; b++) begin
            position = 2 * int'(entry[7:4]) + b;
            if (entry[b]) begin
                model[address][position] = entry[2 + b];
            end
        end
    endtask

    // Model the dispatcher: decide on a two-edge-old ready, land five edges later
    always_ff @(posedge clk) begin
        logic decide;
        logic [15:0] entry;
        ready_return <= push_ready;
        decide = decide_enable && ready_return && pushes_decided < RANDOM_PUSHES;
        entry = random_entry();
        pipeline <= {pipeline[3:0], {decide, entry}};
        if (decide) begin
            pushes_decided <= pushes_decided + 1;
        end
    end

    assign push_valid = (pipeline[4][16] || direct[16]) && rst_n;
    assign push_entry = direct[16] ? direct[15:0] : pipeline[4][15:0];

    // Model the egress: read and clear page 1 words through the port mux
    always_ff @(posedge clk) begin
        group_start <= manual_start;
        group_address <= manual_address;
        if (egress_enable) begin
            if (egress_countdown == 0) begin
                group_start <= 1'b1;
                group_address <= {1'b1, 7'($urandom_range(0, 127))};
                egress_countdown <= $urandom_range(0, egress_period);
            end else begin
                egress_countdown <= egress_countdown - 1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            announce_q <= 1'b0;
            egress_read_select <= 1'b0;
            read_pending <= 1'b0;
            egress_clear_select <= 1'b0;
        end else begin
            announce_q <= group_start;
            egress_read_select <= announce_q;
            read_pending <= egress_read_select;
            egress_clear_select <= read_pending;
        end
        announce_address <= group_address;
        egress_read_address <= announce_address;
        pending_address <= egress_read_address;
        egress_clear_address <= pending_address;
        if (read_pending) begin
            egress_reads <= egress_reads + 1;
            if (read_data !== pending_word) begin
                $display("BENCH FAIL egress read of word %h: %h, expected %h", pending_address, read_data, pending_word);
                errors <= errors + 1;
            end
        end

        // Take the expected word at the read edge, since a clear of the same word at that edge
        // lands after the read
        if (egress_read_select) begin
            pending_word <= model[egress_read_address];
        end
        if (egress_clear_select) begin
            model[egress_clear_address] = {16{egress_clear_data}};
            clears[egress_clear_data]++;
        end
        if (push_valid && !flush) begin
            apply(push_entry);
        end
        if (flush_seen && write_strobe) begin
            writes_after_flush <= writes_after_flush + 1;
        end
    end

    assign egress_announce = announce_q;

    // Take the bank's two bits of the egress frame copy as its clear code
    assign egress_clear_data = frame_copy[2*BANK +: 2];

    // Step the frame copy through the codes while the egress runs
    always_ff @(posedge clk) begin
        if (egress_enable) begin
            if (code_countdown == 0) begin
                code_index <= (code_index + 1) % 6;
                frame_copy <= codes[(code_index + 1) % 6];
                code_countdown <= CODE_PERIOD;
            end else begin
                code_countdown <= code_countdown - 1;
            end
        end
    end

    // Check that the gate is closed whenever the bank has no queue work
    always_ff @(posedge clk) begin
        cycles <= cycles + 1;
        if (rst_n && !gate_enable) begin
            gated_cycles <= gated_cycles + 1;
        end
        if (rst_n && queue_empty && !push_valid && engine_idle && gate_enable) begin
            $display("BENCH FAIL bank gate open without queue work");
            errors <= errors + 1;
        end
    end

    // Compare every word of the SRAM with the model
    task automatic compare_all(input string phase);
        int mismatches = 0;
        for (int address = 0; address < 256; address++) begin
            if (u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] !== model[address]) begin
                if (mismatches < 8) begin
                    $display("BENCH FAIL %s word %h: %h, expected %h", phase, address,
                             u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address], model[address]);
                end
                mismatches++;
            end
        end
        errors += mismatches;
        $display("%s: %0d words compared, %0d mismatches", phase, 256, mismatches);
    endtask

    task automatic wait_idle();
        repeat (8) @(posedge clk);
        while (!idle || pipeline[0][16] || pipeline[1][16] || pipeline[2][16] || pipeline[3][16] || pipeline[4][16] || direct[16]) begin
            @(posedge clk);
        end
        repeat (4) @(posedge clk);
    endtask

    initial begin
        $display("bank bench: depth %0d", QUEUE_DEPTH);
        for (int address = 0; address < 256; address++) begin
            model[address] = $urandom;
            u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = model[address];
        end
        pipeline = '0;
        repeat (6) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);

        // Same-word writes at distances 1, 2 and 3
        $display("same-word writes at distances 1 to 3");
        for (int distance = 1; distance <= 3; distance++) begin
            for (int trial = 0; trial < 4; trial++) begin
                @(negedge clk);
                for (int step = 0; step < 3 * distance; step++) begin
                    logic [15:0] entry;
                    entry = random_entry();
                    if (step % distance != 0) begin
                        entry[14:8] = 7'd9;
                    end else begin
                        entry[14:8] = 7'd5;
                    end
                    direct = {1'b1, entry};
                    @(negedge clk);
                end
                direct = '0;
                wait_idle();
            end
        end
        compare_all("same word");

        // Random traffic on few words, with egress reads and clears in between
        $display("random traffic with egress steals");
        @(negedge clk);
        egress_enable = 1'b1;
        decide_enable = 1'b1;
        wait (pushes_decided == RANDOM_PUSHES / 2);
        @(negedge clk);
        egress_period = 2;
        word_limit = 8'd2;
        wait (pushes_decided == RANDOM_PUSHES);
        @(negedge clk);
        decide_enable = 1'b0;
        wait_idle();
        @(negedge clk);
        egress_enable = 1'b0;
        repeat (8) @(posedge clk);
        compare_all("random traffic");
        $display("egress reads checked: %0d", egress_reads);
        $display("clears with codes 00, 01, 10 and 11: %0d, %0d, %0d, %0d", clears[0], clears[1], clears[2], clears[3]);
        if (clears[0] == 0 || clears[1] == 0 || clears[2] == 0 || clears[3] == 0) begin
            $display("BENCH FAIL a clear code was never written");
            errors++;
        end

        // A write after a long idle must not forward a stale bypass word
        $display("stale bypass after idle");
        @(negedge clk);
        manual_address = 8'h05;
        manual_start = 1'b1;
        @(negedge clk);
        manual_start = 1'b0;
        repeat (8) @(negedge clk);
        direct = {1'b1, 1'b0, 7'd5, 4'd3, 2'b01, 2'b01};
        @(negedge clk);
        direct = '0;
        wait_idle();
        compare_all("stale bypass");

        // A flush drops the queue and keeps only the writes in flight
        $display("flush");
        @(negedge clk);
        word_limit = 8'd128;
        for (int step = 0; step < 20; step++) begin
            direct = {1'b1, random_entry()};
            @(negedge clk);
        end
        direct = '0;
        flush = 1'b1;
        @(negedge clk);
        flush = 1'b0;
        flush_seen = 1'b1;
        wait_idle();
        $display("writes after flush: %0d", writes_after_flush);
        if (!queue_empty || writes_after_flush > 3) begin
            $display("BENCH FAIL flush left work behind");
            errors++;
        end
        $display("gate closed in %0d of %0d cycles", gated_cycles, cycles);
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
