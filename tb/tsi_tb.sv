// Lebrija-TSI top-level testbench
`timescale 1ns / 1ps

module tsi_tb;

  // Frame and table sizes
  localparam int SLOTS = 2048;
  localparam int FRAME_CYCLES = 14375;
  localparam int LATENCY = 6;
  localparam int PATTERNS = 4;
  localparam int SCATTER_BOUND = 10000;
  localparam int RECORDS = 16;
  localparam int FRAMES_KEPT = 64;
  localparam int MESSAGES_KEPT = 64;
  localparam int MOST_ERRORS = 10;

  // Register map
  localparam logic [15:0] SLOT_MASK = 16'h0000;
  localparam logic [15:0] SLOT_POINTER = 16'h0800;
  localparam logic [15:0] FRAGMENT = 16'h1000;
  localparam logic [15:0] CONTROL = 16'h2000;
  localparam logic [15:0] STATUS = 16'h2001;
  localparam logic [15:0] FRAME_COUNT = 16'h2002;
  localparam logic [15:0] OVERRUN_COUNT = 16'h2003;
  localparam logic [15:0] LAST_FRAGMENTS = 16'h2004;
  localparam logic [15:0] LAST_SCATTER = 16'h2005;
  localparam logic [15:0] IDLE_CODE = 16'h2006;
  localparam logic [7:0] IDLE_RESET = 8'hFF;

  // Ring message codes
  localparam logic [5:0] NODE = 6'd1;
  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ = 2'd1;
  localparam logic [1:0] OP_FETCH = 2'd2;
  localparam logic [1:0] OP_RESERVED = 2'd3;
  localparam logic [7:0] DONE = 8'h01;
  localparam logic [7:0] BUSY = 8'h02;
  localparam logic [7:0] NOT_READY = 8'h03;
  localparam logic [7:0] ABORTED = 8'h04;
  localparam logic [7:0] REJECTED = 8'h05;

  // Ring timing rules, in clk_ring cycles
  localparam int COMPLETION = 30;
  localparam int RECOVERY = 40;

  // Core cycles from a STATUS write call to the middle of the write and its settling fetch
  localparam int STATUS_WRITE_LEAD = 80;

  // Extra core cycles ahead of the second late slot of a long frame
  localparam int LATE_GAP = 2000;

  // Scatter time beyond the decode span, in clk_core cycles
  localparam int PIPELINE_ALLOWANCE = 64;
  localparam int EGRESS_STEALS = 256;
  localparam int PAGE_WRITES = 256;

  // Scatter cycles of the fragment0 map in which the decoder reads the slot table in every cycle
  // (1,536 empty slots), then the fragment stage u_fragment_0 (1,024 fragments), with margin
  localparam int SLOT_WINDOW_FIRST = 200;
  localparam int SLOT_WINDOW_LAST = 1300;
  localparam int FRAGMENT_WINDOW_FIRST = 1750;
  localparam int FRAGMENT_WINDOW_LAST = 2350;

  // Lateness past a window's first cycle at which a reset sweep step waits for the next scatter
  localparam int WINDOW_SLACK = 300;

  // Length of the frame of back-to-back slots that follows each reset of a sweep
  localparam int RESTART_FRAME = 2900;

  // Core cycles that a table request may wait for a table clear during a scatter
  localparam int CLEAR_BOUND = 10300;

  // Slots that the decoder may read ahead of the fragment stage
  localparam int DECODE_RUN_AHEAD = 16;

  // Saturation of LAST_FRAGMENTS
  localparam int FRAGMENTS_MOST = 8191;

  // Distance from a clk_ring edge within which a reset edge counts as either side, in ns
  localparam real EDGE_MARGIN = 1.0;

  // Minimum reset lengths, in ns
  localparam real CORE_RESET_NS = 320.0;
  localparam real RING_RESET_NS = 160.0;

  // Distance from every clock edge that a directed reset release keeps, in ns
  localparam real RELEASE_MARGIN = 2.0;

  // Order of the resets at power-up
  localparam int POWER_UP_TOGETHER = 0;
  localparam int POWER_UP_RING_FIRST = 1;
  localparam int POWER_UP_CORE_FIRST = 2;

  // Ring access in the first ring cycle after a core reset
  localparam int FIRST_NONE = 0;
  localparam int FIRST_READ = 1;
  localparam int FIRST_ENABLE = 2;
  localparam int FIRST_CODE = 3;

  // Ports
  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;
  logic [7:0] ing_data = 8'h00;
  logic ing_valid = 1'b0;
  logic ing_sync = 1'b0;
  logic [7:0] egr_data;
  logic egr_valid;
  logic egr_sync;
  logic [7:0] ring_in_data = 8'h00;
  logic ring_in_marker = 1'b0;
  logic [7:0] ring_out_data;
  logic ring_out_marker;

  tsi dut (
      .clk_core(clk_core),
      .rst_core_n(rst_core_n),
      .clk_ring(clk_ring),
      .rst_ring_n(rst_ring_n),
      .clk_scan(clk_scan),
      .test_mode(test_mode),
      .scan_en(scan_en),
      .scan_in(scan_in),
      .scan_out(scan_out),
      .ing_data(ing_data),
      .ing_valid(ing_valid),
      .ing_sync(ing_sync),
      .egr_data(egr_data),
      .egr_valid(egr_valid),
      .egr_sync(egr_sync),
      .ring_in_data(ring_in_data),
      .ring_in_marker(ring_in_marker),
      .ring_out_data(ring_out_data),
      .ring_out_marker(ring_out_marker)
  );

  // Run settings
  string test_name = "workload";
  string case_name = "workload";
  int seed = 1;
  real core_period = 8.6956;
  real ring_period = 40.0;
  real ring_phase = 1.0;
  int errors = 0;
  bit trace = 1'b0;

  // Case data from the reference model
  logic [31:0] map_words[0:8191];
  logic [31:0] update_words[0:8191];
  logic [7:0] input_octets[0:PATTERNS*SLOTS-1];
  logic [7:0] expect_octets[0:2*PATTERNS*SLOTS-1];
  logic [15:0] timing_offsets[0:SLOTS-1];
  logic [31:0] info_words[0:63];
  int fragments_of_map[0:1];
  bit limit_of_map[0:1];
  int bank_load_of_map[0:1];
  int decode_span_of_map[0:1];
  int limit_span_of_map[0:1];
  int limit_floor_of_map[0:1];
  int drop_slots_of_map[0:1];
  logic [7:0] written_bits[0:2*SLOTS-1];

  // Table contents as written over the ring
  logic [15:0] shadow[0:8191];

  // Ingress driver state
  bit ingress_on = 1'b0;
  int frame_cycle = 0;
  int frame_length = FRAME_CYCLES;
  int frame_slots = SLOTS;
  int frame_timing = 0;
  int frame_stray = -1;
  int frame_late_gap = 0;
  int next_slot = 0;
  int frame_number = -1;
  int run_timing = 0;
  int plan_slots[$];
  int plan_length[$];
  int plan_timing[$];
  int plan_stray[$];
  int plan_late_gap[$];
  int driven_frame = -1;
  event frame_started;

  // Core reset as the core sees it
  int core_edge = 0;
  int core_release_edges = 1000;
  bit core_reset_acted = 1'b0;
  bit ring_reset_acted = 1'b0;
  int first_cycle_syncs = 0;

  // Frame tracker, the specification's frame rules
  int epoch = 0;
  bit tracking = 1'b0;
  int tracked_frame = -1;
  int tracked_slots = 0;
  int frame_id[0:FRAMES_KEPT-1];
  int frame_epoch[0:FRAMES_KEPT-1];
  bit frame_sent[0:FRAMES_KEPT-1];
  int frame_version[0:FRAMES_KEPT-1];
  bit scatter_running = 1'b0;
  int scatter_frame = -1;
  int scatter_start = 0;
  int limit_cleared_frame = -1;
  bit enable_now = 1'b0;
  int version_now = 0;
  bit control_in_flight = 1'b0;

  // Idle code as written, and the frame copy of each tracked frame
  logic [7:0] code_now = IDLE_RESET;
  logic [7:0] frame_code[0:FRAMES_KEPT-1];

  // Expected register contents
  bit expect_framing_error = 1'b0;
  bit expect_overrun = 1'b0;
  bit expect_fragment_limit = 1'b0;
  int expect_frame_count = 0;
  int expect_overrun_count = 0;
  int expect_last_fragments = 0;
  int last_scatter_state = 0;
  int last_scatter_floor = 0;
  int last_scatter_ceiling = 0;
  int scatter_table_requests = 0;
  int windows_missed = 0;

  // Egress records, one per core cycle, checked LATENCY cycles later
  bit record_care[0:RECORDS-1];
  bit record_valid[0:RECORDS-1];
  bit record_sync[0:RECORDS-1];
  logic [7:0] record_data[0:RECORDS-1];
  int record_frame[0:RECORDS-1];
  int record_slot[0:RECORDS-1];
  int record_kind[0:RECORDS-1];
  logic [7:0] record_written[0:RECORDS-1];
  logic [7:0] record_code[0:RECORDS-1];
  int octets_checked = 0;
  int octets_scattered = 0;

  // Octets checked against an idle code other than 8'hFF, by kind
  localparam int OCTET_BEFORE_SYNC = 0;
  localparam int OCTET_SCATTERED = 1;
  localparam int OCTET_UNSENT = 2;
  localparam int OCTET_LONG = 3;
  int octets_coded[0:3] = '{0, 0, 0, 0};

  // Octet latency
  bit measure_latency = 1'b0;
  int latency_first_frame = 0;
  int ingress_cycle[0:3][0:SLOTS-1];
  int egress_frames[$];
  int egress_frame = -1;
  int egress_slot = 0;
  int most_extra_cycles = -1;
  int worst_scatter = -1;

  // Ring transmit queue and message log
  logic [7:0] transmit_data[$];
  bit transmit_marker[$];
  int transmit_message[$];
  int transmit_index[$];
  int ring_edge = 0;
  int ring_release_edges = 1000;
  bit ring_release_clean = 1'b0;
  int core_high_run = 1000;
  real ring_edge_time[0:63];
  real core_change_time[$];
  bit core_change_level[$];
  logic [7:0] previous_data = 8'h00;
  bit previous_marker = 1'b0;
  int previous_message = -1;
  int previous_index = -1;
  int next_message = 0;
  logic [7:0] message_out[0:MESSAGES_KEPT-1][0:5];
  bit message_answerable[0:MESSAGES_KEPT-1];
  bit message_disturbed[0:MESSAGES_KEPT-1];
  int message_done[0:MESSAGES_KEPT-1];
  int message_status_edge[0:MESSAGES_KEPT-1];
  int message_last_edge[0:MESSAGES_KEPT-1];
  event byte_sent;
  int sent_message = -1;
  int sent_index = -1;

  // Host view of the ring node
  bit host_pending = 1'b0;
  bit host_pending_read = 1'b0;
  logic [15:0] host_pending_value = 16'h0000;
  bit host_pending_known = 1'b0;
  int host_accept_edge = -1000;
  bit host_withdrawn = 1'b0;
  bit host_withdrawn_read = 1'b0;
  bit host_withdrawn_known = 1'b0;
  bit host_withdrawn_certain = 1'b0;
  logic [15:0] host_withdrawn_value = 16'h0000;
  logic [15:0] host_last_read = 16'h0000;
  int core_release_ring_edge = -1000;
  int core_reset_ring_edge = -1000;
  int ring_reset_ring_edge = -1000;
  int ring_release_ring_edge = -1000;
  int ring_gap = 4;
  bit last_request_cut = 1'b0;
  int requests_done = 0;
  int longest_completion = 0;
  logic [7:0] first_status = 8'h00;
  int first_status_edge = -1;
  int last_status_edge = -1;

  // Window of the workload's gate figures, read by the gate monitor where it is bound
  bit gate_window = 1'b0;

  // Command to the ring host, one at a time
  localparam int COMMAND_WRITE = 0;
  localparam int COMMAND_REQUEST = 1;
  localparam int COMMAND_READ = 2;
  localparam int COMMAND_FETCH = 3;
  localparam int COMMAND_SETTLE = 4;
  localparam int COMMAND_MESSAGE = 5;
  int command_kind = 0;
  logic [1:0] command_op = 2'd0;
  logic [15:0] command_address = 16'h0000;
  logic [15:0] command_data = 16'h0000;
  logic [15:0] command_expected = 16'h0000;
  bit command_known = 1'b0;
  bit command_refuse = 1'b0;
  logic [7:0] command_head = 8'h00;
  logic [7:0] command_status_in = 8'h00;
  bit command_pending = 1'b0;
  logic [7:0] result_status = 8'h00;
  logic [15:0] result_data = 16'h0000;
  logic [7:0] result_answer[0:5];
  event command_posted;
  event command_finished;

  // Procedure for the service process, one at a time
  int service_kind = 0;
  int service_argument = 0;
  bit service_pending = 1'b0;
  event service_posted;
  event service_finished;

  // Report a mismatch, and stop after a few
  task automatic fail(input string text);
    errors++;
    if (errors <= MOST_ERRORS) begin
      $display("ERROR at %0.1f ns: %s", $realtime, text);
    end
    if (errors == MOST_ERRORS) begin
      finish_bench();
    end
  endtask

  // Report a testbench scenario that the rules cannot judge
  task automatic bench_problem(input string text);
    fail({"testbench scenario: ", text});
  endtask

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // ---------------------------------------------------------------------------
  // Clocks

  task automatic run_clocks();
    fork
      forever begin
        #(core_period / 2.0);
        clk_core = ~clk_core;
      end
      begin
        #(ring_phase);
        forever begin
          #(ring_period / 2.0);
          clk_ring = ~clk_ring;
        end
      end
    join_none
  endtask

  // Time since the last rising edge of each clock, at a given moment
  function automatic real ring_phase_at(input real moment);
    real since_first;
    since_first = moment - ring_phase - ring_period / 2.0;
    return since_first - ring_period * $floor(since_first / ring_period);
  endfunction

  function automatic real core_phase_at(input real moment);
    real since_first;
    since_first = moment - core_period / 2.0;
    return since_first - core_period * $floor(since_first / core_period);
  endfunction

  // ---------------------------------------------------------------------------
  // Case files

  task automatic load_case();
    string folder;
    folder = {"tests/cases/", case_name, "/"};
    for (int index = 0; index < 64; index++) begin
      info_words[index] = 32'h0;
    end
    update_words[0] = 32'h0;
    $readmemh({folder, "map.hex"}, map_words);
    $readmemh({folder, "update.hex"}, update_words);
    $readmemh({folder, "input.hex"}, input_octets);
    $readmemh({folder, "expect.hex"}, expect_octets);
    $readmemh({folder, "info.hex"}, info_words);
    if (run_timing == 2) begin
      $readmemh({folder, "timing.hex"}, timing_offsets);
    end
    for (int index = 0; index < 2 * SLOTS; index++) begin
      written_bits[index] = 8'h00;
    end
    $readmemh({"tests/cases/idle/", case_name, ".hex"}, written_bits);
    for (int version = 0; version < 2; version++) begin
      fragments_of_map[version] = int'(info_words[2+3*version]);
      limit_of_map[version] = info_words[3+3*version][0];
      bank_load_of_map[version] = int'(info_words[4+3*version]);
      decode_span_of_map[version] = int'(info_words[40+version]);
      limit_span_of_map[version] = int'(info_words[42+version]);
      limit_floor_of_map[version] = int'(info_words[44+version]);
      drop_slots_of_map[version] = int'(info_words[46+version]);
    end
    if (info_words[0] != PATTERNS || map_words[0] == 32'h0 || info_words[40] == 32'h0 || info_words[46] == 32'h0 ||
        fragments_of_map[0] > 0 && written_bits.sum() with (int'(item)) == 0) begin
      $display("ERROR: case %s did not load", case_name);
      errors++;
      finish_bench();
    end
    $display("case %s: %0d map writes, %0d update writes, %0d fragments", case_name, map_words[0], update_words[0],
             fragments_of_map[0]);
  endtask

  function automatic int spare_fragment(input int word, input int lane);
    return int'(FRAGMENT) + int'(info_words[8+word]) + lane;
  endfunction

  function automatic int spare_slot(input int word, input int lane);
    return int'(info_words[24+word]) + lane;
  endfunction

  // ---------------------------------------------------------------------------
  // Ingress driver

  function automatic int frame_slot_offset(input int timing, input int slot);
    case (timing)
      1: return slot;
      2: return int'(timing_offsets[slot]);
      default: return slot * FRAME_CYCLES / SLOTS;
    endcase
  endfunction

  // Place the slots of a long frame three cycles apart after slot 2,047, the second one later by the frame's gap
  function automatic int slot_offset(input int timing, input int slot);
    if (slot >= SLOTS) begin
      return frame_slot_offset(timing, SLOTS - 1) + 3 * (slot - SLOTS + 1) + (slot > SLOTS ? frame_late_gap : 0);
    end
    return frame_slot_offset(timing, slot);
  endfunction

  function automatic int pattern_of(input int frame);
    return ((frame % PATTERNS) + PATTERNS) % PATTERNS;
  endfunction

  task automatic start_frame();
    if (plan_slots.size() > 0) begin
      frame_slots = plan_slots.pop_front();
      frame_length = plan_length.pop_front();
      frame_timing = plan_timing.pop_front();
      frame_stray = plan_stray.pop_front();
      frame_late_gap = plan_late_gap.pop_front();
    end else begin
      frame_slots = SLOTS;
      frame_length = FRAME_CYCLES;
      frame_timing = run_timing;
      frame_stray = -1;
      frame_late_gap = 0;
    end
    frame_number++;
    frame_cycle = 0;
    next_slot = 0;
    ->frame_started;
  endtask

  task automatic drive_ingress();
    bit valid;
    if (frame_cycle >= frame_length) begin
      start_frame();
    end
    valid = next_slot < frame_slots && frame_cycle == slot_offset(frame_timing, next_slot);
    ing_valid = valid;
    ing_sync = valid ? next_slot == 0 : frame_cycle == frame_stray;
    if (valid && next_slot < SLOTS) begin
      ing_data = input_octets[pattern_of(frame_number)*SLOTS+next_slot];
    end else begin
      ing_data = 8'($urandom);
    end
    driven_frame = frame_number;
    if (valid) begin
      next_slot++;
    end
    frame_cycle++;
  endtask

  // Queue a frame of its own shape, taken at the next frame start
  task automatic plan_frame(input int slots, input int length, input int timing, input int stray, input int late_gap);
    plan_slots.push_back(slots);
    plan_length.push_back(length);
    plan_timing.push_back(timing);
    plan_stray.push_back(stray);
    plan_late_gap.push_back(late_gap);
  endtask

  function automatic int cycles_to_sync();
    return frame_length - frame_cycle;
  endfunction

  // ---------------------------------------------------------------------------
  // Frame tracker

  // A frame that is not sent, and every slot past 2,047, carries the frame's copy of the idle code.
  // A sent frame's page was cleared with the copy of its source frame's own output frame, two
  // frames earlier, and the bits that no fragment writes keep that code.
  function automatic logic [7:0] expected_octet(input int frame, input int slot, output int kind, output logic [7:0] code,
                                                output logic [7:0] written);
    int source;
    int index;
    logic [7:0] octet;
    source = frame - 2;
    index = ((source % FRAMES_KEPT) + FRAMES_KEPT) % FRAMES_KEPT;
    code = frame_code[frame%FRAMES_KEPT];
    kind = slot >= SLOTS ? OCTET_LONG : OCTET_UNSENT;
    written = 8'h00;
    if (slot >= SLOTS || source < 0) begin
      return code;
    end
    if (frame_id[index] != source || frame_epoch[index] != epoch || !frame_sent[index]) begin
      return code;
    end
    kind = OCTET_SCATTERED;
    code = frame_code[index];
    octet = expect_octets[(frame_version[index]*PATTERNS+pattern_of(source))*SLOTS+slot];
    written = written_bits[frame_version[index]*SLOTS+slot];
    return octet & written | code & ~written;
  endfunction

  task automatic finish_scatter();
    expect_last_fragments = fragments_of_map[frame_version[scatter_frame%FRAMES_KEPT]];
    if (expect_last_fragments > FRAGMENTS_MOST) begin
      expect_last_fragments = FRAGMENTS_MOST;
    end

    // Leave fragment_limit clear when it was cleared after the frame's fragment 4,097
    if (limit_of_map[frame_version[scatter_frame%FRAMES_KEPT]] && scatter_frame != limit_cleared_frame) begin
      expect_fragment_limit = 1'b1;
    end
    last_scatter_state = 1;
    last_scatter_floor = bank_load_of_map[frame_version[scatter_frame%FRAMES_KEPT]];
    last_scatter_ceiling = 0;
    if (decode_span_of_map[frame_version[scatter_frame%FRAMES_KEPT]] >= 0) begin
      last_scatter_ceiling = decode_span_of_map[frame_version[scatter_frame%FRAMES_KEPT]] + PIPELINE_ALLOWANCE +
          EGRESS_STEALS + PAGE_WRITES + scatter_table_requests;
    end
    scatter_running = 1'b0;
  endtask

  task automatic close_frame();
    int index;
    int elapsed;
    bit good;
    index = tracked_frame % FRAMES_KEPT;
    good = tracked_slots == SLOTS;
    if (tracked_slots < SLOTS) begin
      expect_framing_error = 1'b1;
    end
    if (good) begin
      expect_frame_count++;
    end

    // Call the running scatter overrun when its busiest bank cannot have finished, else finished
    if (scatter_running) begin
      elapsed = core_edge - scatter_start;
      if (elapsed < bank_load_of_map[frame_version[scatter_frame%FRAMES_KEPT]]) begin
        frame_sent[scatter_frame%FRAMES_KEPT] = 1'b0;
        expect_overrun = 1'b1;
        expect_overrun_count++;
        last_scatter_state = 2;
        scatter_running = 1'b0;
        $display("tracker: frame %0d overruns %0d cycles after its sync", scatter_frame, elapsed);
      end else if (elapsed < SCATTER_BOUND) begin
        bench_problem($sformatf("scatter of frame %0d may or may not overrun after %0d cycles", scatter_frame, elapsed));
      end else begin
        finish_scatter();
      end
    end

    if (control_in_flight) begin
      bench_problem("a CONTROL or map write is in flight at a frame sync");
    end
    frame_sent[index] = good && enable_now;
    frame_version[index] = version_now;
    if (good && enable_now) begin
      scatter_running = 1'b1;
      scatter_frame = tracked_frame;
      scatter_start = core_edge;
      scatter_table_requests = 0;
    end
  endtask

  task automatic open_frame(input int frame);
    int index;
    if (tracking) begin
      close_frame();
    end
    index = frame % FRAMES_KEPT;
    tracking = 1'b1;
    tracked_frame = frame;
    tracked_slots = 0;
    frame_id[index] = frame;
    frame_epoch[index] = epoch;
    frame_sent[index] = 1'b0;
    frame_code[index] = code_now;
    egress_frames.push_back(frame);
  endtask

  // Follow what the core samples at this edge
  task automatic track_ingress();
    int record;
    int state;
    record = core_edge % RECORDS;

    // The synchronizer releases the core at the second edge, so a sample at that edge may or
    // may not count. From the third edge every sample counts, while the egress strobes are
    // judged only from 8 cycles after the release.
    if (!rst_core_n || core_release_edges <= 1) begin
      state = 0;
    end else if (core_release_edges == 2) begin
      state = 1;
    end else begin
      state = 2;
    end
    record_care[record] = state == 2 && core_release_edges >= 5;
    record_valid[record] = ing_valid;
    record_sync[record] = ing_sync;
    record_data[record] = 8'hFF;
    record_frame[record] = -1;
    record_slot[record] = -1;
    record_kind[record] = OCTET_BEFORE_SYNC;
    record_code[record] = code_now;
    record_written[record] = 8'h00;
    if (state == 1 && ing_valid && ing_sync) begin
      bench_problem("a frame sync falls in the core reset release");
    end
    if (state == 2 && ing_valid) begin
      if (ing_sync) begin
        open_frame(driven_frame);
        if (core_release_edges == 3) begin
          first_cycle_syncs++;
        end
      end
      if (tracking) begin
        if (tracked_slots >= SLOTS) begin
          expect_framing_error = 1'b1;
        end
        record_data[record] = expected_octet(tracked_frame, tracked_slots, record_kind[record], record_code[record],
                                             record_written[record]);
        record_frame[record] = tracked_frame;
        record_slot[record] = tracked_slots;
        if (tracked_slots < SLOTS) begin
          ingress_cycle[tracked_frame%4][tracked_slots] = core_edge - 1;
        end
        tracked_slots++;
      end
    end
  endtask

  always @(posedge clk_core) begin
    core_edge++;
    if (!rst_core_n) begin
      core_release_edges = 0;
    end else if (core_release_edges < 1000) begin
      core_release_edges++;
    end
    track_ingress();
  end

  // Core reset clears the frame state, the registers and the pipeline
  always @(negedge rst_core_n) begin
    core_reset_acted = 1'b1;
    epoch++;
    tracking = 1'b0;
    scatter_running = 1'b0;
    enable_now = 1'b0;
    expect_framing_error = 1'b0;
    expect_overrun = 1'b0;
    expect_fragment_limit = 1'b0;
    expect_frame_count = 0;
    expect_overrun_count = 0;
    expect_last_fragments = 0;
    last_scatter_state = 0;
    egress_frames.delete();
    egress_frame = -1;
    code_now = IDLE_RESET;
    for (int record = 0; record < RECORDS; record++) begin
      record_care[record] = 1'b0;
    end
    core_reset_ring_edge = ring_edge;
    host_core_reset(ring_edge);
  end

  // ---------------------------------------------------------------------------
  // Egress checker

  task automatic check_egress();
    int record;
    int extra;
    if (!core_reset_acted) begin
      return;
    end
    if (!rst_core_n) begin
      if (egr_valid !== 1'b0 || egr_sync !== 1'b0 || egr_data !== 8'hFF) begin
        fail($sformatf("egress during core reset: valid %b sync %b data %02x", egr_valid, egr_sync, egr_data));
      end
      return;
    end
    record = (core_edge - (LATENCY - 1) + RECORDS) % RECORDS;
    if (!egr_valid && egr_data !== 8'hFF) begin
      fail($sformatf("egr_data %02x while egr_valid is low", egr_data));
    end
    if (!record_care[record]) begin
      if (egr_data !== 8'hFF) begin
        fail($sformatf("egr_data %02x before the first frame after reset", egr_data));
      end
      return;
    end
    if (egr_valid && record_frame[record] < 0 && egr_data !== 8'hFF) begin
      fail($sformatf("egr_data %02x before the first frame sync after reset, IDLE_CODE %02x", egr_data, record_code[record]));
    end
    if (egr_valid !== record_valid[record] || egr_sync !== record_sync[record]) begin
      fail($sformatf("egress strobes valid %b sync %b, expected valid %b sync %b (L = %0d)", egr_valid, egr_sync,
                     record_valid[record], record_sync[record], LATENCY));
    end else if (egr_valid && record_frame[record] >= 0 && egr_data !== record_data[record]) begin
      fail($sformatf("frame %0d slot %0d: egr_data %02x, expected %02x (%s)", record_frame[record], record_slot[record], egr_data,
                     record_data[record], octet_rule(record_kind[record], record_code[record])));
    end
    if (egr_valid) begin
      octets_checked++;
      if (record_kind[record] == OCTET_SCATTERED && record_data[record] != record_code[record]) begin
        octets_scattered++;
      end
      if (record_code[record] != IDLE_RESET && record_written[record] != 8'hFF) begin
        octets_coded[record_kind[record]]++;
      end
    end

    // Measure each octet from its own arrival
    if (egr_valid) begin
      if (egr_sync && egress_frames.size() > 0) begin
        egress_frame = egress_frames.pop_front();
        egress_slot = 0;
      end else begin
        egress_slot++;
      end
      if (measure_latency && egress_frame - 2 >= latency_first_frame && egress_frame >= 0 && egress_slot < SLOTS) begin
        extra = core_edge - ingress_cycle[(egress_frame-2)%4][egress_slot] - 2 * FRAME_CYCLES;
        if (extra > most_extra_cycles) begin
          most_extra_cycles = extra;
        end
      end
    end
  endtask

  function automatic string octet_rule(input int kind, input logic [7:0] code);
    case (kind)
      OCTET_SCATTERED: return $sformatf("sent frame, unwritten bits from the page's clear code %02x", code);
      OCTET_UNSENT: return $sformatf("unsent frame, frame copy %02x", code);
      default: return $sformatf("slot past 2,047, frame copy %02x", code);
    endcase
  endfunction

  always @(negedge clk_core) begin
    check_egress();
    if (ingress_on) begin
      drive_ingress();
    end
  end

  // ---------------------------------------------------------------------------
  // Ring driver and checker

  always @(posedge clk_ring) begin
    ring_edge++;
    ring_release_edges = !rst_ring_n ? 0 : ring_release_edges < 1000 ? ring_release_edges + 1 : 1000;
    core_high_run = !rst_core_n ? 0 : core_high_run < 1000 ? core_high_run + 1 : 1000;
    ring_edge_time[ring_edge%64] = $realtime;
    if (rst_core_n && core_high_run == 1) begin
      core_release_ring_edge = ring_edge;
    end
    if (rst_ring_n && ring_release_edges == 1) begin
      ring_release_ring_edge = ring_edge;
    end
  end

  task automatic check_ring();
    int slot;
    bit disturbed;
    if (!ring_reset_acted) begin
      return;
    end
    slot = previous_message % MESSAGES_KEPT;

    // A release away from a ring edge is seen exactly: the node drops the bytes of the first two
    // edges and passes the third. Near an edge either count is allowed.
    disturbed = !rst_ring_n || ring_release_edges <= (ring_release_clean ? 2 : 3);
    if (!rst_ring_n || ring_release_clean && ring_release_edges <= 2) begin
      if (ring_out_data !== 8'h00 || ring_out_marker !== 1'b0) begin
        fail($sformatf("ring_out %02x marker %b during ring reset or its release", ring_out_data, ring_out_marker));
      end
    end else if (disturbed) begin
      if (!(ring_out_data === 8'h00 && ring_out_marker === 1'b0) &&
          !(ring_out_data === previous_data && ring_out_marker === previous_marker)) begin
        fail($sformatf("ring_out %02x marker %b after ring reset, passed %02x", ring_out_data, ring_out_marker, previous_data));
      end
    end else if (previous_message >= 0 && message_answerable[slot] && previous_index inside {1, 4, 5}) begin
      if (ring_out_marker !== 1'b0) begin
        fail("ring_out_marker on an answered byte");
      end
    end else if (ring_out_data !== previous_data || ring_out_marker !== previous_marker) begin
      fail($sformatf("ring_out %02x marker %b, expected %02x marker %b passed on", ring_out_data, ring_out_marker,
                     previous_data, previous_marker));
    end
    if (previous_message >= 0) begin
      message_out[slot][previous_index] = ring_out_data;
      if (disturbed) begin
        message_disturbed[slot] = 1'b1;
      end
      if (previous_index == 5) begin
        message_done[slot] = previous_message;
      end
    end
  endtask

  task automatic drive_ring();
    if (transmit_data.size() > 0) begin
      ring_in_data = transmit_data.pop_front();
      ring_in_marker = transmit_marker.pop_front();
      previous_message = transmit_message.pop_front();
      previous_index = transmit_index.pop_front();
      if (previous_message >= 0 && previous_index == 1) begin
        message_status_edge[previous_message%MESSAGES_KEPT] = ring_edge + 1;
      end
      if (previous_message >= 0 && previous_index == 5) begin
        message_last_edge[previous_message%MESSAGES_KEPT] = ring_edge + 1;
      end
      if (previous_message >= 0 && (!rst_ring_n || ring_release_edges <= (ring_release_clean ? 1 : 2))) begin
        message_disturbed[previous_message%MESSAGES_KEPT] = 1'b1;
      end
      sent_message = previous_message;
      sent_index = previous_index;
      ->byte_sent;
    end else begin
      ring_in_data = 8'($urandom);
      ring_in_marker = 1'b0;
      previous_message = -1;
      previous_index = -1;
    end
    previous_data = ring_in_data;
    previous_marker = ring_in_marker;
  endtask

  always @(negedge clk_ring) begin
    check_ring();
    drive_ring();
  end

  always @(negedge rst_ring_n) begin
    ring_reset_acted = 1'b1;
    ring_reset_ring_edge = ring_edge;
    host_ring_reset();
  end

  always @(posedge rst_ring_n) begin
    ring_release_clean = ring_edge > 0 && ring_phase_at($realtime) > EDGE_MARGIN &&
        ring_phase_at($realtime) < ring_period - EDGE_MARGIN;
  end

  // ---------------------------------------------------------------------------
  // Ring host

  // Log each change of the core reset
  always @(rst_core_n) begin
    core_change_time.push_back($realtime);
    core_change_level.push_back(rst_core_n);
    if (core_change_time.size() > 32) begin
      void'(core_change_time.pop_front());
      void'(core_change_level.pop_front());
    end
  end

  function automatic bit core_level_at(input real moment);
    bit level;
    level = 1'b1;
    for (int index = 0; index < core_change_time.size(); index++) begin
      if (core_change_time[index] <= moment) begin
        level = core_change_level[index];
      end
    end
    return level;
  endfunction

  function automatic bit core_fell_between(input real first, input real last);
    for (int index = 0; index < core_change_time.size(); index++) begin
      if (core_change_time[index] > first && core_change_time[index] <= last && !core_change_level[index]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Judge the core reset as the ring node sees it at a ring edge (0 in reset, 1 unsure, 2 running).
  // The node synchronizes the core reset into clk_ring, asserted at once and released after two
  // edges, so a byte at edge E sees the reset if it was low at any time after edge E-2.
  function automatic int core_view(input int edge_number);
    real now_time;
    real before_time;
    if (ring_edge - edge_number >= 60 || edge_number < 3) begin
      return 1;
    end
    now_time = ring_edge_time[edge_number%64];
    before_time = ring_edge_time[(edge_number-2)%64];
    if (!core_level_at(before_time + EDGE_MARGIN) || core_fell_between(before_time + EDGE_MARGIN, now_time - EDGE_MARGIN)) begin
      return 0;
    end
    if (core_level_at(before_time - EDGE_MARGIN) && !core_fell_between(before_time - EDGE_MARGIN, now_time + EDGE_MARGIN)) begin
      return 2;
    end
    return 1;
  endfunction

  function automatic bit busy_allowed(input int edge_number);
    if (core_view(edge_number) != 2) begin
      return 1'b1;
    end
    if (edge_number - core_release_ring_edge <= RECOVERY || edge_number - ring_release_ring_edge <= RECOVERY) begin
      return 1'b1;
    end
    return host_pending && edge_number - host_accept_edge <= COMPLETION;
  endfunction

  // A request is surely outstanding when the reset comes within one ring edge of its last byte
  task automatic host_core_reset(input int reset_edge);
    if (host_pending) begin
      if (reset_edge - host_accept_edge > COMPLETION + 2) begin
        host_complete();
      end else begin
        host_withdrawn = 1'b1;
        host_withdrawn_certain = reset_edge <= host_accept_edge + 1;
        host_withdrawn_read = host_pending_read;
        host_withdrawn_known = host_pending_known;
        host_withdrawn_value = host_pending_value;
        host_pending = 1'b0;
      end
    end
  endtask

  task automatic host_ring_reset();
    host_pending = 1'b0;
    host_withdrawn = 1'b0;
    host_last_read = 16'h0000;
  endtask

  task automatic host_complete();
    if (host_pending_read) begin
      host_last_read = host_pending_value;
    end
    if (host_pending && ring_edge - host_accept_edge > longest_completion) begin
      longest_completion = ring_edge - host_accept_edge;
    end
    host_pending = 1'b0;
    requests_done++;
  endtask

  // Send one message and collect what comes back
  task automatic ring_transact(input logic [7:0] head, input logic [7:0] status_in, input logic [15:0] address,
                               input logic [15:0] data, output logic [7:0] answer[0:5], output int status_edge,
                               output int last_edge, output bit disturbed);
    int message;
    int slot;
    logic [7:0] bytes[0:5];
    message = next_message++;
    slot = message % MESSAGES_KEPT;
    bytes[0] = head;
    bytes[1] = status_in;
    bytes[2] = address[15:8];
    bytes[3] = address[7:0];
    bytes[4] = data[15:8];
    bytes[5] = data[7:0];
    message_answerable[slot] = head[5:0] == NODE && status_in == 8'h00;
    message_disturbed[slot] = 1'b0;
    message_done[slot] = -1;
    for (int index = 0; index < 6; index++) begin
      transmit_data.push_back(bytes[index]);
      transmit_marker.push_back(index == 0);
      transmit_message.push_back(message);
      transmit_index.push_back(index);
    end
    while (message_done[slot] != message) begin
      @(negedge clk_ring);
    end
    for (int index = 0; index < 6; index++) begin
      answer[index] = message_out[slot][index];
    end
    status_edge = message_status_edge[slot];
    last_edge = message_last_edge[slot];
    disturbed = message_disturbed[slot];
    last_status_edge = status_edge;
    if (trace) begin
      $display("ring %0t: message %0d in %02x %02x %02x%02x %02x%02x out %02x %02x %02x%02x %02x%02x, byte 1 at %0d%s, core %0d",
               $time, message, bytes[0], bytes[1], bytes[2], bytes[3], bytes[4], bytes[5], answer[0], answer[1], answer[2],
               answer[3], answer[4], answer[5], status_edge, disturbed ? " disturbed" : "", core_view(status_edge));
    end
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) @(negedge clk_ring);
  endtask

  // Send a write or read again while busy, and return on not ready when may_refuse is set
  task automatic ring_request(input logic [1:0] op, input logic [15:0] address, input logic [15:0] data,
                              input logic [15:0] read_value, input bit known, input bit may_refuse,
                              output logic [7:0] status);
    logic [7:0] answer[0:5];
    int status_edge;
    int last_edge;
    bit disturbed;
    int attempts;
    attempts = 0;
    ring_idle(ring_gap);
    forever begin
      attempts++;
      if (attempts > 400) begin
        fail($sformatf("request to %04x never accepted", address));
        status = 8'h00;
        return;
      end
      ring_transact({op, NODE}, 8'h00, address, data, answer, status_edge, last_edge, disturbed);
      status = answer[1];
      if (attempts == 1) begin
        first_status = status;
        first_status_edge = status_edge;
      end
      if (status == 8'h00 && disturbed) begin
        continue;
      end
      if (!disturbed && status inside {DONE, BUSY, NOT_READY} && {answer[4], answer[5]} !== data) begin
        fail($sformatf("data bytes of a %s answer changed to %02x%02x", op == OP_WRITE ? "write" : "read", answer[4],
                       answer[5]));
      end
      if (core_view(status_edge) == 0 && status != NOT_READY) begin
        fail($sformatf("request to %04x answered %02x while the ring node sees the core reset", address, status));
      end
      case (status)
        DONE: begin
          if (scatter_running && address < CONTROL) begin
            scatter_table_requests++;
          end
          if (attempts == 1 && ring_gap > 0) begin
            ring_gap--;
          end
          host_pending = 1'b1;
          host_pending_read = op == OP_READ;
          host_pending_value = read_value;
          host_pending_known = known;
          host_accept_edge = last_edge;
          host_withdrawn = 1'b0;

          // A reset after byte 1 was answered meets the request before this task sees the answer
          last_request_cut = ring_reset_ring_edge >= status_edge - 1 && ring_reset_ring_edge < last_edge ||
              core_reset_ring_edge >= status_edge - 1 && core_reset_ring_edge < last_edge;
          if (ring_reset_ring_edge >= status_edge - 1) begin
            host_ring_reset();
          end else if (core_reset_ring_edge >= status_edge - 1) begin
            host_core_reset(core_reset_ring_edge);
          end
          return;
        end
        BUSY: begin
          if (!busy_allowed(status_edge)) begin
            fail($sformatf("busy %0d ring cycles after the last request was taken", status_edge - host_accept_edge));
          end
          if (ring_gap < 12) begin
            ring_gap++;
          end
          ring_idle(2);
        end
        NOT_READY: begin
          if (core_view(status_edge) == 2) begin
            fail($sformatf("not ready while the core runs, request to %04x", address));
          end
          if (may_refuse) begin
            return;
          end
          ring_idle(4);
        end
        default: begin
          fail($sformatf("status %02x for a %s of %04x", status, op == OP_WRITE ? "write" : "read", address));
          return;
        end
      endcase
    end
  endtask

  // Fetch the outcome of the last request and judge it
  task automatic ring_fetch(output logic [7:0] status, output logic [15:0] data);
    logic [7:0] answer[0:5];
    int status_edge;
    int last_edge;
    bit disturbed;
    int view;
    forever begin
      ring_transact({OP_FETCH, NODE}, 8'h00, 16'h0000, 16'h0000, answer, status_edge, last_edge, disturbed);
      status = answer[1];
      data = {answer[4], answer[5]};
      if (!(status == 8'h00 && disturbed)) begin
        break;
      end
    end
    view = core_view(status_edge);
    case (status)
      DONE: begin
        if (host_pending) begin
          if (host_pending_read && !host_pending_known) begin
            host_pending_value = data;
          end
          host_complete();
        end else if (host_withdrawn) begin
          if (host_withdrawn_certain) begin
            fail("fetch answered done for a request that a core reset withdrew");
          end
          if (host_withdrawn_read) begin
            host_last_read = host_withdrawn_known ? host_withdrawn_value : data;
          end
          host_withdrawn = 1'b0;
        end
        if (data !== host_last_read) begin
          fail($sformatf("fetch data %04x, expected %04x", data, host_last_read));
        end
      end
      BUSY: begin
        if (!busy_allowed(status_edge)) begin
          fail($sformatf("fetch busy %0d ring cycles after the last request was taken%s", status_edge - host_accept_edge,
                         host_pending ? "" : ", with none outstanding"));
        end
      end
      NOT_READY: begin
        if (view == 2) begin
          fail("fetch answered not ready while the core runs");
        end
      end
      ABORTED: begin
        if (!host_withdrawn && view == 2) begin
          fail("fetch answered aborted with no request withdrawn");
        end
        host_pending = 1'b0;
      end
      default: begin
        fail($sformatf("fetch status %02x", status));
      end
    endcase
    if (view == 0 && status != NOT_READY) begin
      fail($sformatf("fetch status %02x while the ring node sees the core reset", status));
    end
  endtask

  // Fetch once, or until the last request is no longer busy
  task automatic ring_fetch_loop(input bit settle, output logic [7:0] status, output logic [15:0] data);
    int attempts;
    attempts = 0;
    forever begin
      ring_fetch(status, data);
      if (!settle || !(status inside {BUSY, NOT_READY})) begin
        return;
      end
      attempts++;
      if (attempts > 100) begin
        fail("a request never completes");
        return;
      end
    end
  endtask

  // The ring host runs every ring operation in one process, so that the scenario stays small
  initial begin : ring_host
    int kind;
    logic [1:0] op;
    logic [15:0] address;
    logic [15:0] data;
    logic [15:0] expected;
    bit known;
    bit may_refuse;
    logic [7:0] head;
    logic [7:0] status_in;
    logic [7:0] status;
    logic [7:0] answer[0:5];
    int status_edge;
    int last_edge;
    bit disturbed;
    forever begin
      while (!command_pending) begin
        @(command_posted);
      end
      kind = command_kind;
      op = command_op;
      address = command_address;
      data = command_data;
      expected = command_expected;
      known = command_known;
      may_refuse = command_refuse;
      head = command_head;
      status_in = command_status_in;
      status = 8'h00;
      if (kind == COMMAND_MESSAGE) begin
        ring_transact(head, status_in, address, data, answer, status_edge, last_edge, disturbed);
        for (int index = 0; index < 6; index++) begin
          result_answer[index] = answer[index];
        end
      end else begin
        if (kind inside {COMMAND_WRITE, COMMAND_REQUEST, COMMAND_READ}) begin
          ring_request(op, address, data, expected, known, may_refuse, status);
          if (kind == COMMAND_WRITE && status == DONE && address < 16'h2000) begin
            shadow[address] = data;
          end
        end
        if (kind inside {COMMAND_READ, COMMAND_SETTLE, COMMAND_FETCH}) begin
          ring_fetch_loop(kind != COMMAND_FETCH, status, data);
          if (kind == COMMAND_READ && status != DONE) begin
            fail($sformatf("read of %04x ended with status %02x", address, status));
          end
        end
      end
      result_status = status;
      result_data = data;
      command_pending = 1'b0;
      ->command_finished;
    end
  end


  // Hand the command to the ring host and wait for its result
  task automatic host_go();
    command_pending = 1'b1;
    ->command_posted;
    while (command_pending) begin
      @(command_finished);
    end
  endtask

  task automatic host_write(input logic [15:0] address, input logic [15:0] data);
    command_kind = COMMAND_WRITE;
    command_op = OP_WRITE;
    command_address = address;
    command_data = data;
    command_known = 1'b0;
    command_refuse = 1'b0;
    host_go();
  endtask

  // Send a write or read again while busy, and return on not ready when may_refuse is set
  task automatic host_request(input logic [1:0] op, input logic [15:0] address, input logic [15:0] data,
                              input logic [15:0] expected, input bit known, input bit may_refuse, output logic [7:0] status);
    command_kind = COMMAND_REQUEST;
    command_op = op;
    command_address = address;
    command_data = data;
    command_expected = expected;
    command_known = known;
    command_refuse = may_refuse;
    host_go();
    status = result_status;
  endtask

  // Read one address, which must return the expected value when it is known
  task automatic host_read(input logic [15:0] address, input logic [15:0] expected, input bit known,
                           output logic [15:0] data);
    command_kind = COMMAND_READ;
    command_op = OP_READ;
    command_address = address;
    command_data = 16'h0000;
    command_expected = expected;
    command_known = known;
    command_refuse = 1'b0;
    host_go();
    data = result_data;
  endtask

  task automatic host_check(input logic [15:0] address);
    logic [15:0] data;
    host_read(address, shadow[address], 1'b1, data);
  endtask

  task automatic host_fetch(output logic [7:0] status, output logic [15:0] data);
    command_kind = COMMAND_FETCH;
    host_go();
    status = result_status;
    data = result_data;
  endtask

  // Fetch until the last request has an outcome
  task automatic host_settle();
    command_kind = COMMAND_SETTLE;
    host_go();
  endtask

  // Send one message as it is, and leave the answer in result_answer
  task automatic host_message(input logic [7:0] head, input logic [7:0] status_in, input logic [15:0] address,
                              input logic [15:0] data);
    command_kind = COMMAND_MESSAGE;
    command_head = head;
    command_status_in = status_in;
    command_address = address;
    command_data = data;
    host_go();
  endtask

  // ---------------------------------------------------------------------------
  // Scenario steps

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  task automatic wait_frames(input int count);
    repeat (count) @(frame_started);
  endtask

  // Wait for the part of a normal frame in which no scatter runs and no sync is near
  task automatic wait_quiet();
    while (!(frame_length >= FRAME_CYCLES && frame_cycle >= SCATTER_BOUND + 300 && cycles_to_sync() > 1200)) begin
      @(negedge clk_core);
    end
    if (scatter_running && core_edge - scatter_start >= SCATTER_BOUND) begin
      finish_scatter();
    end
  endtask

  task automatic wait_message_start(input int message);
    forever begin
      @(byte_sent);
      if (sent_message == message && sent_index == 0) begin
        return;
      end
    end
  endtask

  // Start the line traffic at a random point of a frame
  task automatic start_ingress();
    frame_cycle = $urandom_range(0, FRAME_CYCLES - 1);
    frame_number = -1;
    next_slot = 0;
    frame_timing = run_timing;
    while (next_slot < SLOTS && slot_offset(run_timing, next_slot) < frame_cycle) begin
      next_slot++;
    end
    ingress_on = 1'b1;
  endtask

  // Release the core reset away from a frame sync
  task automatic release_core_reset();
    while (frame_cycle < 8 || cycles_to_sync() < 12) begin
      @(negedge clk_core);
      #(1.1);
    end
    rst_core_n = 1'b1;
  endtask

  // Assert the core reset between clock edges, for a given length
  task automatic core_reset(input real length);
    #(1.3);
    rst_core_n = 1'b0;
    #(length);
    release_core_reset();
  endtask

  // Wait for the clock edge at which a release count reaches a value
  task automatic wait_core_release(input int count);
    do begin
      @(posedge clk_core);
      #(0.5);
    end while (core_release_edges != count);
  endtask

  task automatic wait_ring_release(input int count);
    do begin
      @(posedge clk_ring);
      #(0.5);
    end while (ring_release_edges != count);
  endtask

  task automatic wait_ring_core_release(input int count);
    do begin
      @(posedge clk_ring);
      #(0.5);
    end while (core_high_run != count);
  endtask

  function automatic bit release_clear_of_edges(input real moment);
    return core_phase_at(moment) > RELEASE_MARGIN && core_phase_at(moment) < core_period - RELEASE_MARGIN &&
        ring_phase_at(moment) > RELEASE_MARGIN && ring_phase_at(moment) < ring_period - RELEASE_MARGIN;
  endfunction

  // Queue ring bytes with random markers, where every header names another node
  task automatic send_stray_bytes(input int count);
    logic [7:0] value;
    bit marker;
    for (int index = 0; index < count; index++) begin
      value = 8'($urandom);
      marker = $urandom_range(0, 5) == 0;
      if (marker && value[5:0] == NODE) begin
        value[5:0] = NODE + 6'd1;
      end
      transmit_data.push_back(value);
      transmit_marker.push_back(marker);
      transmit_message.push_back(-1);
      transmit_index.push_back(-1);
    end
  endtask

  task automatic drain_stray_bytes();
    while (transmit_data.size() > 0) begin
      @(negedge clk_ring);
    end
  endtask

  // Apply a core reset of the minimum length, released clear of both clocks' edges and of a
  // frame sync. Slot 0 with its sync is driven so that the core samples it at the third edge
  // after the release, the first that counts. The ring access, if any, is sent so that its
  // status byte meets the first ring edge at which the node sees the release.
  task automatic core_reset_first_cycle(input int access);
    logic [7:0] status;
    int syncs;
    int first_frame;
    syncs = first_cycle_syncs;
    do begin
      @(negedge clk_core);
      #(0.7);
    end while (!release_clear_of_edges($realtime + CORE_RESET_NS) || frame_cycle < 50 || cycles_to_sync() < 200);
    rst_core_n = 1'b0;
    #(CORE_RESET_NS);
    rst_core_n = 1'b1;
    fork
      begin
        wait_core_release(2);
        frame_length = frame_cycle;
        first_frame = frame_number + 1;
      end
      begin
        wait_ring_core_release(1);
        ring_gap = 0;
        if (access != FIRST_NONE && transmit_data.size() > 0) begin
          bench_problem("ring bytes still queued at the core reset release");
        end
        if (access == FIRST_READ) begin
          host_request(OP_READ, CONTROL, 16'h0000, 16'h0000, 1'b1, 1'b1, status);
        end else if (access == FIRST_ENABLE) begin
          host_request(OP_WRITE, CONTROL, 16'h0001, 16'h0000, 1'b0, 1'b1, status);
        end else if (access == FIRST_CODE) begin
          host_request(OP_WRITE, IDLE_CODE, 16'hE781, 16'h0000, 1'b0, 1'b1, status);
        end
      end
    join

    // Check that the sync and the request met their cycles, and judge the outcome
    wait_core(4);
    if (first_cycle_syncs != syncs + 1) begin
      bench_problem("the frame sync missed the first core cycle after the reset");
    end
    if (access != FIRST_NONE) begin
      if (first_status_edge != core_release_ring_edge + 2) begin
        bench_problem($sformatf("the first ring request after the core reset met ring edge %0d after the release, not 3",
                                first_status_edge - core_release_ring_edge + 1));
      end
      if (status != DONE) begin
        fail($sformatf("request in the first ring cycle after a core reset ended with status %02x", status));
      end
      host_settle();
      if (access == FIRST_ENABLE) begin
        enable_now = 1'b1;
      end
      if (access == FIRST_CODE) begin
        code_now = 8'h81;
        if (frame_number != first_frame) begin
          bench_problem("the IDLE_CODE write after the core reset ran into the next frame");
        end
      end
    end
    if (access == FIRST_NONE) begin
      $display("core reset of %0.0f ns, frame sync in the first core cycle after it", CORE_RESET_NS);
    end else begin
      $display("core reset of %0.0f ns, frame sync and ring request in the first cycles after it, first answer %02x",
               CORE_RESET_NS, first_status);
    end
  endtask

  // Apply a ring reset of the minimum length, released 10 ns after a ring edge, and send a fetch
  // or a read of CONTROL, which the core holds at 0 here, whose marker meets the first ring edge
  // after the release
  task automatic ring_reset_first_cycle(input bit fetch);
    logic [7:0] status;
    logic [15:0] data;
    drain_stray_bytes();
    @(posedge clk_ring);
    #(10.0);
    rst_ring_n = 1'b0;
    #(RING_RESET_NS);
    rst_ring_n = 1'b1;
    wait_ring_release(2);
    ring_gap = 0;
    if (fetch) begin
      host_fetch(status, data);
      if (status != DONE || data !== 16'h0000) begin
        fail($sformatf("fetch in the first ring cycle after a ring reset answered %02x with %04x, expected done with 0000",
                       status, data));
      end
    end else begin
      host_request(OP_READ, CONTROL, 16'h0000, 16'h0000, 1'b1, 1'b0, status);
      if (first_status != DONE) begin
        fail($sformatf("read in the first ring cycle after a ring reset answered %02x", first_status));
      end
      host_settle();
    end
    if (!ring_release_clean || (fetch ? last_status_edge : first_status_edge) != ring_release_ring_edge + 3) begin
      bench_problem("the first message after the ring reset missed the first ring cycle");
    end
    if (fetch) begin
      $display("ring reset of %0.0f ns, fetch in the first ring cycle after it", RING_RESET_NS);
    end else begin
      $display("ring reset of %0.0f ns, read in the first ring cycle after it", RING_RESET_NS);
    end
  endtask

  // Call one procedure of the service process and wait for it
  task automatic service(input int kind, input int argument);
    service_kind = kind;
    service_argument = argument;
    service_pending = 1'b1;
    ->service_posted;
    while (service_pending) begin
      @(service_finished);
    end
  endtask

  task automatic start_run(input int order);
    service(SERVICE_POWER_UP, order);
    service(SERVICE_CLEAR, 0);
    service(SERVICE_LOAD, 0);
  endtask

  task automatic run_frames(input int count, input bit print_scatter);
    service(SERVICE_FRAMES, 2 * count + int'(print_scatter));
  endtask

  // Measure latency from the frames after the next one, whose slots all keep their offsets
  task automatic start_latency();
    latency_first_frame = frame_number + 1;
    measure_latency = 1'b1;
  endtask

  task automatic finish_run(input bit latency);
    if (worst_scatter >= 0) begin
      $display("FIGURE scatter_cycles %0d", worst_scatter);
    end
    if (latency) begin
      if (most_extra_cycles < 0) begin
        fail("no octet latency was measured");
      end else begin
        $display("FIGURE egress_extra_cycles %0d", most_extra_cycles);
      end
    end
    if (octets_scattered == 0) begin
      fail("no scattered octet was checked");
    end
    $display("%0d octets checked in %0d frames, %0d of them from scattered frames", octets_checked, frame_number,
             octets_scattered);
    $display("octets checked against an idle code other than 8'hFF: %0d before the first sync after a reset, ",
             octets_coded[OCTET_BEFORE_SYNC], "%0d of sent frames with unwritten bits, %0d of unsent frames, %0d past slot 2,047",
             octets_coded[OCTET_SCATTERED], octets_coded[OCTET_UNSENT], octets_coded[OCTET_LONG]);
    finish_bench();
  endtask

  // ---------------------------------------------------------------------------
  // Service procedures

  localparam int SERVICE_POWER_UP = 0;
  localparam int SERVICE_CLEAR = 1;
  localparam int SERVICE_LOAD = 2;
  localparam int SERVICE_ENABLE = 3;
  localparam int SERVICE_FRAMES = 4;
  localparam int SERVICE_CLEAR_STATUS = 5;
  localparam int SERVICE_SENTINELS = 6;
  localparam int SERVICE_CHECK_SENTINELS = 7;
  localparam int SERVICE_FIRST_CYCLE = 8;

  // Power-up with both resets, or with each alone at its minimum length from a state that no
  // reset has set, while stray ring bytes and line traffic run
  task automatic power_up(input int order);
    start_ingress();
    if (order == POWER_UP_TOGETHER) begin
      #(2.0);
      rst_core_n = 1'b0;
      rst_ring_n = 1'b0;
      #(200.0 + $urandom_range(0, 80));
      rst_ring_n = 1'b1;
      #(150.0 + $urandom_range(0, 80));
      release_core_reset();
    end else if (order == POWER_UP_RING_FIRST) begin
      send_stray_bytes(120);
      ring_reset_first_cycle(1'b1);
      send_stray_bytes(6);
      core_reset_first_cycle(FIRST_READ);
    end else begin
      send_stray_bytes(120);
      wait_core(200);
      core_reset_first_cycle(FIRST_NONE);
      ring_reset_first_cycle(1'b0);
    end
    wait_core(300);
  endtask

  // Clear both tables, and check a few entries that came up random
  task automatic clear_tables();
    logic [15:0] data;
    int started;
    int polls;
    started = core_edge;
    host_write(CONTROL, {14'h0, 1'b1, enable_now});
    host_settle();
    polls = 0;
    forever begin
      host_read(CONTROL, 16'h0000, 1'b0, data);
      polls++;
      if (data[1] == 1'b0) begin
        break;
      end
      if (polls > 400) begin
        fail("table_clear never ends");
        break;
      end
    end
    if (core_edge - started > 4000 + 300) begin
      fail($sformatf("table_clear took %0d clk_core cycles", core_edge - started));
    end
    for (int address = 0; address < 8192; address++) begin
      shadow[address] = 16'h0000;
    end
    for (int index = 0; index < 6; index++) begin
      host_check(16'($urandom_range(0, 8191)));
    end
    $display("tables cleared in %0d clk_core cycles, %0d polls", core_edge - started, polls);
  endtask

  // Load the map, or change it in the quiet part of a frame so the next scatter uses all of it
  task automatic load_map(input bit update);
    int count;
    int started;
    logic [31:0] word;

    // Change the map at any time while the scatter is off
    if (update && enable_now) begin
      wait_quiet();
      control_in_flight = 1'b1;
    end
    started = ring_edge;
    count = update ? int'(update_words[0]) : int'(map_words[0]);
    for (int index = 1; index <= count; index++) begin
      word = update ? update_words[index] : map_words[index];
      host_write(word[31:16], word[15:0]);
      if (index % 512 == 0) begin
        $display("map load: %0d of %0d writes", index, count);
      end
    end
    host_settle();
    if (update) begin
      control_in_flight = 1'b0;
      version_now = 1;
      $display("map changed in frame %0d", frame_number);
    end else begin
      $display("map %s loaded in %0d clk_ring cycles", case_name, ring_edge - started);
      for (int index = 0; index < 8; index++) begin
        host_check(map_words[$urandom_range(1, int'(map_words[0]))][31:16]);
      end
    end
  endtask

  // Write IDLE_CODE in the quiet part of a frame, so that the next frame takes the first copy of it,
  // and read it back
  task automatic write_idle_code(input logic [15:0] value);
    logic [15:0] data;
    wait_quiet();
    control_in_flight = 1'b1;
    host_write(IDLE_CODE, value);
    host_settle();
    control_in_flight = 1'b0;
    code_now = value[7:0];
    host_read(IDLE_CODE, 16'h0000, 1'b0, data);
    if (data !== {8'h00, code_now}) begin
      fail($sformatf("IDLE_CODE reads %04x after a write of %04x", data, value));
    end
    $display("IDLE_CODE %02x written in frame %0d", code_now, frame_number);
  endtask

  task automatic enable_scatter(input bit enable);
    wait_quiet();
    control_in_flight = 1'b1;
    host_write(CONTROL, {15'h0, enable});
    host_settle();
    control_in_flight = 1'b0;
    enable_now = enable;
    $display("scatter enable %0d from frame %0d", enable, frame_number);
  endtask

  function automatic logic [15:0] register_address(input int index);
    case (index)
      0: return STATUS;
      1: return FRAME_COUNT;
      2: return OVERRUN_COUNT;
      3: return LAST_FRAGMENTS;
      4: return LAST_SCATTER;
      6: return IDLE_CODE;
      default: return CONTROL;
    endcase
  endfunction

  // Read the registers in the quiet part of a frame and compare them with the rules
  task automatic check_registers(input bit print_scatter);
    logic [15:0] data;
    wait_quiet();
    for (int index = 0; index < 7; index++) begin
      host_read(register_address(index), 16'h0000, 1'b0, data);
      case (index)
        0: begin
          if (data[2:0] !== {expect_fragment_limit, expect_overrun, expect_framing_error}) begin
            fail($sformatf("STATUS %03b, expected fragment_limit %0d overrun %0d framing_error %0d", data[2:0],
                           expect_fragment_limit, expect_overrun, expect_framing_error));
          end
        end
        1: begin
          if (data !== 16'(expect_frame_count)) begin
            fail($sformatf("FRAME_COUNT %0d, expected %0d", data, expect_frame_count));
          end
        end
        2: begin
          if (data !== 16'(expect_overrun_count)) begin
            fail($sformatf("OVERRUN_COUNT %0d, expected %0d", data, expect_overrun_count));
          end
        end
        3: begin
          if (data !== 16'(expect_last_fragments)) begin
            fail($sformatf("LAST_FRAGMENTS %0d, expected %0d", data, expect_last_fragments));
          end
        end
        4: begin
          if (last_scatter_state == 0 && data !== 16'h0000) begin
            fail($sformatf("LAST_SCATTER %0d with no scatter since the core reset", data));
          end
          if (last_scatter_state == 1 && (int'(data) < last_scatter_floor || int'(data) >= FRAME_CYCLES)) begin
            fail($sformatf("LAST_SCATTER %0d for a scatter of %0d bit writes into one bank", data, last_scatter_floor));
          end

          // Bound the last bank write by the slots and fragments decoded up to the last slot that writes a bit
          if (last_scatter_state == 1 && last_scatter_ceiling > 0 && int'(data) > last_scatter_ceiling) begin
            fail($sformatf("LAST_SCATTER %0d, over the bound of %0d for the map", data, last_scatter_ceiling));
          end
          if (print_scatter && last_scatter_state == 1 && int'(data) > worst_scatter) begin
            worst_scatter = int'(data);
          end
        end
        6: begin
          if (data !== {8'h00, code_now}) begin
            fail($sformatf("IDLE_CODE %04x, expected %04x", data, {8'h00, code_now}));
          end
        end
        default: begin
          if (data[1:0] !== {1'b0, enable_now}) begin
            fail($sformatf("CONTROL %02b, expected %02b", data[1:0], {1'b0, enable_now}));
          end
        end
      endcase
    end
  endtask

  // Write 1 to STATUS bits in the quiet part of a frame, and see them clear
  task automatic clear_status(input logic [2:0] bits);
    logic [15:0] data;
    wait_quiet();
    host_write(STATUS, {13'h0, bits});
    host_settle();
    if (bits[0]) expect_framing_error = 1'b0;
    if (bits[1]) expect_overrun = 1'b0;
    if (bits[2]) expect_fragment_limit = 1'b0;
    host_read(STATUS, 16'h0000, 1'b0, data);
    if (data[2:0] !== {expect_fragment_limit, expect_overrun, expect_framing_error}) begin
      fail($sformatf("STATUS %03b after writing %03b", data[2:0], bits));
    end
  endtask

  // Write 1 to fragment_limit while the scatter drops the fragments past 4,096, and see it stay clear.
  // The window opens at the scatter-time bound of fragment 4,097, so that the bit is surely set by then.
  // It closes where the decoder can at the earliest reach the last slot with fragments, one slot a cycle
  // from the earliest cycle of fragment 4,097, so that dropped fragments still follow the clear.
  task automatic clear_limit_while_dropping();
    logic [15:0] data;
    int version;
    int earliest;
    int latest;
    int first;
    int last;

    // Wait for the scatter of an over-limit frame
    wait_frames(1);
    wait_core(2);
    if (!scatter_running || scatter_frame != frame_number - 1) begin
      bench_problem("no scatter started for the clear of fragment_limit");
      return;
    end
    version = frame_version[scatter_frame%FRAMES_KEPT];
    if (!limit_of_map[version]) begin
      bench_problem("the clear of fragment_limit needs a map over the limit");
      return;
    end
    earliest = limit_span_of_map[version] + PIPELINE_ALLOWANCE + EGRESS_STEALS + PAGE_WRITES;
    latest = limit_floor_of_map[version] + drop_slots_of_map[version] - DECODE_RUN_AHEAD;

    // Write the clear in the middle of the window and settle it
    while (core_edge - scatter_start < (earliest + latest) / 2 - STATUS_WRITE_LEAD) begin
      @(negedge clk_core);
    end
    first = core_edge - scatter_start;
    host_write(STATUS, 16'h0004);
    host_settle();
    last = core_edge - scatter_start;
    $display("fragment_limit cleared %0d to %0d cycles after the sync of frame %0d, drop window %0d to %0d", first, last,
             scatter_frame, earliest, latest);
    if (first < earliest || last > latest) begin
      bench_problem("the clear of fragment_limit fell outside the drop window");
    end
    limit_cleared_frame = scatter_frame;
    expect_fragment_limit = 1'b0;

    // Read STATUS once the scatter is over
    wait_quiet();
    host_read(STATUS, 16'h0000, 1'b0, data);
    if (data[2:0] !== {expect_fragment_limit, expect_overrun, expect_framing_error}) begin
      fail($sformatf("STATUS %03b after fragment_limit was cleared while fragments were dropped, expected %03b", data[2:0],
                     {expect_fragment_limit, expect_overrun, expect_framing_error}));
    end
  endtask

  // Number the spare entries as fragment, slot mask and slot pointer of each spare word and lane
  function automatic int sentinel_address(input int index);
    int word;
    int lane;
    word = index / 12;
    lane = index % 4;
    case ((index / 4) % 3)
      0: return spare_fragment(word, lane);
      1: return SLOT_MASK + spare_slot(word, lane);
      default: return SLOT_POINTER + spare_slot(word, lane);
    endcase
  endfunction

  // Write sentinels into spare entries, where a stray write would show, with pointer enable clear
  task automatic write_sentinels(input int words);
    int address;
    for (int index = 0; index < 12 * words; index++) begin
      address = sentinel_address(index);
      host_write(16'(address), 16'h0F0F & (16'h1357 * 16'(index + 1)) | 16'h0100);
    end
    host_settle();
  endtask

  task automatic check_sentinels(input int words);
    for (int index = 0; index <= 12 * words; index++) begin
      host_check(16'(index < 12 * words ? sentinel_address(index) : 0));
    end
  endtask

  // Write spare entries and read them and live map entries of both tables, in the quiet part of the
  // next frame, after its scatter
  task automatic access_tables_between_scatters(input int round);
    int frame;
    int address;
    wait_frames(1);
    wait_quiet();
    frame = frame_number;
    if (scatter_frame != frame - 1 || last_scatter_state != 1) begin
      bench_problem("no scatter ran ahead of the table accesses");
    end
    for (int index = 0; index < 6; index++) begin
      address = sentinel_address(12 * (round % 2) + 2 * index + round % 2);
      host_write(16'(address), 16'h7FFF & (16'h2469 * 16'(6 * round + index + 1)));
    end
    host_settle();
    for (int index = 0; index < 6; index++) begin
      host_check(16'(sentinel_address(12 * (round % 2) + 2 * index + round % 2)));
      host_check(map_words[$urandom_range(1, int'(map_words[0]))][31:16]);
    end
    if (frame_number != frame || scatter_running) begin
      bench_problem("the table accesses between scatters ran into the next frame");
    end
    $display("table accesses between scatters in frame %0d, %0d core cycles before its end", frame, cycles_to_sync());
  endtask

  // Write and read spare entries while the decoder reads the slot table in every cycle, then while
  // the fragment stage reads u_fragment_0 in every cycle, in the scatters of the fragment0 map.
  // Half of the fragment entries lie in u_fragment_1, which the fragment stage leaves free.
  task automatic access_tables_in_windows(input int frames);
    int address;
    int index;
    int cycle;
    int slot_requests;
    int fragment_requests[2];
    slot_requests = 0;
    fragment_requests[0] = 0;
    fragment_requests[1] = 0;
    index = 0;
    for (int frame = 0; frame < frames; frame++) begin
      wait_frames(1);
      wait_core(2);
      if (!scatter_running || scatter_frame != frame_number - 1) begin
        bench_problem("no scatter started for the table accesses in its windows");
        return;
      end

      // Slot table entries, with pointer enable clear
      while (core_edge - scatter_start < SLOT_WINDOW_FIRST) begin
        @(negedge clk_core);
      end
      while (core_edge - scatter_start < SLOT_WINDOW_LAST) begin
        address = (index % 2 ? SLOT_POINTER : SLOT_MASK) + spare_slot(8 + (index / 8) % 8, (index / 2) % 4);
        host_write(16'(address), 16'h3C00 + 16'(index));
        host_check(16'(address));
        slot_requests += 2;
        index++;
      end

      // Fragment table entries, in u_fragment_0 for even spare words
      while (core_edge - scatter_start < FRAGMENT_WINDOW_FIRST) begin
        @(negedge clk_core);
      end
      while (core_edge - scatter_start < FRAGMENT_WINDOW_LAST) begin
        address = spare_fragment(8 + index % 8, (index / 8) % 4);
        host_write(16'(address), 16'h5A00 + 16'(index));
        host_check(16'(address));
        fragment_requests[(index % 8) % 2] += 2;
        index++;
      end
      cycle = core_edge - scatter_start;
      if (cycle > FRAGMENT_WINDOW_LAST + 400) begin
        bench_problem($sformatf("the last fragment table access ended %0d cycles after the sync", cycle));
      end
    end
    $display("table accesses in the scatter windows: %0d slot table requests, %0d to u_fragment_0, %0d to u_fragment_1",
             slot_requests, fragment_requests[0], fragment_requests[1]);
  endtask

  // Wait until the running scatter reaches a window, or for the next scatter when this one is past it
  task automatic wait_window(input int first);
    int late;
    late = 0;
    forever begin
      @(negedge clk_core);
      if (scatter_running && core_edge - scatter_start >= first) begin
        if (core_edge - scatter_start <= first + WINDOW_SLACK) begin
          return;
        end
        if (late == 0) begin
          windows_missed++;
        end
        late = 1;
      end
    end
  endtask

  // Start a frame of back-to-back slots at the third core edge after a core reset release, the
  // first sample that counts, so that the next scatter comes one short frame later
  task automatic restart_frames();
    plan_frame(SLOTS, RESTART_FRAME, 1, -1, 0);
    wait_core_release(2);
    frame_length = frame_cycle;
  endtask

  // Set scatter_enable in the short frame after a reset, ahead of its end
  task automatic enable_after_reset();
    int frame;
    frame = frame_number;
    control_in_flight = 1'b1;
    host_write(CONTROL, 16'h0001);
    host_settle();
    control_in_flight = 1'b0;
    enable_now = 1'b1;
    if (frame_number != frame || frame_length != RESTART_FRAME) begin
      bench_problem("the scatter enable after a reset missed its short frame");
    end
  endtask

  // A table write or read, with a core reset or both resets at every clk_core cycle of its ring
  // transfer, while a scatter of the fragment0 map runs. Slot table requests meet the decoder's
  // slot window and fragment table requests u_fragment_0's window, so that the reset also falls
  // in each cycle in which the access waits, stalls its owner, is taken and is done.
  task automatic reset_sweep(input bit both);
    logic [15:0] data;
    logic [15:0] value;
    logic [7:0] status;
    int target;
    int after;
    int message;
    int offset;
    int window;
    bit read;
    bit cut;
    int refused;
    int cut_count;
    int carried[2];
    int writes[2];
    string kind;
    kind = both ? "both resets" : "a core reset";
    refused = 0;
    cut_count = 0;
    carried[0] = 0;
    carried[1] = 0;
    writes[0] = 0;
    writes[1] = 0;
    windows_missed = 0;
    service(SERVICE_SENTINELS, 4);
    for (int step = 0; step < 400; step++) begin
      offset = step / 4;
      read = step % 2 == 1;
      window = (step / 2) % 2;
      if (window == 0) begin
        target = (offset % 2 ? SLOT_POINTER : SLOT_MASK) + spare_slot((offset / 2) % 4, offset % 4);
      end else begin
        target = spare_fragment(2 * ((offset / 2) % 2), offset % 4);
      end
      after = spare_fragment(1 + 2 * (offset % 2), (offset + 1) % 4);
      value = (target >= SLOT_POINTER && target < FRAGMENT ? 16'h2000 : 16'hA000) + 16'(step);
      wait_window(window == 0 ? SLOT_WINDOW_FIRST : FRAGMENT_WINDOW_FIRST);
      ring_gap = 0;
      message = next_message;
      fork
        host_request(read ? OP_READ : OP_WRITE, 16'(target), read ? 16'h0000 : value, shadow[target], read, 1'b1,
                     status);
        begin
          wait_message_start(message);
          repeat (offset) @(negedge clk_core);
          #(0.7);
          rst_core_n = 1'b0;
          if (both) begin
            rst_ring_n = 1'b0;
            #(RING_RESET_NS);
            rst_ring_n = 1'b1;
            #(CORE_RESET_NS - RING_RESET_NS);
            rst_core_n = 1'b1;
            restart_frames();
          end
        end
      join
      cut = status != DONE || last_request_cut;
      refused += int'(status == NOT_READY);
      cut_count += int'(cut && status != NOT_READY);
      if (!both) begin
        #(CORE_RESET_NS);
        release_core_reset();
        restart_frames();
      end

      // Access the node in the first ring cycle after the release, where a done fetch carries the
      // read data, then set the enable for the next scatter
      ring_gap = 0;
      if (both || read || offset % 2 == 0) begin
        host_settle();
      end
      if (!both) begin
        shadow[after] = 16'h5000 + 16'(step);
        host_request(OP_WRITE, 16'(after), 16'h5000 + 16'(step), 16'h0000, 1'b0, 1'b0, status);
        host_settle();
      end
      enable_after_reset();

      // A write is done once or not at all, and not at all when the reset cut its message
      if (!read) begin
        host_read(16'(target), 16'h0000, 1'b0, data);
        if (data !== shadow[target] && (data !== value || cut)) begin
          fail($sformatf("entry %04x reads %04x after %s %0d cycles into the write, expected %04x%s", target, data,
                         kind, offset, shadow[target], cut ? "" : $sformatf(" or %04x", value)));
        end
        carried[window] += int'(data == value);
        writes[window]++;
        shadow[target] = data;

        // A second write to the same entry must stay, so the first cannot come late
        if (both) begin
          host_write(16'(target), value ^ 16'h0FF0);
          host_settle();
        end
      end
      host_check(16'(target));
      if (!both) begin
        host_check(16'(after));
      end
    end
    service(SERVICE_CHECK_SENTINELS, 4);
    for (int index = 0; index < 8; index++) begin
      host_check(map_words[$urandom_range(1, int'(map_words[0]))][31:16]);
    end
    kind = both ? "both resets" : "core reset";
    $display("%s sweep: %0d requests refused, %0d cut before their last byte, %0d of %0d writes in the slot window ",
             kind, refused, cut_count, carried[0], writes[0],
             "and %0d of %0d in the fragment window carried out; steps that waited for a later scatter: %0d",
             carried[1], writes[1], windows_missed);
  endtask

  // Clear the tables during a scatter of a map that carries no fragment, while a slot pointer read
  // waits for the clear. The decoder reads the slot table in every cycle and the fragment stage
  // idles, so the slot half of the clear ends last, and the read is taken in the cycle after it.
  task automatic read_after_clear_in_scatter();
    logic [7:0] status;
    logic [15:0] data;
    logic [15:0] control;
    int started;
    int address;
    wait_frames(1);
    wait_core(2);
    if (!scatter_running || scatter_frame != frame_number - 1 || fragments_of_map[version_now] != 0) begin
      bench_problem("the table clear during a scatter needs a running scatter of a map without fragments");
      return;
    end
    started = core_edge;
    host_write(CONTROL, 16'h0003);
    host_settle();
    for (int index = 0; index < 8192; index++) begin
      shadow[index] = 16'h0000;
    end
    address = SLOT_POINTER + 2044 + $urandom_range(0, 3);
    host_request(OP_READ, 16'(address), 16'h0000, 16'h0000, 1'b1, 1'b0, status);
    wait_core(CLEAR_BOUND + 300 - (core_edge - started));
    host_fetch(status, data);
    if (status != DONE || data !== 16'h0000) begin
      fail($sformatf("read of %04x waiting for a table clear ended with status %02x and %04x, expected done with 0000",
                     address, status, data));
    end
    host_read(CONTROL, 16'h0000, 1'b0, control);
    if (control[1:0] !== 2'b01) begin
      fail($sformatf("CONTROL %02b after the table clear, expected 01", control[1:0]));
    end
    $display("table clear sent %0d core cycles after the sync of frame %0d, read of %04x waiting for it answered %04x",
             started - scatter_start, scatter_frame, address, data);
  endtask

  initial begin : services
    forever begin
      while (!service_pending) begin
        @(service_posted);
      end
      case (service_kind)
        SERVICE_POWER_UP: power_up(service_argument);
        SERVICE_CLEAR: clear_tables();
        SERVICE_LOAD: load_map(service_argument != 0);
        SERVICE_ENABLE: enable_scatter(service_argument != 0);
        SERVICE_FRAMES: begin
          for (int frame = 0; frame < service_argument / 2; frame++) begin
            check_registers(service_argument % 2 != 0);
            wait_frames(1);
          end
        end
        SERVICE_CLEAR_STATUS: clear_status(3'(service_argument));
        SERVICE_SENTINELS: write_sentinels(service_argument);
        SERVICE_FIRST_CYCLE: core_reset_first_cycle(service_argument);
        default: check_sentinels(service_argument);
      endcase
      service_pending = 1'b0;
      ->service_finished;
    end
  end

  // ---------------------------------------------------------------------------
  // Runs, each in a process of its own

  localparam int TEST_WORKLOAD = 0;
  localparam int TEST_WORST_MAP = 1;
  localparam int TEST_SAME_WORD = 2;
  localparam int TEST_CORE_RESET = 3;
  localparam int TEST_RING_RESET = 4;
  localparam int TEST_BOTH_RESETS = 5;
  localparam int TEST_RING_TRAFFIC = 6;
  localparam int TEST_OVERSIZED_MAP = 7;
  localparam int TEST_SCATTER_ENABLE = 8;
  localparam int TEST_FRAME_ERRORS = 9;
  localparam int TEST_OCTET_LATENCY = 10;
  localparam int TEST_TABLE_ACCESS = 11;
  int test_id = -1;

  // Sustained workload, and the worst map with even or front-loaded slots
  initial begin : workload_run
    wait (test_id == TEST_WORKLOAD || test_id == TEST_WORST_MAP || test_id == TEST_SAME_WORD ||
          test_id == TEST_OCTET_LATENCY);
    start_run(POWER_UP_TOGETHER);
    start_latency();
    service(SERVICE_ENABLE, 1);

    // Bound the steady traffic, for a power window
    if (test_id == TEST_WORKLOAD) begin
      $display("FIGURE workload_start_ns %0d", int'($realtime));
      gate_window = 1'b1;
      run_frames(6, 1'b1);
      gate_window = 1'b0;
      $display("FIGURE workload_end_ns %0d", int'($realtime));

      // Give a bound gate monitor two cycles to report the window before the verdict
      wait_core(2);
    end else begin
      run_frames(4, 1'b1);
    end

    // Change the same-word map in the quiet part of a frame
    if (test_id == TEST_SAME_WORD) begin
      service(SERVICE_LOAD, 1);
      run_frames(3, 1'b1);
    end
    finish_run(1'b1);
  end

  // Table accesses in the scatter windows, then a core reset in mid-traffic, in every cycle of a
  // ring transfer during a scatter, and during table_clear
  initial begin : core_reset_run
    logic [15:0] data;
    logic [7:0] status;
    int scattered;
    int coded;
    wait (test_id == TEST_CORE_RESET);
    start_run(POWER_UP_RING_FIRST);
    service(SERVICE_ENABLE, 1);
    run_frames(2, 1'b1);
    $display("table accesses in the slot and fragment windows of a scatter");
    access_tables_in_windows(3);
    run_frames(1, 1'b1);

    // Reset in the middle of a scatter, then a write in the first ring cycle after it
    write_idle_code(16'h0096);
    wait_frames(1);
    wait_core(400);
    $display("core reset during a scatter");
    core_reset(320.0);
    ring_gap = 0;
    shadow[spare_fragment(5, 0)] = 16'h7E57;
    host_request(OP_WRITE, 16'(spare_fragment(5, 0)), 16'h7E57, 16'h0000, 1'b0, 1'b0, status);
    host_settle();
    host_check(16'(spare_fragment(5, 0)));

    // The reset sets the code back, and a code written before the first frame sync leaves the
    // octets up to that sync at 8'hFF
    host_read(IDLE_CODE, {8'h00, IDLE_RESET}, 1'b1, data);
    control_in_flight = 1'b1;
    host_write(IDLE_CODE, 16'h00D5);
    host_settle();
    control_in_flight = 1'b0;
    code_now = 8'hD5;
    if (tracking) begin
      bench_problem("the IDLE_CODE write after the core reset met the first frame sync");
    end
    coded = octets_coded[OCTET_BEFORE_SYNC];

    // Idle output until the enable, so a stale bank write would show
    run_frames(2, 1'b0);
    if (octets_coded[OCTET_BEFORE_SYNC] == coded) begin
      fail("no octet before the first frame sync was checked with IDLE_CODE written");
    end

    // A table write or read with a core reset at every clk_core cycle of its transfer, each in a scatter
    $display("core reset in each cycle of a ring transfer during a scatter");
    service(SERVICE_ENABLE, 1);
    run_frames(1, 1'b1);
    reset_sweep(1'b0);
    run_frames(2, 1'b1);

    // Enable the scatter in the first ring cycle after a core reset, so that the frame of the
    // first counted sync is the first one sent
    wait_frames(1);
    core_reset_first_cycle(FIRST_ENABLE);
    scattered = octets_scattered;
    run_frames(3, 1'b1);
    if (octets_scattered == scattered) begin
      fail("no octet was sent from the frame that started in the first cycle after the core reset");
    end

    // A core reset stops a running table_clear
    $display("core reset during table_clear");
    wait_quiet();
    control_in_flight = 1'b1;
    host_write(CONTROL, 16'h0002);
    host_settle();
    control_in_flight = 1'b0;
    enable_now = 1'b0;
    wait_core(1000);
    core_reset(320.0);
    ring_idle(8);
    host_read(CONTROL, 16'h0000, 1'b0, data);
    if (data[1:0] !== 2'b00) begin
      fail($sformatf("CONTROL %02b after a core reset during table_clear", data[1:0]));
    end
    service(SERVICE_CLEAR, 0);
    service(SERVICE_LOAD, 0);
    service(SERVICE_ENABLE, 1);
    run_frames(3, 1'b1);
    finish_run(1'b0);
  end

  // Ring reset at every clk_core cycle of a write or a read transfer
  initial begin : ring_reset_run
    logic [15:0] data;
    logic [15:0] value;
    logic [7:0] status;
    int target;
    int other;
    int message;
    int offset;
    bit read;
    bit cut;
    int cut_count;
    int carried;
    wait (test_id == TEST_RING_RESET);
    start_run(POWER_UP_CORE_FIRST);
    service(SERVICE_ENABLE, 1);
    run_frames(1, 1'b1);
    service(SERVICE_SENTINELS, 2);
    $display("ring reset in each cycle of a ring transfer");
    cut_count = 0;
    carried = 0;
    for (int step = 0; step < 200; step++) begin
      offset = step / 2;
      read = step % 2 == 1;
      target = spare_fragment(0, offset % 4);
      other = spare_fragment(1, offset % 4);
      value = 16'hB000 + 16'(offset);
      ring_idle(2);
      ring_gap = 0;
      message = next_message;
      fork
        host_request(read ? OP_READ : OP_WRITE, 16'(read ? other : target), read ? 16'h0000 : value, shadow[other], read,
                     1'b1, status);
        begin
          wait_message_start(message);
          repeat (offset) @(negedge clk_core);
          #(0.7);
          rst_ring_n = 1'b0;
          #(160.0);
          rst_ring_n = 1'b1;
        end
      join
      cut = status != DONE || last_request_cut;
      cut_count += int'(cut);

      // Fetch in the first ring cycle after the release, which returns 0 with no read since the reset
      host_fetch(status, data);
      if (!read) begin
        host_read(16'(target), 16'h0000, 1'b0, data);
        if (data !== shadow[target] && (data !== value || cut)) begin
          fail($sformatf("entry %04x reads %04x after a ring reset, expected %04x%s", target, data, shadow[target],
                         cut ? "" : $sformatf(" or %04x", value)));
        end
        carried += int'(data == value);

        // A second write to the same entry must stay, so the first cannot come late
        host_write(16'(target), value ^ 16'h0FF0);
        host_settle();
      end
      for (int index = 0; index < 2; index++) begin
        host_check(16'(index == 0 ? target : other));
      end
    end
    service(SERVICE_CHECK_SENTINELS, 2);
    $display("ring reset sweep: %0d requests cut before their last byte, %0d of 100 writes carried out", cut_count,
             carried);
    run_frames(2, 1'b1);
    finish_run(1'b0);
  end

  // Random inputs with no reset, then both resets at their minimum lengths, once from there and
  // then at every cycle of a ring transfer
  initial begin : both_resets_run
    logic [7:0] status;
    logic [15:0] data;
    wait (test_id == TEST_BOTH_RESETS);
    start_ingress();
    for (int step = 0; step < 600; step++) begin
      @(negedge clk_ring);
      transmit_data.push_back(8'($urandom));
      transmit_marker.push_back($urandom_range(0, 5) == 0);
      transmit_message.push_back(-1);
      transmit_index.push_back(-1);
    end
    while (transmit_data.size() > 0) begin
      @(negedge clk_ring);
    end
    while (frame_cycle < 100 || cycles_to_sync() < 200) begin
      @(negedge clk_core);
    end
    #(0.9);
    $display("both resets at their minimum lengths");
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    #(160.0);
    rst_ring_n = 1'b1;
    #(160.0);
    rst_core_n = 1'b1;
    wait_core(300);
    host_fetch(status, data);
    service(SERVICE_CLEAR, 0);
    service(SERVICE_LOAD, 0);
    service(SERVICE_ENABLE, 1);
    run_frames(4, 1'b1);

    // Both resets at once, at their minimum lengths, at every clk_core cycle of a write or a read
    // during a scatter
    $display("both resets in each cycle of a ring transfer during a scatter");
    reset_sweep(1'b1);
    run_frames(3, 1'b1);
    finish_run(1'b0);
  end

  // Ring traffic during scatter, a change of map, and requests during a core reset
  initial begin : ring_traffic_run
    logic [7:0] status;
    logic [15:0] data;
    int last_frame;
    int kind;
    int address;
    wait (test_id == TEST_RING_TRAFFIC);
    start_run(POWER_UP_TOGETHER);
    service(SERVICE_ENABLE, 1);
    wait_frames(1);
    $display("ring traffic during scatter");
    last_frame = frame_number + 2;
    while (frame_number < last_frame) begin
      kind = $urandom_range(0, 7);
      case (kind)
        0, 3: address = spare_fragment($urandom_range(0, 15), $urandom_range(0, 3));
        1, 2: address = int'(map_words[$urandom_range(1, int'(map_words[0]))][31:16]);
        4: address = $urandom_range(0, 1) ? 16'h3000 + $urandom_range(0, 255) : 16'h2006 + $urandom_range(0, 9);
        default: address = SLOT_MASK + spare_slot($urandom_range(0, 15), $urandom_range(0, 3));
      endcase

      // Writes to spare entries, live entries with their own value, and outside the map. A write of
      // all ones to IDLE_CODE leaves its reset value.
      if (kind == 4 && address == IDLE_CODE && code_now != IDLE_RESET) begin
        bench_problem("IDLE_CODE is written during ring traffic while it holds another code");
      end
      if (kind inside {0, 2, 4, 7}) begin
        host_write(16'(address), kind == 2 ? shadow[address] : kind == 4 ? 16'hFFFF : 16'($urandom));
        host_settle();
      end
      if (kind inside {1, 3, 4, 7}) begin
        host_read(16'(address), kind == 4 ? (address == IDLE_CODE ? {8'h00, IDLE_RESET} : 16'h0000) : shadow[address], 1'b1,
                  data);
      end

      // Reserved op, and messages that the node must pass on unchanged
      if (kind == 5) begin
        host_message({OP_RESERVED, NODE}, 8'h00, 16'h1000, 16'h1234);
        if (result_answer[1] !== REJECTED) begin
          fail($sformatf("reserved op answered %02x", result_answer[1]));
        end
      end
      if (kind == 6) begin
        for (int index = 0; index < 4; index++) begin
          host_message(index == 0 ? {OP_WRITE, 6'd2} : index == 1 ? {OP_READ, 6'd0} : index == 2 ? {OP_WRITE, NODE} :
                       {OP_FETCH, NODE}, 8'(index / 2 * (index - 1)), 16'h1000, 16'hBEEF);
        end
      end
    end
    $display("%0d requests done, each reported done within %0d clk_ring cycles", requests_done, longest_completion);
    run_frames(1, 1'b1);
    service(SERVICE_LOAD, 1);
    run_frames(3, 1'b1);

    // Requests during a long core reset are refused and change nothing
    $display("ring requests during a core reset");
    wait_quiet();
    #(1.3);
    rst_core_n = 1'b0;
    ring_idle(4);
    for (int step = 0; step < 13; step++) begin
      address = step == 12 ? CONTROL : spare_fragment(6, step % 4);
      host_request(step % 2 ? OP_READ : OP_WRITE, 16'(address), 16'h6001 + 16'(step), 16'h0000, 1'b0, 1'b1, status);
      if (status !== NOT_READY) begin
        fail($sformatf("request to %04x during core reset answered %02x", address, status));
      end
    end
    #(2000.0);
    release_core_reset();
    ring_idle(8);
    for (int lane = 0; lane < 4; lane++) begin
      host_check(16'(spare_fragment(6, lane)));
    end

    // Write IDLE_CODE in the first ring cycle after a core reset. The first frame has taken its
    // copy by then, so it stays 8'hFF and the next one carries the code. The reset runs in the
    // service process, because in a run's own process Verilator's line coverage build splits the
    // fork's declaration from its join and does not compile.
    wait_frames(1);
    service(SERVICE_FIRST_CYCLE, FIRST_CODE);
    run_frames(2, 1'b0);
    wait_frames(1);
    service(SERVICE_ENABLE, 1);
    run_frames(3, 1'b1);
    finish_run(1'b0);
  end

  // Worst map, then more than 4,096 fragments, and a clear of fragment_limit while fragments are dropped
  initial begin : oversized_map_run
    wait (test_id == TEST_OVERSIZED_MAP);
    start_run(POWER_UP_TOGETHER);
    service(SERVICE_ENABLE, 1);
    run_frames(3, 1'b1);

    // Change the map with the scatter off, because the change outlasts the quiet part of a frame
    service(SERVICE_ENABLE, 0);
    service(SERVICE_LOAD, 1);
    service(SERVICE_ENABLE, 1);
    run_frames(3, 1'b1);
    service(SERVICE_CLEAR_STATUS, 4);
    run_frames(3, 1'b1);
    clear_limit_while_dropping();
    run_frames(2, 1'b1);
    finish_run(1'b0);
  end

  // Idle output before the enable, the loaded connections after it, idle again once it is cleared
  initial begin : scatter_enable_run
    int coded;
    wait (test_id == TEST_SCATTER_ENABLE);
    start_run(POWER_UP_TOGETHER);
    $display("idle output before the enable");
    run_frames(3, 1'b0);

    // A code written in mid-frame leaves the rest of that frame as it is and fills the next one
    // from slot 0, with bits 15:8 ignored
    $display("idle code written in mid-frame with the scatter off");
    write_idle_code(16'hA55A);
    run_frames(2, 1'b0);
    start_latency();
    service(SERVICE_ENABLE, 1);
    run_frames(3, 1'b1);

    // A new code reaches the unwritten bits of sent frames two frames after the write
    $display("idle code written in mid-frame with the scatter on");
    coded = octets_coded[OCTET_SCATTERED];
    write_idle_code(16'h00C3);
    run_frames(4, 1'b1);
    if (octets_coded[OCTET_SCATTERED] == coded) begin
      fail("no unwritten bit of a sent frame was checked against the idle code");
    end
    service(SERVICE_ENABLE, 0);
    run_frames(3, 1'b1);

    // Change to a map without fragments, then clear the tables during its scatter
    $display("table clear during a scatter, with a slot table read waiting for it");
    service(SERVICE_LOAD, 1);
    service(SERVICE_ENABLE, 1);
    read_after_clear_in_scatter();
    run_frames(3, 1'b1);
    finish_run(1'b1);
  end

  // Early sync, late slot, a sync without valid, and two overruns, the second cut by a core reset
  initial begin : frame_errors_run
    wait (test_id == TEST_FRAME_ERRORS);
    start_run(POWER_UP_TOGETHER);
    service(SERVICE_ENABLE, 1);
    run_frames(3, 1'b1);

    // Take every frame error with a code of mixed bits, which the core reset at the end sets back
    write_idle_code(16'h0069);

    // Send an early sync after 1,500 slots, in a frame that still outlasts the scatter bound
    $display("early frame sync");
    plan_frame(1500, slot_offset(0, 1500), 0, -1, 0);
    wait_frames(1);
    run_frames(3, 1'b1);
    service(SERVICE_CLEAR_STATUS, 1);

    // A late slot after 2,048, and a sync without valid
    $display("late slot and a sync without valid");
    plan_frame(SLOTS + 1, FRAME_CYCLES, 0, -1, 0);
    plan_frame(SLOTS, FRAME_CYCLES, 0, 5001, 0);
    wait_frames(1);
    run_frames(3, 1'b1);
    service(SERVICE_CLEAR_STATUS, 1);

    // Clear framing_error between the two late slots of a long frame, so that the second one sets it again
    $display("two late slots with a clear between them");
    plan_frame(SLOTS + 2, FRAME_CYCLES + LATE_GAP, 0, -1, LATE_GAP);
    wait_frames(1);
    while (tracked_frame != frame_number || tracked_slots <= SLOTS) begin
      @(negedge clk_core);
    end
    service(SERVICE_CLEAR_STATUS, 1);
    if (tracked_frame != frame_number || tracked_slots != SLOTS + 1) begin
      bench_problem("the second late slot came before STATUS was read back");
    end
    wait_frames(1);
    run_frames(2, 1'b1);
    service(SERVICE_CLEAR_STATUS, 1);

    // Back-to-back frame while the scatter before it still runs
    $display("overrun");
    plan_frame(SLOTS, SLOTS, 1, -1, 0);
    wait_frames(1);
    run_frames(4, 1'b1);
    if (expect_overrun_count != 1) begin
      bench_problem("no overrun was caused");
    end
    service(SERVICE_CLEAR_STATUS, 2);
    run_frames(2, 1'b1);

    // Assert the core reset in the cycle in which a second overrun flushes the scatter
    $display("core reset in the flush cycle of an overrun");
    plan_frame(SLOTS, SLOTS, 1, -1, 0);
    wait_frames(2);
    repeat (2) @(posedge clk_core);
    @(negedge clk_core);
    #(0.7);
    if (expect_overrun_count != 2) begin
      bench_problem("no second overrun was caused");
    end
    rst_core_n = 1'b0;
    #(CORE_RESET_NS);
    release_core_reset();
    if (octets_coded[OCTET_UNSENT] == 0 || octets_coded[OCTET_LONG] == 0) begin
      fail("no octet of an unsent frame or past slot 2,047 was checked against the idle code");
    end
    wait_frames(1);
    service(SERVICE_ENABLE, 1);
    run_frames(3, 1'b1);
    finish_run(1'b0);
  end

  // Ring table accesses outside a scatter, before the enable and between scatters
  initial begin : table_access_run
    wait (test_id == TEST_TABLE_ACCESS);
    start_run(POWER_UP_TOGETHER);
    $display("table accesses before the scatter enable");
    service(SERVICE_SENTINELS, 2);
    service(SERVICE_CHECK_SENTINELS, 2);
    run_frames(1, 1'b0);
    service(SERVICE_ENABLE, 1);
    for (int round = 0; round < 3; round++) begin
      access_tables_between_scatters(round);
    end
    run_frames(2, 1'b1);
    service(SERVICE_CHECK_SENTINELS, 2);
    finish_run(1'b0);
  end

  // ---------------------------------------------------------------------------
  // Main

  initial begin
    real watchdog_ms;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    ring_phase = 1.0 + real'((seed * 7919) % 37000) / 1000.0;
    watchdog_ms = 20.0;
    void'($value$plusargs("watchdog_ms=%f", watchdog_ms));
    case (test_name)
      "workload": case_name = "workload";
      "worst_map": case_name = "worst";
      "front_bursts": begin
        case_name = "worst";
        run_timing = 1;
      end
      "same_word": begin
        case_name = "sameword";
        run_timing = 2;
      end
      "core_reset": case_name = "fragment0";
      "ring_reset": case_name = "compact";
      "both_resets": case_name = "fragment0";
      "ring_traffic": case_name = "dense";
      "oversized_map": case_name = "worst";
      "scatter_enable": case_name = "partial";
      "frame_errors": case_name = "dense";
      "octet_latency": begin
        case_name = "compact";
        run_timing = 2;
      end
      "table_access": case_name = "compact";
      default: begin
        $display("ERROR: unknown test %s", test_name);
        errors++;
        finish_bench();
      end
    endcase
    $display("test %s, seed %0d, clk_core %0.4f ns, clk_ring %0.1f ns from %0.3f ns", test_name, seed, core_period,
             ring_period, ring_phase);
    load_case();
    run_clocks();
    fork
      begin
        #(watchdog_ms * 1.0e6);
        fail($sformatf("watchdog: no verdict after %0.1f ms", watchdog_ms));
        finish_bench();
      end
    join_none
    case (test_name)
      "workload": test_id = TEST_WORKLOAD;
      "worst_map", "front_bursts": test_id = TEST_WORST_MAP;
      "same_word": test_id = TEST_SAME_WORD;
      "core_reset": test_id = TEST_CORE_RESET;
      "ring_reset": test_id = TEST_RING_RESET;
      "both_resets": test_id = TEST_BOTH_RESETS;
      "ring_traffic": test_id = TEST_RING_TRAFFIC;
      "oversized_map": test_id = TEST_OVERSIZED_MAP;
      "scatter_enable": test_id = TEST_SCATTER_ENABLE;
      "frame_errors": test_id = TEST_FRAME_ERRORS;
      "table_access": test_id = TEST_TABLE_ACCESS;
      default: test_id = TEST_OCTET_LATENCY;
    endcase
  end

endmodule
