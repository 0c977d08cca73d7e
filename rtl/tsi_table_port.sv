// Table port and registers

module tsi_table_port (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        bridge_req,
    input  logic        bridge_write,
    input  logic [15:0] bridge_address,
    input  logic [15:0] bridge_wdata,
    output logic        bridge_ack,
    output logic [15:0] bridge_rdata,

    output logic        scatter_enable,
    output logic        table_clearing,
    output logic [7:0]  idle_code,
    input  logic        frame_good,
    input  logic        framing_error,
    input  logic        overrun,
    input  logic        fragment_limit,
    input  logic        scatter_done,
    input  logic [12:0] scatter_fragments,
    input  logic [15:0] scatter_cycles,

    output logic        slot_request,
    input  logic        slot_read_next,
    output logic        slot_stall,
    output logic        slot_mask_access,
    output logic        slot_pointer_access,
    output logic [8:0]  slot_word,

    output logic        fragment_request,
    input  logic [1:0]  fragment_read_next,
    output logic [1:0]  fragment_stall,
    output logic [1:0]  fragment_access,
    output logic [8:0]  fragment_word,

    output logic        table_write,
    output logic [3:0]  table_lanes,
    output logic [15:0] table_wdata,

    input  logic [63:0] slot_mask_dout,
    input  logic [63:0] slot_pointer_dout,
    input  logic [63:0] fragment_0_dout,
    input  logic [63:0] fragment_1_dout
);

    localparam logic [3:0] WAIT_LIMIT = 4'd8;

    typedef enum logic [2:0] {
        CORE_SETTLE,
        CORE_IDLE,
        CORE_EXECUTE,
        CORE_ACCESS,
        CORE_SELECT,
        CORE_ACKNOWLEDGE
    } core_state_t;

    core_state_t state;
    logic        request_seen;
    logic        withdrawn;
    logic        finish;
    logic        request_write;
    logic [15:0] request_address;
    logic [15:0] request_wdata;
    logic        slot_target;
    logic        fragment_target;
    logic        table_target;
    logic        register_target;
    logic [2:0]  register_index;
    logic [15:0] register_rdata;
    logic        register_write;
    logic        control_write;
    logic        status_write;
    logic        idle_code_write;
    logic        access_start;
    logic        access_done;
    logic        clear_start;
    logic        slot_clearing;
    logic        fragment_clearing;
    logic        slot_select;
    logic        fragment_select;
    logic        slot_pending;
    logic        fragment_pending;
    logic        slot_take;
    logic        fragment_take;
    logic [3:0]  slot_waited;
    logic [3:0]  fragment_waited;
    logic        slot_done;
    logic        fragment_done;
    logic [63:0] slot_mask_data;
    logic [63:0] slot_pointer_data;
    logic [63:0] fragment_0_data;
    logic [63:0] fragment_1_data;
    logic [63:0] word_data;
    logic [15:0] lane_data;
    logic [2:0]  status_flags;
    logic [15:0] frame_count;
    logic [15:0] overrun_count;
    logic [12:0] last_fragments;
    logic [15:0] last_scatter;
    logic [3:0]  slot_wait;
    logic [3:0]  fragment_wait;

    // A request left high by the ring is ignored after a core reset until it is seen low
    tsi_sync_bit #(
        .RESET_VALUE (1'b1)
    ) u_req_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (bridge_req),
        .q     (request_seen)
    );

    // Capture the request
    always_ff @(posedge clk) begin
        if (state == CORE_IDLE && request_seen) begin
            request_write <= bridge_write;
            request_address <= bridge_address;
            request_wdata <= bridge_wdata;
        end
    end

    // Decode the address
    assign slot_target = request_address[15:12] == 4'h0;
    assign fragment_target = request_address[15:12] == 4'h1;
    assign table_target = slot_target || fragment_target;
    assign register_target = request_address[15:3] == 13'h0400;
    assign register_index = request_address[2:0];

    assign register_write = state == CORE_EXECUTE && register_target && request_write;
    assign control_write = register_write && register_index == 3'd0;
    assign status_write = register_write && register_index == 3'd1;
    assign idle_code_write = register_write && register_index == 3'd6;
    assign clear_start = control_write && request_wdata[1] && !table_clearing;

    assign access_start = state == CORE_EXECUTE && table_target && !table_clearing;
    assign access_done = fragment_target ? fragment_done : slot_done;

    // Read the registers
    always_comb begin
        register_rdata = 16'h0000;
        if (register_target) begin
            case (register_index)
                3'd0: register_rdata = {14'h0000, table_clearing, scatter_enable};
                3'd1: register_rdata = {13'h0000, status_flags};
                3'd2: register_rdata = frame_count;
                3'd3: register_rdata = overrun_count;
                3'd4: register_rdata = {3'b000, last_fragments};
                3'd5: register_rdata = last_scatter;
                3'd6: register_rdata = {8'h00, idle_code};
                default: register_rdata = 16'h0000;
            endcase
        end
    end

    // Run the core half of the handshake
    assign finish = (state == CORE_EXECUTE && !table_target) || state == CORE_SELECT;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= CORE_SETTLE;
            bridge_ack <= 1'b0;
            withdrawn <= 1'b0;
        end else begin
            withdrawn <= state != CORE_IDLE && (withdrawn || !request_seen);
            case (state)
                CORE_SETTLE: begin
                    if (!request_seen) begin
                        state <= CORE_IDLE;
                    end
                end
                CORE_IDLE: begin
                    if (request_seen) begin
                        state <= CORE_EXECUTE;
                    end
                end
                CORE_EXECUTE: begin
                    if (access_start) begin
                        state <= CORE_ACCESS;
                    end
                end
                CORE_ACCESS: begin
                    if (access_done) begin
                        state <= CORE_SELECT;
                    end
                end
                CORE_ACKNOWLEDGE: begin
                    if (!request_seen) begin
                        state <= CORE_IDLE;
                        bridge_ack <= 1'b0;
                    end
                end
                default: begin
                end
            endcase

            // Complete a sampled request even if req fell meanwhile, but acknowledge it only if req
            // is still high. A ring reset drops req early, and an ack raised later would be taken
            // as the answer to the next request.
            if (finish) begin
                if (withdrawn || !request_seen) begin
                    state <= CORE_IDLE;
                end else begin
                    state <= CORE_ACKNOWLEDGE;
                    bridge_ack <= 1'b1;
                end
            end
        end
    end

    // Load the response
    always_ff @(posedge clk) begin
        if (state == CORE_EXECUTE && !table_target) begin
            bridge_rdata <= register_rdata;
        end else if (state == CORE_SELECT) begin
            bridge_rdata <= lane_data;
        end
    end

    // Update control and status
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scatter_enable <= 1'b0;
            status_flags <= 3'b000;
            frame_count <= 16'h0000;
            overrun_count <= 16'h0000;
            last_fragments <= 13'h0000;
            last_scatter <= 16'h0000;
            idle_code <= 8'hFF;
        end else begin
            if (control_write) begin
                scatter_enable <= request_wdata[0];
            end
            if (status_write) begin
                status_flags <= (status_flags & ~request_wdata[2:0]) | {fragment_limit, overrun, framing_error};
            end else begin
                status_flags <= status_flags | {fragment_limit, overrun, framing_error};
            end
            if (frame_good) begin
                frame_count <= frame_count + 16'd1;
            end
            if (overrun) begin
                overrun_count <= overrun_count + 16'd1;
            end
            if (scatter_done) begin
                last_fragments <= scatter_fragments;
                last_scatter <= scatter_cycles;
            end
            if (idle_code_write) begin
                idle_code <= request_wdata[7:0];
            end
        end
    end

    // Issue slot table accesses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_request <= 1'b0;
            slot_clearing <= 1'b0;
        end else if (clear_start) begin
            slot_request <= 1'b1;
            slot_clearing <= 1'b1;
        end else if (access_start && slot_target) begin
            slot_request <= 1'b1;
        end else if (slot_done) begin
            slot_request <= slot_clearing && {slot_select, slot_word} != 10'h3ff;
            slot_clearing <= slot_clearing && {slot_select, slot_word} != 10'h3ff;
        end
    end

    always_ff @(posedge clk) begin
        if (clear_start) begin
            {slot_select, slot_word} <= 10'h000;
        end else if (access_start && slot_target) begin
            {slot_select, slot_word} <= {request_address[11], request_address[10:2]};
        end else if (slot_done && slot_clearing) begin
            {slot_select, slot_word} <= {slot_select, slot_word} + 10'h001;
        end
    end

    // Issue fragment table accesses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fragment_request <= 1'b0;
            fragment_clearing <= 1'b0;
        end else if (clear_start) begin
            fragment_request <= 1'b1;
            fragment_clearing <= 1'b1;
        end else if (access_start && fragment_target) begin
            fragment_request <= 1'b1;
        end else if (fragment_done) begin
            fragment_request <= fragment_clearing && {fragment_select, fragment_word} != 10'h3ff;
            fragment_clearing <= fragment_clearing && {fragment_select, fragment_word} != 10'h3ff;
        end
    end

    always_ff @(posedge clk) begin
        if (clear_start) begin
            {fragment_select, fragment_word} <= 10'h000;
        end else if (access_start && fragment_target) begin
            {fragment_select, fragment_word} <= {request_address[2], request_address[11:3]};
        end else if (fragment_done && fragment_clearing) begin
            {fragment_select, fragment_word} <= {fragment_select, fragment_word} + 10'h001;
        end
    end

    assign table_clearing = slot_clearing || fragment_clearing;

    // Share write, lanes and data between the tables
    always_ff @(posedge clk) begin
        if (clear_start) begin
            table_write <= 1'b1;
            table_lanes <= 4'b1111;
            table_wdata <= 16'h0000;
        end else if (access_start) begin
            table_write <= request_write;
            table_lanes <= 4'b0001 << request_address[1:0];
            table_wdata <= request_wdata;
        end
    end

    // Take a table macro in a cycle that its owner leaves free. After WAIT_LIMIT cycles of
    // waiting, stall the owner for one cycle, which ends every access within ten cycles.
    assign slot_pending = slot_request && !slot_mask_access && !slot_pointer_access && !slot_done;
    assign slot_stall = slot_pending && slot_waited >= WAIT_LIMIT;
    assign slot_take = slot_pending && !slot_read_next;

    assign fragment_pending = fragment_request && fragment_access == 2'b00 && !fragment_done;
    assign fragment_take = fragment_pending && !fragment_read_next[fragment_select];

    always_comb begin
        for (int memory = 0; memory < 2; memory++) begin
            fragment_stall[memory] = fragment_pending && fragment_waited >= WAIT_LIMIT && fragment_select == 1'(memory);
        end
    end

    // Count the cycles waited
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_waited <= 4'd0;
            fragment_waited <= 4'd0;
        end else begin
            slot_waited <= slot_pending && !slot_take ? slot_waited + 4'd1 : 4'd0;
            fragment_waited <= fragment_pending && !fragment_take ? fragment_waited + 4'd1 : 4'd0;
        end
    end

    // Drive the table macros for one cycle
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_mask_access <= 1'b0;
            slot_pointer_access <= 1'b0;
            fragment_access <= 2'b00;
            slot_done <= 1'b0;
            fragment_done <= 1'b0;
        end else begin
            slot_mask_access <= slot_take && !slot_select;
            slot_pointer_access <= slot_take && slot_select;
            fragment_access[0] <= fragment_take && !fragment_select;
            fragment_access[1] <= fragment_take && fragment_select;
            slot_done <= slot_mask_access || slot_pointer_access;
            fragment_done <= fragment_access != 2'b00;
        end
    end

    // Capture every table memory output
    always_ff @(posedge clk) begin
        slot_mask_data <= slot_mask_dout;
        slot_pointer_data <= slot_pointer_dout;
        fragment_0_data <= fragment_0_dout;
        fragment_1_data <= fragment_1_dout;
    end

    // Pick the lane after done
    always_comb begin
        if (fragment_target) begin
            word_data = fragment_select ? fragment_1_data : fragment_0_data;
        end else begin
            word_data = slot_select ? slot_pointer_data : slot_mask_data;
        end
        lane_data = word_data[16 * request_address[1:0] +: 16];
    end

    // Check the table access bound
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_wait <= 4'd0;
            fragment_wait <= 4'd0;
        end else begin
            slot_wait <= slot_request && !slot_done ? slot_wait + 4'd1 : 4'd0;
            fragment_wait <= fragment_request && !fragment_done ? fragment_wait + 4'd1 : 4'd0;
            assert (!(slot_request && !slot_done && slot_wait >= 4'd10))
                else $error("slot table access not done within 10 cycles");
            assert (!(fragment_request && !fragment_done && fragment_wait >= 4'd10))
                else $error("fragment table access not done within 10 cycles");
            assert (!(slot_done && !slot_request))
                else $error("slot_done without a request");
            assert (!(fragment_done && !fragment_request))
                else $error("fragment_done without a request");
        end
    end

endmodule
