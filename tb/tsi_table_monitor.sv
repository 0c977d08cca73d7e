// Table port access monitor

module tsi_table_monitor (
    input logic       clk,
    input logic       rst_n,
    input logic       table_clearing,
    input logic       slot_pending,
    input logic       slot_take,
    input logic       slot_stall,
    input logic       slot_access,
    input logic       slot_done,
    input logic [3:0] slot_waited,
    input logic       fragment_pending,
    input logic       fragment_select,
    input logic       fragment_take,
    input logic [1:0] fragment_stall,
    input logic [1:0] fragment_access,
    input logic       fragment_done,
    input logic [3:0] fragment_waited
);

    // Phases of an access, in the order in which it passes them
    localparam int WAITING = 0;
    localparam int STALLING = 1;
    localparam int TAKEN = 2;
    localparam int ACCESS = 3;
    localparam int DONE = 4;
    localparam int PHASES = 5;
    localparam int MOST_WAITED = 9;

    // Slot table, then u_fragment_0 and u_fragment_1
    int accesses[3];
    int stalls[3];
    int longest[3];
    int resets_in[2][PHASES];
    int resets_waited[2][MOST_WAITED + 1];
    int resets_idle;
    int memory;
    bit running;
    int phase_now[2];
    int waited_now[2];
    string side_name[2] = '{"slot", "fragment"};

    function automatic string phase_name(input int phase);
        case (phase)
            WAITING: return "waiting";
            STALLING: return "stalling";
            TAKEN: return "taken";
            ACCESS: return "access";
            default: return "done";
        endcase
    endfunction

    // Phase of one side's access in the current cycle, or -1 with none
    function automatic int phase_of(input logic pending, input logic take, input logic stall, input logic access,
                                    input logic done);
        if (access) return ACCESS;
        if (done) return DONE;
        if (stall) return STALLING;
        if (take) return TAKEN;
        if (pending) return WAITING;
        return -1;
    endfunction

    initial begin
        for (int side = 0; side < 3; side++) begin
            accesses[side] = 0;
            stalls[side] = 0;
            longest[side] = 0;
        end
        for (int side = 0; side < 2; side++) begin
            for (int phase = 0; phase < PHASES; phase++) begin
                resets_in[side][phase] = 0;
            end
            for (int waited = 0; waited <= MOST_WAITED; waited++) begin
                resets_waited[side][waited] = 0;
            end
        end
        resets_idle = 0;
        $display("table monitor: bound in %m");
    end

    // Count accesses, stalls and the longest wait of ring requests, outside table_clear, and keep the
    // phase of each side for a reset that falls in this cycle
    always @(negedge clk) begin
        running = rst_n && !table_clearing;
        phase_now[0] = phase_of(slot_pending, slot_take, slot_stall, slot_access, slot_done);
        phase_now[1] = phase_of(fragment_pending, fragment_take, fragment_stall != 2'b00, fragment_access != 2'b00,
                                fragment_done);
        waited_now[0] = int'(slot_waited) > MOST_WAITED ? MOST_WAITED : int'(slot_waited);
        waited_now[1] = int'(fragment_waited) > MOST_WAITED ? MOST_WAITED : int'(fragment_waited);
        if (running) begin
            if (slot_take) begin
                accesses[0]++;
                stalls[0] += int'(slot_stall);
                if (int'(slot_waited) > longest[0]) longest[0] = int'(slot_waited);
            end
            if (fragment_take) begin
                memory = int'(fragment_select);
                accesses[1 + memory]++;
                stalls[1 + memory] += int'(fragment_stall != 2'b00);
                if (int'(fragment_waited) > longest[1 + memory]) longest[1 + memory] = int'(fragment_waited);
            end
        end
    end

    // Record the phase of each side in the cycle in which the core reset input falls. The bench
    // drops the reset in the low phase of clk, after the phase above was taken.
    always @(negedge tsi_tb.rst_core_n) begin
        bit any;
        any = 1'b0;
        if (running) begin
            for (int side = 0; side < 2; side++) begin
                if (phase_now[side] >= 0) begin
                    resets_in[side][phase_now[side]]++;
                    if (phase_now[side] == WAITING) resets_waited[side][waited_now[side]]++;
                    any = 1'b1;
                end
            end
        end
        resets_idle += int'(!any);
    end

    final begin
        $display("table monitor: accesses slot %0d, u_fragment_0 %0d, u_fragment_1 %0d; ", accesses[0], accesses[1],
                 accesses[2], "stalls slot %0d, u_fragment_0 %0d, u_fragment_1 %0d; ", stalls[0], stalls[1], stalls[2],
                 "longest wait slot %0d, u_fragment_0 %0d, u_fragment_1 %0d cycles", longest[0], longest[1], longest[2]);
        for (int side = 0; side < 2; side++) begin
            $display("table monitor: core resets in a %s table access: waiting %0d (after 0 to 8 cycles: %0d %0d %0d %0d %0d %0d %0d %0d %0d), ",
                     side_name[side], resets_in[side][WAITING], resets_waited[side][0],
                     resets_waited[side][1], resets_waited[side][2], resets_waited[side][3], resets_waited[side][4],
                     resets_waited[side][5], resets_waited[side][6], resets_waited[side][7], resets_waited[side][8],
                     "stalling %0d, taken %0d, access %0d, done %0d", resets_in[side][STALLING], resets_in[side][TAKEN],
                     resets_in[side][ACCESS], resets_in[side][DONE]);
        end
        $display("table monitor: %0d core resets with no table access", resets_idle);
    end

endmodule

// Bind the monitor into the table port
bind tsi_table_port tsi_table_monitor u_table_monitor (
    .clk              (clk),
    .rst_n            (rst_n),
    .table_clearing   (table_clearing),
    .slot_pending     (slot_pending),
    .slot_take        (slot_take),
    .slot_stall       (slot_stall),
    .slot_access      (slot_mask_access || slot_pointer_access),
    .slot_done        (slot_done),
    .slot_waited      (slot_waited),
    .fragment_pending (fragment_pending),
    .fragment_select  (fragment_select),
    .fragment_take    (fragment_take),
    .fragment_stall   (fragment_stall),
    .fragment_access  (fragment_access),
    .fragment_done    (fragment_done),
    .fragment_waited  (fragment_waited)
);
