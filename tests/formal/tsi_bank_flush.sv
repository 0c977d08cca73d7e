// Two banks whose flush differs only in reset

module tsi_bank_flush (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush_low,
    input  logic        flush_high,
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

    logic [1:0]       push_ready;
    logic [1:0]       sram_write_enable;
    logic [1:0][7:0]  sram_write_address;
    logic [1:0][31:0] sram_write_data;
    logic [1:0]       sram_read_enable;
    logic [1:0][7:0]  sram_read_address;
    logic [1:0]       gate_enable;
    logic [1:0]       queue_empty;
    logic [1:0]       engine_idle;
    logic [1:0]       idle;
    logic [1:0]       write_strobe;

    for (genvar copy = 0; copy < 2; copy++) begin : banks
        tsi_bank #(
            .QUEUE_DEPTH (72)
        ) u_bank (
            .clk                  (clk),
            .rst_n                (rst_n),
            .flush                (copy == 0 ? flush_low : flush_high),
            .push_valid           (push_valid),
            .push_entry           (push_entry),
            .push_ready           (push_ready[copy]),
            .egress_announce      (egress_announce),
            .egress_read_select   (egress_read_select),
            .egress_read_address  (egress_read_address),
            .egress_clear_select  (egress_clear_select),
            .egress_clear_address (egress_clear_address),
            .egress_clear_data    (egress_clear_data),
            .sram_write_enable    (sram_write_enable[copy]),
            .sram_write_address   (sram_write_address[copy]),
            .sram_write_data      (sram_write_data[copy]),
            .sram_read_enable     (sram_read_enable[copy]),
            .sram_read_address    (sram_read_address[copy]),
            .sram_read_data       (sram_read_data),
            .gate_enable          (gate_enable[copy]),
            .queue_empty          (queue_empty[copy]),
            .engine_idle          (engine_idle[copy]),
            .idle                 (idle[copy]),
            .write_strobe         (write_strobe[copy])
        );
    end

    // Give both the same flush out of reset, and no push in reset, as the dispatcher does
    always_comb begin
        assume (!rst_n || flush_low == flush_high);
        assume (rst_n || !push_valid);
    end

    // Hold every register of the two banks equal, which makes the comparison inductive
    for (genvar index = 0; index < 72; index++) begin : entries
        always_comb begin
            assert (banks[0].u_bank.storage[index] == banks[1].u_bank.storage[index]);
        end
    end

    always_comb begin
        assert (banks[0].u_bank.write_pointer == banks[1].u_bank.write_pointer);
        assert (banks[0].u_bank.read_select == banks[1].u_bank.read_select);
        assert (banks[0].u_bank.count == banks[1].u_bank.count);
        assert (banks[0].u_bank.issue_valid == banks[1].u_bank.issue_valid);
        assert (banks[0].u_bank.issue_entry == banks[1].u_bank.issue_entry);
        assert (banks[0].u_bank.read_valid == banks[1].u_bank.read_valid);
        assert (banks[0].u_bank.read_entry == banks[1].u_bank.read_entry);
        assert (banks[0].u_bank.merge_valid == banks[1].u_bank.merge_valid);
        assert (banks[0].u_bank.merge_entry == banks[1].u_bank.merge_entry);
        assert (banks[0].u_bank.read_word == banks[1].u_bank.read_word);
        assert (banks[0].u_bank.bypass_new_valid == banks[1].u_bank.bypass_new_valid);
        assert (banks[0].u_bank.bypass_new_address == banks[1].u_bank.bypass_new_address);
        assert (banks[0].u_bank.bypass_new_data == banks[1].u_bank.bypass_new_data);
        assert (banks[0].u_bank.bypass_old_valid == banks[1].u_bank.bypass_old_valid);
        assert (banks[0].u_bank.bypass_old_address == banks[1].u_bank.bypass_old_address);
        assert (banks[0].u_bank.bypass_old_data == banks[1].u_bank.bypass_old_data);
    end

    // Compare every output in every cycle
    always_comb begin
        assert (push_ready[0] == push_ready[1]);
        assert (sram_write_enable[0] == sram_write_enable[1]);
        assert (sram_write_address[0] == sram_write_address[1]);
        assert (sram_write_data[0] == sram_write_data[1]);
        assert (sram_read_enable[0] == sram_read_enable[1]);
        assert (sram_read_address[0] == sram_read_address[1]);
        assert (gate_enable[0] == gate_enable[1]);
        assert (queue_empty[0] == queue_empty[1]);
        assert (engine_idle[0] == engine_idle[1]);
        assert (idle[0] == idle[1]);
        assert (write_strobe[0] == write_strobe[1]);
    end

endmodule
