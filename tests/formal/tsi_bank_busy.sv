// Bank busy until it writes a pushed entry

module tsi_bank_busy (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,
    input  logic        push_valid,
    input  logic [15:0] push_entry,
    input  logic        egress_announce,
    input  logic        egress_read_select,
    input  logic [7:0]  egress_read_address,
    input  logic        egress_clear_select,
    input  logic [7:0]  egress_clear_address,
    input  logic [1:0]  egress_clear_data,
    input  logic [31:0] sram_read_data
);

    logic        push_ready;
    logic        sram_write_enable;
    logic [7:0]  sram_write_address;
    logic [31:0] sram_write_data;
    logic        sram_read_enable;
    logic [7:0]  sram_read_address;
    logic        gate_enable;
    logic        queue_empty;
    logic        engine_idle;
    logic        idle;
    logic        write_strobe;
    logic        owed = 1'b0;

    tsi_bank #(
        .QUEUE_DEPTH (72)
    ) u_bank (
        .clk                  (clk),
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
        .sram_write_enable    (sram_write_enable),
        .sram_write_address   (sram_write_address),
        .sram_write_data      (sram_write_data),
        .sram_read_enable     (sram_read_enable),
        .sram_read_address    (sram_read_address),
        .sram_read_data       (sram_read_data),
        .gate_enable          (gate_enable),
        .queue_empty          (queue_empty),
        .engine_idle          (engine_idle),
        .idle                 (idle),
        .write_strobe         (write_strobe)
    );

    // Push into a full queue only where the bank's own assertion allows it
    always_comb begin
        if (rst_n) begin
            assume (!(push_valid && !flush && u_bank.count == 7'd72 && !u_bank.issue));
        end
    end

    // Check that a pushed entry keeps the bank busy until the bank has written an entry, so that
    // the banks never all report idle between a push and the next bank write
    always_ff @(posedge clk) begin
        owed <= rst_n && !flush && (push_valid || (owed && !write_strobe));
    end

    always_comb begin
        if (rst_n) begin
            assert (u_bank.count <= 7'd72);
            assert (!push_valid || !idle);
            assert (!write_strobe || !idle);
            assert (!owed || u_bank.count != 7'd0 || u_bank.issue_valid || u_bank.read_valid || u_bank.merge_valid);
            assert (!owed || !idle);
        end
    end

endmodule
