// Ring node and table port unit testbench

`timescale 1ns / 1ps

module tsi_control_tb;

    localparam real CORE_PERIOD = 8.6956;
    localparam real RING_PERIOD = 40.0;
    localparam logic [5:0] NODE_ID = 6'd1;
    localparam real CORE_RESET_LENGTH = 320.0;
    localparam real RING_RESET_LENGTH = 160.0;

    // The node reads its copy of the core reset through four clk_ring flops. A status byte
    // answers not ready from the 3rd ring edge after rst_core_n falls, and ready again from
    // the 5th edge after it rises.
    localparam int NOT_READY_EDGE = 3;
    localparam int READY_EDGE = 5;

    localparam logic [1:0] OP_WRITE = 2'd0;
    localparam logic [1:0] OP_READ = 2'd1;
    localparam logic [1:0] OP_FETCH = 2'd2;
    localparam logic [1:0] OP_RESERVED = 2'd3;

    localparam logic [7:0] STATUS_DONE = 8'h01;
    localparam logic [7:0] STATUS_BUSY = 8'h02;
    localparam logic [7:0] STATUS_NOT_READY = 8'h03;
    localparam logic [7:0] STATUS_ABORTED = 8'h04;
    localparam logic [7:0] STATUS_REJECTED = 8'h05;

    logic        clk_core = 1'b0;
    logic        clk_ring = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        rst_ring_n = 1'b0;
    logic        test_mode = 1'b0;
    logic        core_rst_n;
    logic        ring_rst_n;

    logic [7:0]  ring_in_data = 8'h00;
    logic        ring_in_marker = 1'b0;
    logic [7:0]  ring_out_data;
    logic        ring_out_marker;

    logic        bridge_req;
    logic        bridge_write;
    logic [15:0] bridge_address;
    logic [15:0] bridge_wdata;
    logic        bridge_ack;
    logic [15:0] bridge_rdata;

    logic        scatter_enable;
    logic        table_clearing;
    logic [7:0]  idle_code;
    logic        gap_fill;
    logic        frame_good = 1'b0;
    logic        framing_error = 1'b0;
    logic        overrun = 1'b0;
    logic        fragment_limit = 1'b0;
    logic        scatter_done = 1'b0;
    logic [12:0] scatter_fragments = 13'h0000;
    logic [15:0] scatter_cycles = 16'h0000;

    logic        slot_request;
    logic        slot_read_next;
    logic        slot_stall;
    logic        slot_mask_access;
    logic        slot_pointer_access;
    logic [8:0]  slot_word;
    logic        fragment_request;
    logic [1:0]  fragment_read_next;
    logic [1:0]  fragment_stall;
    logic [1:0]  fragment_access;
    logic [8:0]  fragment_word;
    logic        table_write;
    logic [3:0]  table_lanes;
    logic [15:0] table_wdata;
    logic [1:0]  slot_read_pair;
    logic [63:0] slot_mask_dout;
    logic [63:0] slot_pointer_dout;
    logic [63:0] fragment_0_dout;
    logic [63:0] fragment_1_dout;

    int          errors = 0;

    // Clocks
    always #(CORE_PERIOD / 2.0) clk_core = !clk_core;

    initial begin
        #13.7;
        forever #(RING_PERIOD / 2.0) clk_ring = !clk_ring;
    end

    // Design under test and the top's reset synchronizers
    tsi_reset_sync u_reset_sync_core (
        .clk         (clk_core),
        .async_rst_n (rst_core_n),
        .test_mode   (test_mode),
        .sync_rst_n  (core_rst_n)
    );

    tsi_reset_sync u_reset_sync_ring (
        .clk         (clk_ring),
        .async_rst_n (rst_ring_n),
        .test_mode   (test_mode),
        .sync_rst_n  (ring_rst_n)
    );

    tsi_ring #(
        .NODE_ID (NODE_ID)
    ) u_ring (
        .clk             (clk_ring),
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
        .clk                 (clk_core),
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
        .gap_fill            (gap_fill),
        .frame_good          (frame_good),
        .framing_error       (framing_error),
        .overrun             (overrun),
        .fragment_limit      (fragment_limit),
        .scatter_done        (scatter_done),
        .scatter_fragments   (scatter_fragments),
        .scatter_cycles      (scatter_cycles),
        .slot_request        (slot_request),
        .slot_read_next      (slot_read_next),
        .slot_stall          (slot_stall),
        .slot_mask_access    (slot_mask_access),
        .slot_pointer_access (slot_pointer_access),
        .slot_word           (slot_word),
        .fragment_request    (fragment_request),
        .fragment_read_next  (fragment_read_next),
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

    // The decoder reads mask and pointer together, so one announcement and one stall cover both
    tsi_table_owner #(
        .NAME       ("slot"),
        .JOINT_READ (1'b1)
    ) u_slot_owner (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .request   (slot_request),
        .access    ({slot_pointer_access, slot_mask_access}),
        .stall     ({2{slot_stall}}),
        .word      (slot_word),
        .write     (table_write),
        .lanes     (table_lanes),
        .wdata     (table_wdata),
        .read_next (slot_read_pair),
        .dout_0    (slot_mask_dout),
        .dout_1    (slot_pointer_dout)
    );

    assign slot_read_next = slot_read_pair[0];

    tsi_table_owner #(
        .NAME       ("fragment"),
        .JOINT_READ (1'b0)
    ) u_fragment_owner (
        .clk       (clk_core),
        .rst_n     (core_rst_n),
        .request   (fragment_request),
        .access    (fragment_access),
        .stall     (fragment_stall),
        .word      (fragment_word),
        .write     (table_write),
        .lanes     (table_lanes),
        .wdata     (table_wdata),
        .read_next (fragment_read_next),
        .dout_0    (fragment_0_dout),
        .dout_1    (fragment_1_dout)
    );

    // Report a failure
    task automatic fail(input string message);
        errors++;
        $display("%t ERROR %s", $realtime, message);
        if (errors > 20) begin
            $display("UNIT FAIL");
            $fatal(1, "too many errors");
        end
    endtask

    // Look up a table entry in the owners
    function automatic logic [15:0] entry_value(input logic [15:0] address);
        logic [63:0] word_data;
        if (address[12]) begin
            word_data = address[2] ? u_fragment_owner.memory_1[address[11:3]] : u_fragment_owner.memory_0[address[11:3]];
        end else begin
            word_data = address[11] ? u_slot_owner.memory_1[address[10:2]] : u_slot_owner.memory_0[address[10:2]];
        end
        return word_data[16 * address[1:0] +: 16];
    endfunction

    function automatic int entry_writes(input logic [15:0] address);
        if (address[12]) begin
            return u_fragment_owner.write_count[address[2]][{address[11:3], address[1:0]}];
        end
        return u_slot_owner.write_count[address[11]][address[10:0]];
    endfunction

    // Set the busy runs and free gaps of both table owners
    task automatic set_owners(input int busy_min, input int busy_max, input int gap_min, input int gap_max);
        u_slot_owner.busy_min = busy_min;
        u_slot_owner.busy_max = busy_max;
        u_slot_owner.gap_min = gap_min;
        u_slot_owner.gap_max = gap_max;
        u_fragment_owner.busy_min = busy_min;
        u_fragment_owner.busy_max = busy_max;
        u_fragment_owner.gap_min = gap_min;
        u_fragment_owner.gap_max = gap_max;
    endtask

    function automatic logic [15:0] random_table_address();
        logic [15:0] address;
        address = 16'($urandom_range(16'h1fff, 0));
        return address;
    endfunction

    // Check every byte that the node must pass unchanged
    logic [2:0] check_position = 3'd0;
    logic       check_addressed = 1'b0;
    logic       check_answered = 1'b0;

    always @(posedge clk_ring) begin
        logic [7:0] in_data;
        logic       in_marker;
        logic       was_reset;
        logic [2:0] position;
        logic       replaceable;
        in_data = ring_in_data;
        in_marker = ring_in_marker;
        was_reset = !ring_rst_n;
        position = in_marker ? 3'd0 : check_position;
        replaceable = 1'b0;
        if (was_reset) begin
            check_position <= 3'd0;
        end else begin
            if (in_marker) begin
                check_position <= 3'd1;
                check_addressed <= in_data[5:0] == NODE_ID;
            end else if (check_position == 3'd0 || check_position == 3'd5) begin
                check_position <= 3'd0;
            end else begin
                check_position <= check_position + 3'd1;
            end
            if (!in_marker && check_position == 3'd1) begin
                check_answered <= check_addressed && in_data == 8'h00;
                replaceable = check_addressed && in_data == 8'h00;
            end
            if (!in_marker && (check_position == 3'd4 || check_position == 3'd5)) begin
                replaceable = check_answered;
            end
        end
        #2;
        if (!ring_rst_n || was_reset) begin
            if (!ring_rst_n && (ring_out_data !== 8'h00 || ring_out_marker !== 1'b0)) begin
                fail("ring output not idle in ring reset");
            end
        end else begin
            if (ring_out_marker !== in_marker) begin
                fail("marker not passed on");
            end
            if (!replaceable && ring_out_data !== in_data) begin
                fail($sformatf("byte %0d not passed on: in %h out %h", position, in_data, ring_out_data));
            end
        end
    end

    // Check the bridge contract
    logic [32:0] held_request;
    logic [15:0] held_response;

    always @(posedge clk_ring) begin
        if (bridge_req && held_request !== {bridge_write, bridge_address, bridge_wdata} && $past(bridge_req)) begin
            fail("bridge request fields changed while req was high");
        end
        held_request <= {bridge_write, bridge_address, bridge_wdata};
    end

    always @(posedge clk_core) begin
        if (bridge_ack && $past(bridge_ack) && held_response !== bridge_rdata) begin
            fail("bridge response changed while ack was high");
        end
        held_response <= bridge_rdata;
    end

    // Collect the table requests that the ring hands to the core
    typedef struct packed {
        logic        write;
        logic [15:0] address;
        logic [15:0] data;
    } table_request_t;

    table_request_t open_requests [$];
    logic           request_before = 1'b0;

    // Look just after the ring edge, so the request is listed before the core can act on it
    always @(posedge clk_ring) begin
        #1;
        if (bridge_req && !request_before && bridge_address[15:13] == 3'b000) begin
            open_requests.push_back({bridge_write, bridge_address, bridge_wdata});
        end
        request_before = bridge_req;
    end

    // Match each table access to its ring request. A clear access may still show in the cycle
    // in which a core reset drops table_clearing.
    int   ring_reads = 0;
    int   ring_writes = 0;
    int   clear_writes = 0;
    logic clearing_before = 1'b0;
    logic ack_before = 1'b0;

    function automatic bit request_matches(input table_request_t request, input bit fragment_table,
                                           input int memory);
        if (request.address[12] != fragment_table || request.write != table_write) begin
            return 1'b0;
        end
        if (fragment_table) begin
            if (request.address[2] != 1'(memory) || request.address[11:3] != fragment_word) begin
                return 1'b0;
            end
        end else if (request.address[11] != 1'(memory) || request.address[10:2] != slot_word) begin
            return 1'b0;
        end
        return !request.write || (table_lanes == 4'b0001 << request.address[1:0] && table_wdata == request.data);
    endfunction

    task automatic check_access(input bit fragment_table, input int memory);
        int    found;
        string table_name;
        table_name = "slot";
        if (fragment_table) begin
            table_name = "fragment";
        end
        if (table_clearing || clearing_before) begin
            clear_writes++;
            if (!table_write || table_lanes != 4'b1111 || table_wdata != 16'h0000) begin
                fail($sformatf("clear access on %s macro %0d is not a zero write to all lanes", table_name, memory));
            end
            return;
        end
        found = -1;
        for (int index = open_requests.size() - 1; index >= 0 && found < 0; index--) begin
            if (request_matches(open_requests[index], fragment_table, memory)) begin
                found = index;
            end
        end
        if (found < 0) begin
            fail($sformatf("access (write %b) to %s macro %0d word %0d lanes %b data %h matches no ring request",
                           table_write, table_name, memory, fragment_table ? fragment_word : slot_word,
                           table_lanes, table_wdata));
            return;
        end
        ring_writes += int'(table_write);
        ring_reads += int'(!table_write);
        repeat (found + 1) begin
            void'(open_requests.pop_front());
        end
    endtask

    always @(posedge clk_core) begin
        for (int memory = 0; memory < 2; memory++) begin
            if (memory == 0 ? slot_mask_access : slot_pointer_access) begin
                check_access(1'b0, memory);
            end
            if (fragment_access[memory]) begin
                check_access(1'b1, memory);
            end
        end

        // An acknowledged table request must have had its access
        if (bridge_ack && !ack_before) begin
            if (open_requests.size() > 0 && bridge_req
                    && open_requests[$] == {bridge_write, bridge_address, bridge_wdata}) begin
                fail($sformatf("table request to %h acknowledged without an access", bridge_address));
            end
            open_requests.delete();
        end
        clearing_before <= table_clearing;
        ack_before <= bridge_ack;
    end

    // Record what the core sampled
    int sample_count [logic [15:0]];

    always @(posedge clk_core) begin
        if (core_rst_n && u_table_port.state == u_table_port.CORE_IDLE && u_table_port.request_seen) begin
            if (sample_count.exists(bridge_address)) begin
                sample_count[bridge_address] = sample_count[bridge_address] + 1;
            end else begin
                sample_count[bridge_address] = 1;
            end
        end
    end

    function automatic int samples_of(input logic [15:0] address);
        return sample_count.exists(address) ? sample_count[address] : 0;
    endfunction

    bit check_answers = 1'b1;

    // Send one message and collect the node's answer
    task automatic ring_message(
        input  logic [1:0]  op,
        input  logic [5:0]  node,
        input  logic [7:0]  status_in,
        input  logic [15:0] address,
        input  logic [15:0] data,
        input  bit          immediate,
        output logic [47:0] answer
    );
        logic [47:0] message;
        message = {op, node, status_in, address, data};
        for (int index = 0; index <= 6; index++) begin
            if (index > 0 || !immediate) begin
                @(posedge clk_ring);
            end
            #1;
            if (index > 0) begin
                answer[8 * (6 - index) +: 8] = ring_out_data;
            end
            if (index < 6) begin
                ring_in_marker = index == 0;
                ring_in_data = message[8 * (5 - index) +: 8];
            end else begin
                ring_in_marker = 1'b0;
                ring_in_data = 8'($urandom);
            end
        end
    endtask

    task automatic ring_request(
        input  logic [1:0]  op,
        input  logic [15:0] address,
        input  logic [15:0] data,
        input  bit          immediate,
        output logic [7:0]  status,
        output logic [15:0] rdata
    );
        logic [47:0] answer;
        ring_message(op, NODE_ID, 8'h00, address, data, immediate, answer);
        status = answer[39:32];
        rdata = answer[15:0];
        if (!check_answers) begin
            return;
        end
        if (answer[47:40] !== {op, NODE_ID} || answer[31:16] !== address) begin
            fail("header or address bytes changed");
        end
        if (op != OP_FETCH && answer[15:0] !== data) begin
            fail("data bytes of a write or read answer changed");
        end
    endtask

    // Fetch until the last request is no longer busy
    task automatic settle(output logic [7:0] status, output logic [15:0] rdata);
        for (int attempt = 0; attempt < 200; attempt++) begin
            ring_request(OP_FETCH, 16'h0000, 16'h0000, 1'b0, status, rdata);
            if (status != STATUS_BUSY && status != STATUS_NOT_READY) begin
                return;
            end
        end
        fail("fetch stayed busy");
    endtask

    // Write or read through the ring, retrying while busy
    task automatic issue(input logic [1:0] op, input logic [15:0] address, input logic [15:0] data);
        logic [7:0]  status;
        logic [15:0] rdata;
        for (int attempt = 0; attempt < 200; attempt++) begin
            ring_request(op, address, data, 1'b0, status, rdata);
            if (status == STATUS_DONE) begin
                return;
            end
            if (status != STATUS_BUSY && status != STATUS_NOT_READY) begin
                fail($sformatf("request answered %h", status));
                return;
            end
        end
        fail("request never accepted");
    endtask

    task automatic ring_write(input logic [15:0] address, input logic [15:0] data);
        logic [7:0]  status;
        logic [15:0] rdata;
        issue(OP_WRITE, address, data);
        settle(status, rdata);
        if (status != STATUS_DONE) begin
            fail($sformatf("write to %h completed with %h", address, status));
        end
    endtask

    task automatic ring_read(input logic [15:0] address, output logic [15:0] rdata);
        logic [7:0] status;
        issue(OP_READ, address, 16'($urandom));
        settle(status, rdata);
        if (status != STATUS_DONE) begin
            fail($sformatf("read of %h completed with %h", address, status));
        end
    endtask

    task automatic expect_read(input logic [15:0] address, input logic [15:0] expected);
        logic [15:0] rdata;
        ring_read(address, rdata);
        if (rdata !== expected) begin
            fail($sformatf("read %h gave %h, expected %h", address, rdata, expected));
        end
    endtask

    task automatic idle_ring(input int cycles);
        repeat (cycles) begin
            @(posedge clk_ring);
            #1;
            ring_in_marker = 1'b0;
            ring_in_data = 8'($urandom);
        end
    endtask

    // Datapath pulses and the expected registers
    logic [2:0]  expected_status = 3'b000;
    logic [15:0] expected_frames = 16'h0000;
    logic [15:0] expected_overruns = 16'h0000;
    logic [12:0] expected_fragments = 13'h0000;
    logic [15:0] expected_scatter = 16'h0000;
    logic [7:0]  expected_idle_code = 8'hFF;
    logic        expected_gap_fill = 1'b0;

    task automatic pulse_datapath(input int cycles);
        repeat (cycles) begin
            @(posedge clk_core);
            #0.5;
            frame_good = $urandom_range(3, 0) == 0;
            framing_error = $urandom_range(15, 0) == 0;
            overrun = $urandom_range(7, 0) == 0;
            fragment_limit = $urandom_range(31, 0) == 0;
            scatter_done = $urandom_range(5, 0) == 0;
            scatter_fragments = 13'($urandom);
            scatter_cycles = 16'($urandom);
            expected_frames += 16'(frame_good);
            expected_overruns += 16'(overrun);
            expected_status |= {fragment_limit, overrun, framing_error};
            if (scatter_done) begin
                expected_fragments = scatter_fragments;
                expected_scatter = scatter_cycles;
            end
        end
        @(posedge clk_core);
        #0.5;
        {frame_good, framing_error, overrun, fragment_limit, scatter_done} = 5'b00000;
    endtask

    task automatic clear_expected_registers();
        expected_status = 3'b000;
        expected_frames = 16'h0000;
        expected_overruns = 16'h0000;
        expected_fragments = 13'h0000;
        expected_scatter = 16'h0000;
        expected_idle_code = 8'hFF;
        expected_gap_fill = 1'b0;
    endtask

    task automatic check_registers(input logic expected_enable);
        expect_read(16'h2000, {14'h0000, 1'b0, expected_enable});
        expect_read(16'h2001, {13'h0000, expected_status});
        expect_read(16'h2002, expected_frames);
        expect_read(16'h2003, expected_overruns);
        expect_read(16'h2004, {3'b000, expected_fragments});
        expect_read(16'h2005, expected_scatter);
        expect_read(16'h2006, {7'h00, expected_gap_fill, expected_idle_code});
        if (idle_code !== expected_idle_code) begin
            fail($sformatf("idle code output %h, expected %h", idle_code, expected_idle_code));
        end
        if (gap_fill !== expected_gap_fill) begin
            fail($sformatf("gap_fill output %b, expected %b", gap_fill, expected_gap_fill));
        end
    endtask

    // Pass-through of idle bytes and foreign messages
    task automatic test_passthrough();
        logic [47:0] answer;
        logic [47:0] message;
        $display("%t test passthrough", $realtime);
        idle_ring(20);
        for (int index = 0; index < 40; index++) begin
            message = {$urandom, 16'($urandom)};
            if (message[45:40] == NODE_ID) begin
                message[45:40] = 6'd9;
            end
            ring_message(message[47:46], message[45:40], message[39:32], message[31:16], message[15:0], 1'b0, answer);
            if (answer !== message) begin
                fail("foreign message changed");
            end
            message[45:40] = NODE_ID;
            message[39:32] = 8'($urandom_range(255, 1));
            ring_message(message[47:46], message[45:40], message[39:32], message[31:16], message[15:0], 1'b0, answer);
            if (answer !== message) begin
                fail("message with a status changed");
            end
            idle_ring($urandom_range(3, 0));
        end
        ring_message(OP_RESERVED, NODE_ID, 8'h00, 16'h1234, 16'h5678, 1'b0, answer);
        if (answer !== {OP_RESERVED, NODE_ID, STATUS_REJECTED, 32'h12345678}) begin
            fail("reserved op not rejected");
        end
    endtask

    // Table clear
    int clear_cycles = 0;

    always @(posedge clk_core) begin
        if (table_clearing) begin
            clear_cycles <= clear_cycles + 1;
        end
    end

    task automatic check_cleared(output int dirty);
        dirty = 0;
        for (int word = 0; word < 512; word++) begin
            dirty += int'(u_slot_owner.memory_0[word] != 64'h0);
            dirty += int'(u_slot_owner.memory_1[word] != 64'h0);
            dirty += int'(u_fragment_owner.memory_0[word] != 64'h0);
            dirty += int'(u_fragment_owner.memory_1[word] != 64'h0);
        end
    endtask

    task automatic test_clear();
        logic [15:0] rdata;
        logic [7:0]  status;
        int          dirty;
        $display("%t test table clear", $realtime);
        set_owners(0, 0, 1, 1);
        clear_cycles = 0;
        ring_write(16'h2000, 16'h0002);
        ring_read(16'h2000, rdata);
        if (rdata !== 16'h0002) begin
            fail($sformatf("CONTROL read %h during clear", rdata));
        end

        // Queue a table write behind the clear
        issue(OP_WRITE, 16'h1abc, 16'hbeef);
        ring_request(OP_FETCH, 16'h0000, 16'h0000, 1'b0, status, rdata);
        if (status !== STATUS_BUSY) begin
            fail("table write during clear not busy");
        end
        wait (!table_clearing);
        settle(status, rdata);
        $display("FIGURE table_clear_cycles %0d", clear_cycles);
        if (clear_cycles >= 4000) begin
            fail("table clear too slow");
        end
        check_cleared(dirty);
        if (dirty != 1) begin
            fail($sformatf("%0d words not cleared", dirty));
        end
        expect_read(16'h1abc, 16'hbeef);
        expect_read(16'h2000, 16'h0000);
        set_owners(0, 12, 1, 3);
    endtask

    // A core reset stops a clear
    task automatic test_clear_reset();
        int dirty;
        $display("%t test clear stopped by core reset", $realtime);
        for (int word = 0; word < 512; word++) begin
            u_slot_owner.memory_0[word] = 64'hffff_ffff_ffff_ffff;
            u_fragment_owner.memory_1[word] = 64'hffff_ffff_ffff_ffff;
        end
        ring_write(16'h2000, 16'h0002);
        #2000;
        rst_core_n = 1'b0;
        #(CORE_RESET_LENGTH);
        rst_core_n = 1'b1;
        clear_expected_registers();
        #1000;
        if (table_clearing || slot_request || fragment_request) begin
            fail("clear still running after core reset");
        end
        check_cleared(dirty);
        if (dirty == 0) begin
            fail("clear finished in spite of core reset");
        end
        ring_write(16'h2000, 16'h0002);
        wait (!table_clearing);
        check_cleared(dirty);
        if (dirty != 0) begin
            fail("repeated clear incomplete");
        end
    endtask

    // Fill the tables with random words, so that a read in the wrong cycle returns a wrong entry
    task automatic fill_tables();
        for (int word = 0; word < 512; word++) begin
            u_slot_owner.memory_0[word] = {$urandom, $urandom};
            u_slot_owner.memory_1[word] = {$urandom, $urandom};
            u_fragment_owner.memory_0[word] = {$urandom, $urandom};
            u_fragment_owner.memory_1[word] = {$urandom, $urandom};
        end
    endtask

    // Random table and register traffic
    task automatic test_tables(input int count);
        logic [15:0] address;
        logic [15:0] data;
        $display("%t test tables", $realtime);
        fill_tables();
        for (int index = 0; index < count; index++) begin
            address = random_table_address();
            data = 16'($urandom);
            ring_write(address, data);
            if (entry_value(address) !== data) begin
                fail($sformatf("entry %h holds %h after writing %h", address, entry_value(address), data));
            end
            address = random_table_address();
            expect_read(address, entry_value(address));
        end

        // Check the address map edges
        expect_read(16'h2006, {7'h00, expected_gap_fill, expected_idle_code});
        expect_read(16'h2007, 16'h0000);
        expect_read(16'h2008, 16'h0000);
        expect_read(16'h3000, 16'h0000);
        expect_read(16'hffff, 16'h0000);
        ring_write(16'h4001, 16'hffff);
        ring_write(16'h2002, 16'hffff);
        expect_read(16'h2002, expected_frames);
    endtask

    task automatic test_registers();
        $display("%t test registers", $realtime);
        pulse_datapath(3000);
        ring_write(16'h2000, 16'h0001);
        check_registers(1'b1);
        if (!scatter_enable) begin
            fail("scatter_enable not set");
        end
        ring_write(16'h2001, 16'h0005);
        expected_status &= 3'b010;
        check_registers(1'b1);
        pulse_datapath(500);
        ring_write(16'h2001, 16'h0007);
        expected_status = 3'b000;
        ring_write(16'h2000, 16'h0000);
        check_registers(1'b0);
    endtask

    // Idle code register: written bits, reset value, and what leaves it alone
    task automatic test_idle_code();
        $display("%t test idle code", $realtime);
        check_registers(1'b0);
        ring_write(16'h2006, 16'hA55A);
        expected_idle_code = 8'h5A;
        expected_gap_fill = 1'b1;
        check_registers(1'b0);
        ring_write(16'h2006, 16'hFE5A);
        expected_gap_fill = 1'b0;
        check_registers(1'b0);
        ring_write(16'h2006, 16'hFF00);
        expected_idle_code = 8'h00;
        expected_gap_fill = 1'b1;
        check_registers(1'b0);
        ring_write(16'h2006, 16'h0000);
        expected_gap_fill = 1'b0;
        check_registers(1'b0);

        // Write the code while a table clear runs, which neither waits for it nor changes the code
        ring_write(16'h2000, 16'h0002);
        ring_write(16'h2006, 16'h0169);
        expected_idle_code = 8'h69;
        expected_gap_fill = 1'b1;
        if (!table_clearing || idle_code !== 8'h69 || gap_fill !== 1'b1) begin
            fail("idle code write held behind the table clear");
        end
        wait (!table_clearing);
        check_registers(1'b0);

        // Reset the ring alone, which leaves the code and gap_fill
        rst_ring_n = 1'b0;
        #(RING_RESET_LENGTH);
        rst_ring_n = 1'b1;
        wait (ring_rst_n);
        idle_ring(2);
        check_registers(1'b0);

        // Reset the core, which sets the code to 8'hFF and clears gap_fill
        rst_core_n = 1'b0;
        #(CORE_RESET_LENGTH);
        if (idle_code !== 8'hFF || gap_fill !== 1'b0) begin
            fail($sformatf("idle code output %h and gap_fill %b in core reset", idle_code, gap_fill));
        end
        rst_core_n = 1'b1;
        clear_expected_registers();
        idle_ring(4);
        check_registers(1'b0);
    endtask

    // Measure the request round trip
    int round_trip = 0;
    int round_trip_count = 0;

    always @(posedge clk_ring) begin
        if (bridge_req) begin
            round_trip_count <= round_trip_count + 1;
        end else if ($past(bridge_req)) begin
            round_trip <= round_trip_count;
            round_trip_count <= 0;
        end
    end

    task automatic measure_round_trip(input string name, input logic [15:0] address, input bit owner_busy);
        int worst;
        int best;
        logic [15:0] rdata;
        best = 1000;
        worst = 0;
        if (owner_busy) begin
            set_owners(12, 12, 0, 0);
        end else begin
            set_owners(0, 0, 1, 1);
        end
        for (int index = 0; index < 20; index++) begin
            ring_read(address, rdata);
            best = round_trip < best ? round_trip : best;
            worst = round_trip > worst ? round_trip : worst;
            idle_ring(index % 7);
        end
        $display("FIGURE round_trip_%s ring cycles from req rise to ack seen: %0d to %0d", name, best, worst);
        set_owners(0, 12, 1, 3);
    endtask

    // Requests during a core reset
    task automatic test_core_reset_requests();
        logic [7:0]  status;
        logic [15:0] rdata;
        logic [15:0] address;
        int          writes;
        $display("%t test requests during core reset", $realtime);
        address = random_table_address();
        writes = entry_writes(address);
        rst_core_n = 1'b0;
        idle_ring(2);
        ring_request(OP_WRITE, address, 16'h1111, 1'b0, status, rdata);
        if (status !== STATUS_NOT_READY) begin
            fail("write during core reset not answered not ready");
        end
        ring_request(OP_READ, address, 16'h1111, 1'b0, status, rdata);
        if (status !== STATUS_NOT_READY) begin
            fail("read during core reset not answered not ready");
        end
        ring_request(OP_FETCH, address, 16'h1111, 1'b0, status, rdata);
        if (status !== STATUS_NOT_READY) begin
            fail("fetch during core reset not answered not ready");
        end
        rst_core_n = 1'b1;
        clear_expected_registers();
        idle_ring(4);
        settle(status, rdata);
        if (status !== STATUS_DONE || entry_writes(address) != writes) begin
            fail("request during core reset was carried out");
        end
    endtask

    // Send a request whose status byte the node samples at the given ring edge after now. The
    // caller starts it more than 1 ns ahead of a ring edge.
    task automatic request_at_edge(input int edge_number, input logic [1:0] op, input logic [15:0] address,
                                   input logic [15:0] data, output logic [7:0] status);
        logic [15:0] rdata;
        repeat (edge_number - 2) @(posedge clk_ring);
        ring_request(op, address, data, 1'b1, status, rdata);
    endtask

    // Find the exact ring edges at which the node answers not ready and ready again, with the
    // core reset's edges at 19 phases of clk_ring
    task automatic test_core_ready_edges();
        logic [7:0]  status;
        logic [15:0] rdata;
        logic [15:0] address;
        int          writes;
        $display("%t test the ring edges of the core reset", $realtime);
        for (int phase = 2; phase <= 38; phase += 2) begin
            for (int early = 0; early < 2; early++) begin

                // Start a core reset one edge before and at the edge at which the node sees it
                address = random_table_address();
                writes = entry_writes(address);
                @(posedge clk_ring);
                #(phase);
                rst_core_n = 1'b0;
                request_at_edge(NOT_READY_EDGE - early, OP_WRITE, address, 16'h5A5A, status);
                if (early && status !== STATUS_DONE) begin
                    fail($sformatf("write at ring edge %0d of a core reset (phase %0d ns) answered %h, expected done",
                                   NOT_READY_EDGE - 1, phase, status));
                end
                if (!early && status !== STATUS_NOT_READY) begin
                    fail($sformatf("write at ring edge %0d of a core reset (phase %0d ns) answered %h, expected not ready",
                                   NOT_READY_EDGE, phase, status));
                end
                #(CORE_RESET_LENGTH);

                // End it, and read one edge before and at the edge at which the node sees the release
                @(posedge clk_ring);
                #(phase);
                rst_core_n = 1'b1;
                clear_expected_registers();
                request_at_edge(READY_EDGE - early, OP_READ, 16'h2002, 16'h0000, status);
                if (early && status !== STATUS_NOT_READY) begin
                    fail($sformatf("read at ring edge %0d after a core reset (phase %0d ns) answered %h, expected not ready",
                                   READY_EDGE - 1, phase, status));
                end
                if (!early && status !== STATUS_DONE && status !== STATUS_BUSY) begin
                    fail($sformatf("read at ring edge %0d after a core reset (phase %0d ns) answered %h",
                                   READY_EDGE, phase, status));
                end
                idle_ring(4);
                settle(status, rdata);
                if (early && status !== STATUS_ABORTED) begin
                    fail($sformatf("fetch after a write withdrawn by a core reset answered %h, expected aborted", status));
                end
                if (entry_writes(address) != writes) begin
                    fail("write taken at the start of a core reset was carried out");
                end
                if (!early) begin
                    expect_read(16'h2002, 16'h0000);
                end
            end
        end
    endtask

    // Reset each side at an offset into a transfer
    typedef enum int {
        RESET_RING,
        RESET_CORE,
        RESET_BOTH
    } reset_kind_t;

    bit reset_running = 1'b0;

    task automatic apply_reset(input reset_kind_t kind, input real delay);
        reset_running = 1'b1;
        #(delay);
        if (kind != RESET_CORE) begin
            rst_ring_n = 1'b0;
        end
        if (kind != RESET_RING) begin
            rst_core_n = 1'b0;
        end
        if (kind == RESET_RING) begin
            #(RING_RESET_LENGTH);
        end else begin
            #(CORE_RESET_LENGTH);
        end
        rst_ring_n = 1'b1;
        rst_core_n = 1'b1;
        reset_running = 1'b0;
    endtask

    task automatic reset_trial(input reset_kind_t kind, input logic [1:0] op, input int offset);
        logic [15:0] address;
        logic [15:0] second_address;
        logic [15:0] old_value;
        logic [15:0] new_value;
        logic [15:0] second_value;
        logic [15:0] rdata;
        logic [7:0]  status;
        logic [7:0]  first_status;
        int          writes;
        int          samples_before;
        int          performed;
        bit          sampled;
        bit          second_done;

        address = random_table_address();
        old_value = entry_value(address);
        new_value = ~old_value;
        writes = entry_writes(address);
        samples_before = samples_of(address);

        fork
            apply_reset(kind, 1.0 + offset * CORE_PERIOD);
        join_none
        #0;
        check_answers = 1'b0;
        ring_request(op, address, new_value, 1'b0, status, rdata);
        check_answers = 1'b1;
        wait (!reset_running);
        if (kind == RESET_CORE) begin
            clear_expected_registers();
        end else if (kind == RESET_BOTH) begin
            clear_expected_registers();
        end

        // Send a request whose status byte meets the first ring edge that sees the release
        second_address = address ^ 16'h0404;
        second_value = 16'($urandom);
        if (kind == RESET_RING) begin
            wait (ring_rst_n);
        end else begin
            repeat (READY_EDGE - 2) @(posedge clk_ring);
        end
        ring_request(OP_WRITE, second_address, second_value, 1'b1, first_status, rdata);
        if (first_status != STATUS_DONE && first_status != STATUS_BUSY) begin
            fail($sformatf("first request after reset answered %h", first_status));
        end
        second_done = first_status == STATUS_DONE;

        sampled = samples_of(address) != samples_before;
        trial_sampled[kind] += int'(sampled);
        trial_first_done[kind] += int'(second_done);

        // Judge the interrupted request
        if (second_done) begin
            settle(status, rdata);
            if (status !== STATUS_DONE) begin
                fail($sformatf("first request after reset completed with %h", status));
            end
        end
        if (kind != RESET_CORE && second_done && rdata !== 16'h0000) begin
            fail("fetch after ring reset returned old read data");
        end
        #2000;
        performed = entry_writes(address) - writes;
        if (op == OP_WRITE) begin
            if (performed > 1) begin
                fail($sformatf("write performed %0d times", performed));
            end
            if (kind == RESET_RING && performed != int'(sampled)) begin
                fail($sformatf("ring reset at %0d: sampled %0d, performed %0d", offset, sampled, performed));
            end
            if (entry_value(address) !== (performed == 1 ? new_value : old_value)) begin
                fail("interrupted write left a wrong value");
            end
        end else if (performed != 0) begin
            fail("read wrote the table");
        end
        trial_performed[kind] += performed;
        if (!second_done) begin
            ring_write(second_address, second_value);
        end
        expect_read(second_address, second_value);
        if (entry_writes(second_address ^ 16'h0404) - writes > 1) begin
            fail("write repeated after reset");
        end
    endtask

    int trial_sampled [3] = '{0, 0, 0};
    int trial_performed [3] = '{0, 0, 0};
    int trial_first_done [3] = '{0, 0, 0};

    task automatic test_resets();
        $display("%t test resets in each cycle of a transfer", $realtime);
        for (int kind = RESET_RING; kind <= RESET_BOTH; kind++) begin
            for (int op = 0; op < 2; op++) begin
                for (int offset = 0; offset < 90; offset++) begin
                    reset_trial(reset_kind_t'(kind), 2'(op), offset);
                end
                $display("%t   reset kind %0d op %0d done, %0d errors", $realtime, kind, op, errors);
            end
            $display("  reset kind %0d: %0d sampled, %0d writes performed, %0d first requests accepted",
                     kind, trial_sampled[kind], trial_performed[kind], trial_first_done[kind]);
        end
    endtask

    // Core reset with an aborted request reports aborted once the core runs
    task automatic test_abort();
        logic [7:0]  status;
        logic [15:0] rdata;
        $display("%t test aborted fetch", $realtime);
        set_owners(12, 12, 0, 0);
        ring_request(OP_WRITE, 16'h1000, 16'h4321, 1'b0, status, rdata);
        if (status !== STATUS_DONE) begin
            fail("write not accepted");
        end
        rst_core_n = 1'b0;
        #(CORE_RESET_LENGTH);
        rst_core_n = 1'b1;
        clear_expected_registers();
        set_owners(0, 12, 1, 3);
        idle_ring(3);
        ring_request(OP_FETCH, 16'h0000, 16'h0000, 1'b0, status, rdata);
        if (status !== STATUS_ABORTED) begin
            fail($sformatf("fetch after withdrawal answered %h", status));
        end
    endtask

    // Back-to-back requests and fetches with short gaps
    task automatic test_back_to_back();
        logic [15:0] addresses [48];
        logic [15:0] values [48];
        logic [7:0]  status;
        logic [15:0] rdata;
        int          busy_answers;
        $display("%t test back-to-back requests", $realtime);
        busy_answers = 0;
        set_owners(0, 2, 1, 3);
        for (int index = 0; index < 48; index++) begin
            addresses[index] = {3'b000, 13'(index * 97 + 5)};
            values[index] = 16'($urandom);
            status = STATUS_BUSY;
            while (status != STATUS_DONE) begin
                ring_request(index % 2 == 0 ? OP_WRITE : OP_READ, addresses[index], values[index], 1'b1, status, rdata);
                busy_answers += int'(status == STATUS_BUSY);
                idle_ring($urandom_range(2, 0));
            end
            if (index % 2 == 1) begin
                values[index] = entry_value(addresses[index]);
            end
            status = STATUS_BUSY;
            while (status == STATUS_BUSY) begin
                ring_request(OP_FETCH, 16'h0000, 16'h0000, 1'b1, status, rdata);
                idle_ring($urandom_range(2, 0));
            end
            if (status !== STATUS_DONE) begin
                fail($sformatf("back-to-back request %0d completed with %h", index, status));
            end
            if (index % 2 == 1 && rdata !== values[index]) begin
                fail($sformatf("back-to-back read %0d gave %h, expected %h", index, rdata, values[index]));
            end
        end
        for (int index = 0; index < 48; index++) begin
            if (entry_value(addresses[index]) !== values[index]) begin
                fail($sformatf("back-to-back write %0d lost", index));
            end
        end
        $display("  %0d busy answers", busy_answers);
        set_owners(0, 12, 1, 3);
    endtask

    // A ring reset while the core holds a table write behind a clear
    task automatic test_clear_ring_reset();
        logic [7:0]  status;
        logic [15:0] rdata;
        int          writes;
        $display("%t test ring reset during a request held behind a clear", $realtime);
        writes = entry_writes(16'h0555);
        ring_write(16'h2000, 16'h0002);
        issue(OP_WRITE, 16'h0555, 16'h7777);
        #1000;
        rst_ring_n = 1'b0;
        #(RING_RESET_LENGTH);
        rst_ring_n = 1'b1;
        wait (ring_rst_n);
        issue(OP_READ, 16'h2002, 16'h0000);
        if (!table_clearing) begin
            fail("clear ended too early for this test");
        end
        wait (!table_clearing);
        settle(status, rdata);
        if (status !== STATUS_DONE || rdata !== expected_frames) begin
            fail($sformatf("read after withdrawal gave %h with status %h", rdata, status));
        end
        if (entry_writes(16'h0555) - writes != 2 || entry_value(16'h0555) !== 16'h7777) begin
            fail("withdrawn table write not performed exactly once after the clear");
        end
        expect_read(16'h0555, 16'h7777);
    endtask

    // Sum up the table accesses
    task automatic report_tables();
        $display("  ring table accesses matched: %0d reads, %0d writes; clear writes: %0d",
                 ring_reads, ring_writes, clear_writes);
        $display("  slot owner: %0d accesses, %0d stalls, latest access in cycle %0d of its request",
                 u_slot_owner.accesses, u_slot_owner.stalls, u_slot_owner.worst_cycle);
        $display("  fragment owner: %0d accesses, %0d stalls, latest access in cycle %0d of its request",
                 u_fragment_owner.accesses, u_fragment_owner.stalls, u_fragment_owner.worst_cycle);
        $display("FIGURE table_access_worst_cycle %0d",
                 u_slot_owner.worst_cycle > u_fragment_owner.worst_cycle ? u_slot_owner.worst_cycle
                                                                        : u_fragment_owner.worst_cycle);
        errors += u_slot_owner.errors + u_fragment_owner.errors;
        if (u_slot_owner.stalls == 0 || u_fragment_owner.stalls == 0) begin
            fail("a table owner was never stalled");
        end
        if (ring_reads == 0 || ring_writes == 0) begin
            fail("no ring table access was matched");
        end
    endtask

    // Watchdog
    initial begin
        #50ms;
        $display("UNIT FAIL");
        $fatal(1, "watchdog");
    end

    initial begin
        int seed;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        $display("%t unit testbench, seed %0d", $realtime, seed);

        // Let the owners read through their stalls, to see the checks fail
        if ($test$plusargs("owner_ignores_stall")) begin
            $display("%t table owners ignore the stall", $realtime);
            u_slot_owner.obey_stall = 1'b0;
            u_fragment_owner.obey_stall = 1'b0;
        end
        #400;
        rst_core_n = 1'b1;
        rst_ring_n = 1'b1;
        idle_ring(6);

        test_passthrough();
        test_clear();
        test_tables(150);
        $display("%t owners read in every cycle", $realtime);
        set_owners(12, 12, 0, 0);
        test_tables(40);
        set_owners(0, 12, 1, 3);
        test_registers();
        test_idle_code();
        measure_round_trip("register", 16'h2002, 1'b0);
        measure_round_trip("table_free", 16'h0123, 1'b0);
        measure_round_trip("table_busy", 16'h1123, 1'b1);
        test_core_reset_requests();
        test_core_ready_edges();
        test_abort();
        test_resets();
        test_back_to_back();
        test_clear_ring_reset();
        test_clear_reset();
        check_registers(1'b0);
        report_tables();

        if (errors == 0) begin
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
