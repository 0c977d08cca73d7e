// Table owner and table macros for the unit testbench

module tsi_table_owner #(
    parameter string NAME = "table",
    parameter bit    JOINT_READ = 1'b0
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        request,
    input  logic [1:0]  access,
    input  logic [1:0]  stall,
    input  logic [8:0]  word,
    input  logic        write,
    input  logic [3:0]  lanes,
    input  logic [15:0] wdata,
    output logic [1:0]  read_next,
    output logic [63:0] dout_0,
    output logic [63:0] dout_1
);

    localparam int WAIT_LIMIT = 8;
    localparam int ACCESS_BOUND = 10;

    logic [63:0] memory_0 [512];
    logic [63:0] memory_1 [512];
    int          write_count [2][2048];

    // Busy runs of the owning unit
    int          busy_min = 0;
    int          busy_max = 12;
    int          gap_min = 1;
    int          gap_max = 3;
    bit          obey_stall = 1'b1;

    logic [1:0]  busy = 2'b00;
    int          run_left [2] = '{0, 0};
    int          gap_left [2] = '{0, 0};
    logic [1:0]  read = 2'b00;
    logic [8:0]  read_address [2];

    // Port checks and figures
    int          waited = 0;
    logic [1:0]  read_history [16];
    logic [1:0]  stall_before = 2'b00;
    logic        access_before = 1'b0;
    int          errors = 0;
    int          accesses = 0;
    int          stalls = 0;
    int          meets = 0;
    int          worst_cycle = 0;

    initial begin
        for (int index = 0; index < 512; index++) begin
            memory_0[index] = {$urandom, $urandom};
            memory_1[index] = {$urandom, $urandom};
        end
        for (int index = 0; index < 2048; index++) begin
            write_count[0][index] = 0;
            write_count[1][index] = 0;
        end
    end

    task automatic report(input string message);
        errors++;
        $display("%t ERROR %s owner: %s", $realtime, NAME, message);
        if (errors > 20) begin
            $display("UNIT FAIL");
            $fatal(1, "too many errors");
        end
    endtask

    // Announce the next cycle's reads, and skip one for a stall
    always_comb begin
        for (int memory = 0; memory < 2; memory++) begin
            read_next[memory] = busy[JOINT_READ ? 0 : memory] && !(obey_stall && stall[memory]);
        end
    end

    // Draw the busy runs and gaps
    always @(posedge clk) begin
        for (int stream = 0; stream < (JOINT_READ ? 1 : 2); stream++) begin
            int run;
            int gap;
            if (!rst_n) begin
                busy[stream] <= 1'b0;
                run_left[stream] <= 0;
                gap_left[stream] <= 0;
            end else if (busy[stream] && !read_next[stream]) begin
                busy[stream] <= 1'b1;
            end else if (run_left[stream] > 0) begin
                busy[stream] <= 1'b1;
                run_left[stream] <= run_left[stream] - 1;
            end else if (gap_left[stream] > 0) begin
                busy[stream] <= 1'b0;
                gap_left[stream] <= gap_left[stream] - 1;
            end else begin
                run = $urandom_range(busy_max, busy_min);
                gap = $urandom_range(gap_max, gap_min);
                busy[stream] <= run > 0;
                run_left[stream] <= run > 0 ? run - 1 : 0;
                gap_left[stream] <= run > 0 || gap == 0 ? gap : gap - 1;
            end
        end
        if (JOINT_READ) begin
            busy[1] <= 1'b0;
        end
        read <= read_next;
        read_address[0] <= 9'($urandom);
        read_address[1] <= 9'($urandom);
    end

    // Serve the table port and the unit. DOUT is scrambled in every cycle without a read, unlike
    // the macro, which holds it, so a capture in the wrong cycle takes a wrong word.
    always @(posedge clk) begin
        for (int memory = 0; memory < 2; memory++) begin
            logic [63:0] data;
            data = {$urandom, $urandom};
            if (access[memory]) begin
                if (read[memory]) begin
                    meets++;
                    report($sformatf("table access met a unit read on macro %0d, word %0d", memory, word));
                end
                if (write) begin
                    for (int lane = 0; lane < 4; lane++) begin
                        if (lanes[lane]) begin
                            if (memory == 1) begin
                                memory_1[word][16 * lane +: 16] = wdata;
                            end else begin
                                memory_0[word][16 * lane +: 16] = wdata;
                            end
                            write_count[memory][{word, 2'(lane)}]++;
                        end
                    end
                end else begin
                    data = memory == 1 ? memory_1[word] : memory_0[word];
                end
            end else if (read[memory]) begin
                data = memory == 1 ? memory_1[read_address[memory]] : memory_0[read_address[memory]];
            end
            if (memory == 1) begin
                dout_1 <= data;
            end else begin
                dout_0 <= data;
            end
        end
    end

    // Check the access timing at the table port
    always @(posedge clk) begin
        logic pending;
        int   memory;
        pending = request && access == 2'b00 && !access_before;
        memory = access[1] ? 1 : 0;
        if (rst_n) begin
            if (access != 2'b00) begin
                accesses++;
                if (!request) begin
                    report("access without a request");
                end
                if (access == 2'b11) begin
                    report("access to both macros in one cycle");
                end
                for (int cycle = 0; cycle < waited - 1 && cycle < 16; cycle++) begin
                    if (!read_history[cycle][memory]) begin
                        report($sformatf("free cycle %0d of the request passed up, access in cycle %0d",
                                         cycle + 1, waited + 1));
                    end
                end
                if (stall_before != 2'b00 && !stall_before[memory]) begin
                    report($sformatf("stall on macro %b, access on macro %0d", stall_before, memory));
                end
                worst_cycle = waited + 1 > worst_cycle ? waited + 1 : worst_cycle;
            end else if (stall_before != 2'b00) begin
                report("no access in the cycle after a stall");
            end
            if (stall != 2'b00) begin
                stalls++;
                if (!pending) begin
                    report("stall without a waiting access");
                end else if (waited < WAIT_LIMIT) begin
                    report($sformatf("stall after %0d cycles of waiting", waited));
                end
            end
            if (pending && waited == ACCESS_BOUND - 1) begin
                report($sformatf("no access within %0d cycles of the request", ACCESS_BOUND));
            end
        end

        // Record the waiting cycles
        if (!rst_n) begin
            waited <= 0;
            stall_before <= 2'b00;
            access_before <= 1'b0;
        end else begin
            if (pending && waited < 16) begin
                read_history[waited] <= read_next;
            end
            waited <= pending ? waited + 1 : 0;
            stall_before <= stall;
            access_before <= access != 2'b00;
        end
    end

endmodule
