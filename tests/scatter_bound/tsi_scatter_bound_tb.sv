// Scatter time bound

`timescale 1ns / 1ps

module tsi_scatter_bound_tb;

  localparam real CORE_PERIOD = 8.6956;
  localparam real RING_PERIOD = 40.0;
  localparam int SLOTS = 2048;
  localparam int FRAME_CYCLES = 14375;
  localparam int ENTRIES = 4096;
  localparam int MAPS = 13;
  localparam int TIMINGS = 7;

  logic        clk_core = 1'b0;
  logic        clk_ring = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_ring_n = 1'b0;
  logic [7:0]  ing_data = 8'h00;
  logic        ing_valid = 1'b0;
  logic        ing_sync = 1'b0;
  logic [7:0]  egr_data;
  logic        egr_valid;
  logic        egr_sync;
  logic [7:0]  ring_out_data;
  logic        ring_out_marker;
  logic [7:0]  scan_out;

  tsi dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_ring        (clk_ring),
    .rst_ring_n      (rst_ring_n),
    .clk_scan        (1'b0),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (8'h00),
    .scan_out        (scan_out),
    .ing_data        (ing_data),
    .ing_valid       (ing_valid),
    .ing_sync        (ing_sync),
    .egr_data        (egr_data),
    .egr_valid       (egr_valid),
    .egr_sync        (egr_sync),
    .ring_in_data    (8'h00),
    .ring_in_marker  (1'b0),
    .ring_out_data   (ring_out_data),
    .ring_out_marker (ring_out_marker)
  );

  always #(CORE_PERIOD / 2.0) clk_core = !clk_core;
  always #(RING_PERIOD / 2.0) clk_ring = !clk_ring;

  int          pipeline_limit = 16;
  int          seed = 1;
  int          failures = 0;
  int          worst_pipeline = -1000000;
  int          worst_case_total = 0;

  logic [15:0] slot_mask [SLOTS];
  logic [15:0] slot_pointer [SLOTS];
  logic [15:0] fragment_entry [ENTRIES];
  int          slot_offset [SLOTS];
  int          fragments;
  int          carrying_slots;

  // Cycle counter and scatter monitor
  int          cycle = 0;
  int          sync_cycle = -1;
  bit          watching = 1'b0;
  int          last_write;
  int          last_issue;
  int          page_waits;
  int          egress_reads;
  int          table_stalls;
  int          free_cycle;
  int          done_cycle;
  bit          stalling = 1'b0;

  // Let table accesses take the table macros at random
  always @(posedge clk_core) begin
    #(2.0);
    if (stalling && $urandom_range(29) == 0) begin
      force dut.slot_stall = 1'b1;
    end else begin
      release dut.slot_stall;
    end
    if (stalling && $urandom_range(29) == 0) begin
      force dut.fragment_stall = 2'($urandom_range(1, 2));
    end else begin
      release dut.fragment_stall;
    end
  end

  always @(posedge clk_core) begin
    if (watching && cycle >= sync_cycle) begin
      if (dut.u_bank_queue_0.merge_valid || dut.u_bank_queue_1.merge_valid ||
          dut.u_bank_queue_2.merge_valid || dut.u_bank_queue_3.merge_valid) begin
        last_write = cycle - sync_cycle;
      end
      if (dut.u_decoder.decode_issue) begin
        last_issue = cycle - sync_cycle;
      end
      if (dut.u_decoder.page_read_request && !dut.u_decoder.page_read_grant) begin
        page_waits++;
      end
      if (dut.u_egress.announce && dut.bank_queue_empty != 4'b1111 && free_cycle < 0) begin
        egress_reads++;
      end
      if (dut.slot_stall && dut.u_decoder.decode_wants) begin
        table_stalls++;
      end
      if (dut.fragment_stall[dut.u_fragment.held_entry[2]] && dut.u_fragment.lookup_wants) begin
        table_stalls++;
      end
      if (cycle > sync_cycle + 1 && free_cycle < 0 &&
          (!dut.u_frame_control.scatter_busy || dut.u_frame_control.done_now)) begin
        free_cycle = cycle - sync_cycle;
      end
      if (dut.u_frame_control.done_now && done_cycle < 0) begin
        done_cycle = cycle - sync_cycle;
      end
    end
    cycle++;
  end

  // Build one map and count its fragments
  function automatic void build_map(input int map);
    int next_entry;
    int fragment_count;
    logic [7:0] mask;
    logic [10:0] destination;
    logic [2:0] offset;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_mask[slot] = 16'h0000;
      slot_pointer[slot] = 16'h0000;
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      destination = 11'($urandom_range(SLOTS - 1));
      offset = 3'($urandom_range(7));
      fragment_entry[entry] = {1'b1, destination, offset, 1'b0};
    end
    next_entry = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      mask = 8'h00;
      case (map)
        0: mask = 8'h01;
        1: mask = slot >= 1536 ? 8'hFF : 8'h00;
        2: mask = slot < 512 ? 8'hFF : 8'h00;
        3: mask = slot % 32 < 8 ? 8'hFF : 8'h00;
        4: mask = 8'h11;
        5: mask = slot % 16 < 2 ? 8'hFF : (slot % 16 < 10 ? 8'h01 : 8'h00);
        6: mask = slot % 64 < 16 ? 8'hFF : 8'h00;
        7: mask = slot % 8 == 0 ? 8'hFF : 8'h00;
        9: mask = slot >= 1024 ? 8'h55 : 8'h00;
        10: mask = slot >= 1448 ? 8'($urandom_range(255)) : 8'h00;
        11: mask = 8'h01;
        12: mask = slot % 2 == 0 ? 8'h01 : 8'h03;
        8: begin
          if ($urandom_range(3) != 0) begin
            mask = 8'($urandom_range(255));
          end
        end
      endcase
      fragment_count = $countones(mask);
      if (next_entry + fragment_count > ENTRIES) begin
        mask = 8'h00;
        fragment_count = 0;
      end
      if (mask != 8'h00) begin
        slot_mask[slot] = {mask, 8'h00};
        slot_pointer[slot] = {1'b1, 12'(next_entry), 3'b000};
        next_entry += fragment_count;
      end
    end
    // Aim the front-loaded maps at one bit of one bank, as the worst map does
    if (map >= 1 && map <= 3) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        fragment_entry[entry][3:1] = 3'd0;
      end
    end
    // Aim the single-fragment map at bit 0, so that every write meets bank 0
    if (map == 0) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        fragment_entry[entry] = {1'b1, 11'(entry), 3'd0, 1'b0};
      end
    end

    // Drop every other fragment, and send the rest to one output word
    if (map == 11) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        fragment_entry[entry] = {entry[0], 11'(entry % 16), 3'(entry % 8), 1'b0};
      end
    end
    fragments = next_entry;
    carrying_slots = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_mask[slot] != 16'h0000) begin
        carrying_slots++;
      end
    end
  endfunction

  // Place the slots of a frame
  function automatic void build_timing(input int timing);
    int gaps [SLOTS];
    int spare;
    int place;
    for (int slot = 0; slot < SLOTS; slot++) begin
      case (timing)
        0: slot_offset[slot] = slot == 0 ? 0 : FRAME_CYCLES - SLOTS + slot;
        1: slot_offset[slot] = slot * FRAME_CYCLES / SLOTS;
        2: slot_offset[slot] = slot;
        3: slot_offset[slot] = (slot / 8) * 56 + slot % 8;
        4: slot_offset[slot] = slot == 0 ? 0 : 2 * slot + 3000;
        default: slot_offset[slot] = 0;
      endcase
    end
    // Spread the spare cycles at random
    if (timing >= 5) begin
      spare = FRAME_CYCLES - SLOTS - 20;
      for (int slot = 0; slot < SLOTS; slot++) begin
        gaps[slot] = 0;
      end
      while (spare > 0) begin
        place = $urandom_range(SLOTS - 1);
        gaps[place]++;
        spare--;
      end
      place = 0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_offset[slot] = place;
        place += 1 + (slot < SLOTS - 1 ? gaps[slot + 1] : 0);
      end
    end
  endfunction

  // Load the tables into the macros
  task automatic load_tables();
    for (int word = 0; word < 512; word++) begin
      for (int lane = 0; lane < 4; lane++) begin
        dut.u_slot_mask.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word][16 * lane +: 16] = slot_mask[4 * word + lane];
        dut.u_slot_pointer.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[word][16 * lane +: 16] =
          slot_pointer[4 * word + lane];
      end
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (entry[2]) begin
        dut.u_fragment_1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[entry[11:3]][16 * entry[1:0] +: 16] =
          fragment_entry[entry];
      end else begin
        dut.u_fragment_0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[entry[11:3]][16 * entry[1:0] +: 16] =
          fragment_entry[entry];
      end
    end
  endtask

  // Send one frame in the chosen slot timing
  task automatic send_frame(input bit mark);
    int start;
    int slot;
    start = cycle;
    slot = 0;
    for (int offset = 0; offset < FRAME_CYCLES; offset++) begin
      ing_valid = 1'b0;
      ing_sync = 1'b0;
      if (slot < SLOTS && slot_offset[slot] == offset) begin
        ing_valid = 1'b1;
        ing_sync = slot == 0;
        ing_data = 8'($urandom_range(255));
        if (slot == 0 && mark) begin
          sync_cycle = cycle;
        end
        slot++;
      end
      @(posedge clk_core);
      #(1.0);
    end
    ing_valid = 1'b0;
    ing_sync = 1'b0;
  endtask

  // Run one map in one timing and judge the bound
  task automatic run_case(input int map, input int timing);
    int bound_base;
    int last_scatter;
    int finish;
    int pipeline;
    build_map(map);
    build_timing(timing);
    rst_core_n = 1'b0;
    repeat (4) @(posedge clk_core);
    load_tables();
    #(1.0);
    rst_core_n = 1'b1;
    repeat (4) @(posedge clk_core);
    #(1.0);
    force dut.scatter_enable = 1'b1;
    last_write = -1;
    last_issue = -1;
    page_waits = 0;
    egress_reads = 0;
    table_stalls = 0;
    free_cycle = -1;
    done_cycle = -1;
    watching = 1'b0;
    send_frame(1'b0);
    watching = 1'b1;
    stalling = timing == 6;
    send_frame(1'b1);
    stalling = 1'b0;
    watching = 1'b0;
    release dut.scatter_enable;
    last_scatter = int'(dut.u_frame_control.scatter_cycles);
    bound_base = SLOTS + fragments - carrying_slots + page_waits + egress_reads + table_stalls;
    finish = free_cycle - 2;
    pipeline = (finish > last_scatter ? finish : last_scatter) - bound_base;
    $display("map %0d timing %0d: F %0d S %0d, page waits %0d, egress reads %0d, table stalls %0d, last write %0d, LAST_SCATTER %0d, last overrunning sync %0d, pipeline %0d",
             map, timing, fragments, carrying_slots, page_waits, egress_reads, table_stalls, last_write, last_scatter,
             finish, pipeline);
    if (done_cycle < 0 || free_cycle < 0) begin
      $display("FAIL map %0d timing %0d: the scatter did not finish within the frame", map, timing);
      failures++;
    end else if (pipeline > pipeline_limit) begin
      $display("FAIL map %0d timing %0d: %0d cycles beyond 2,048 + F - S and the counted waits, limit %0d", map, timing,
               pipeline, pipeline_limit);
      failures++;
    end
    if (last_write >= 0 && last_scatter != last_write) begin
      $display("FAIL map %0d timing %0d: LAST_SCATTER %0d against the last bank write in cycle %0d", map, timing,
               last_scatter, last_write);
      failures++;
    end
    if (page_waits > SLOTS / 8 || egress_reads > SLOTS / 16) begin
      $display("FAIL map %0d timing %0d: %0d page waits and %0d egress reads exceed 256 and 128", map, timing, page_waits,
               egress_reads);
      failures++;
    end
    if (pipeline > worst_pipeline) begin
      worst_pipeline = pipeline;
    end
    if (finish + 0 > worst_case_total) begin
      worst_case_total = finish;
    end
  endtask

  initial begin
    void'($value$plusargs("pipeline_limit=%d", pipeline_limit));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("scatter bound: pipeline limit %0d cycles, seed %0d", pipeline_limit, seed);
    #(100.0);
    rst_ring_n = 1'b1;
    for (int map = 0; map < MAPS; map++) begin
      for (int timing = 0; timing < TIMINGS; timing++) begin
        run_case(map, timing);
      end
    end
    $display("most cycles beyond 2,048 + F - S and the counted waits: %0d, longest scatter %0d", worst_pipeline,
             worst_case_total);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d cases", failures);
    end
    $finish;
  end

endmodule
