--- a/tb/tsi_tb.sv
+++ b/tb/tsi_tb.sv
@@ -24,6 +24,8 @@
   localparam logic [15:0] OVERRUN_COUNT = 16'h2003;
   localparam logic [15:0] LAST_FRAGMENTS = 16'h2004;
   localparam logic [15:0] LAST_SCATTER = 16'h2005;
+  localparam logic [15:0] IDLE_CODE = 16'h2006;
+  localparam logic [7:0] IDLE_RESET = 8'hFF;
 
   // Ring message codes
   localparam logic [5:0] NODE = 6'd1;
@@ -93,6 +95,7 @@
   localparam int FIRST_NONE = 0;
   localparam int FIRST_READ = 1;
   localparam int FIRST_ENABLE = 2;
+  localparam int FIRST_CODE = 3;
 
   // Ports
   logic clk_core = 1'b0;
@@ -161,6 +164,7 @@
   int limit_span_of_map[0:1];
   int limit_floor_of_map[0:1];
   int drop_slots_of_map[0:1];
+  logic [7:0] written_bits[0:2*SLOTS-1];
 
   // Table contents as written over the ring
   logic [15:0] shadow[0:8191];
@@ -208,6 +212,10 @@
   int version_now = 0;
   bit control_in_flight = 1'b0;
 
+  // Idle code as written, and the frame copy of each tracked frame
+  logic [7:0] code_now = IDLE_RESET;
+  logic [7:0] frame_code[0:FRAMES_KEPT-1];
+
   // Expected register contents
   bit expect_framing_error = 1'b0;
   bit expect_overrun = 1'b0;
@@ -228,9 +236,19 @@
   logic [7:0] record_data[0:RECORDS-1];
   int record_frame[0:RECORDS-1];
   int record_slot[0:RECORDS-1];
+  int record_kind[0:RECORDS-1];
+  logic [7:0] record_written[0:RECORDS-1];
+  logic [7:0] record_code[0:RECORDS-1];
   int octets_checked = 0;
   int octets_scattered = 0;
 
+  // Octets checked against an idle code other than 8'hFF, by kind
+  localparam int OCTET_BEFORE_SYNC = 0;
+  localparam int OCTET_SCATTERED = 1;
+  localparam int OCTET_UNSENT = 2;
+  localparam int OCTET_LONG = 3;
+  int octets_coded[0:3] = '{0, 0, 0, 0};
+
   // Octet latency
   bit measure_latency = 1'b0;
   int latency_first_frame = 0;
@@ -400,6 +418,10 @@
     if (run_timing == 2) begin
       $readmemh({folder, "timing.hex"}, timing_offsets);
     end
+    for (int index = 0; index < 2 * SLOTS; index++) begin
+      written_bits[index] = 8'h00;
+    end
+    $readmemh({"tests/cases/idle/", case_name, ".hex"}, written_bits);
     for (int version = 0; version < 2; version++) begin
       fragments_of_map[version] = int'(info_words[2+3*version]);
       limit_of_map[version] = info_words[3+3*version][0];
@@ -409,7 +431,8 @@
       limit_floor_of_map[version] = int'(info_words[44+version]);
       drop_slots_of_map[version] = int'(info_words[46+version]);
     end
-    if (info_words[0] != PATTERNS || map_words[0] == 32'h0 || info_words[40] == 32'h0 || info_words[46] == 32'h0) begin
+    if (info_words[0] != PATTERNS || map_words[0] == 32'h0 || info_words[40] == 32'h0 || info_words[46] == 32'h0 ||
+        fragments_of_map[0] > 0 && written_bits.sum() with (int'(item)) == 0) begin
       $display("ERROR: case %s did not load", case_name);
       errors++;
       finish_bench();
@@ -505,18 +528,30 @@
   // ---------------------------------------------------------------------------
   // Frame tracker
 
-  function automatic logic [7:0] expected_octet(input int frame, input int slot);
+  // A frame that is not sent, and every slot past 2,047, carries the frame's copy of the idle code.
+  // A sent frame's page was cleared with the copy of its source frame's own output frame, two
+  // frames earlier, and the bits that no fragment writes keep that code.
+  function automatic logic [7:0] expected_octet(input int frame, input int slot, output int kind, output logic [7:0] code,
+                                                output logic [7:0] written);
     int source;
     int index;
+    logic [7:0] octet;
     source = frame - 2;
     index = ((source % FRAMES_KEPT) + FRAMES_KEPT) % FRAMES_KEPT;
+    code = frame_code[frame%FRAMES_KEPT];
+    kind = slot >= SLOTS ? OCTET_LONG : OCTET_UNSENT;
+    written = 8'h00;
     if (slot >= SLOTS || source < 0) begin
-      return 8'hFF;
+      return code;
     end
     if (frame_id[index] != source || frame_epoch[index] != epoch || !frame_sent[index]) begin
-      return 8'hFF;
+      return code;
     end
-    return expect_octets[(frame_version[index]*PATTERNS+pattern_of(source))*SLOTS+slot];
+    kind = OCTET_SCATTERED;
+    code = frame_code[index];
+    octet = expect_octets[(frame_version[index]*PATTERNS+pattern_of(source))*SLOTS+slot];
+    written = written_bits[frame_version[index]*SLOTS+slot];
+    return octet & written | code & ~written;
   endfunction
 
   task automatic finish_scatter();
@@ -594,6 +629,7 @@
     frame_id[index] = frame;
     frame_epoch[index] = epoch;
     frame_sent[index] = 1'b0;
+    frame_code[index] = code_now;
     egress_frames.push_back(frame);
   endtask
 
@@ -619,6 +655,9 @@
     record_data[record] = 8'hFF;
     record_frame[record] = -1;
     record_slot[record] = -1;
+    record_kind[record] = OCTET_BEFORE_SYNC;
+    record_code[record] = code_now;
+    record_written[record] = 8'h00;
     if (state == 1 && ing_valid && ing_sync) begin
       bench_problem("a frame sync falls in the core reset release");
     end
@@ -633,7 +672,8 @@
         if (tracked_slots >= SLOTS) begin
           expect_framing_error = 1'b1;
         end
-        record_data[record] = expected_octet(tracked_frame, tracked_slots);
+        record_data[record] = expected_octet(tracked_frame, tracked_slots, record_kind[record], record_code[record],
+                                             record_written[record]);
         record_frame[record] = tracked_frame;
         record_slot[record] = tracked_slots;
         if (tracked_slots < SLOTS) begin
@@ -670,6 +710,7 @@
     last_scatter_state = 0;
     egress_frames.delete();
     egress_frame = -1;
+    code_now = IDLE_RESET;
     for (int record = 0; record < RECORDS; record++) begin
       record_care[record] = 1'b0;
     end
@@ -702,18 +743,24 @@
       end
       return;
     end
+    if (egr_valid && record_frame[record] < 0 && egr_data !== 8'hFF) begin
+      fail($sformatf("egr_data %02x before the first frame sync after reset, IDLE_CODE %02x", egr_data, record_code[record]));
+    end
     if (egr_valid !== record_valid[record] || egr_sync !== record_sync[record]) begin
       fail($sformatf("egress strobes valid %b sync %b, expected valid %b sync %b (L = %0d)", egr_valid, egr_sync,
                      record_valid[record], record_sync[record], LATENCY));
-    end else if (egr_valid && egr_data !== record_data[record]) begin
-      fail($sformatf("frame %0d slot %0d: egr_data %02x, expected %02x", record_frame[record], record_slot[record], egr_data,
-                     record_data[record]));
+    end else if (egr_valid && record_frame[record] >= 0 && egr_data !== record_data[record]) begin
+      fail($sformatf("frame %0d slot %0d: egr_data %02x, expected %02x (%s)", record_frame[record], record_slot[record], egr_data,
+                     record_data[record], octet_rule(record_kind[record], record_code[record])));
     end
     if (egr_valid) begin
       octets_checked++;
-      if (record_data[record] != 8'hFF) begin
+      if (record_kind[record] == OCTET_SCATTERED && record_data[record] != record_code[record]) begin
         octets_scattered++;
       end
+      if (record_code[record] != IDLE_RESET && record_written[record] != 8'hFF) begin
+        octets_coded[record_kind[record]]++;
+      end
     end
 
     // Measure each octet from its own arrival
@@ -733,6 +780,14 @@
     end
   endtask
 
+  function automatic string octet_rule(input int kind, input logic [7:0] code);
+    case (kind)
+      OCTET_SCATTERED: return $sformatf("sent frame, unwritten bits from the page's clear code %02x", code);
+      OCTET_UNSENT: return $sformatf("unsent frame, frame copy %02x", code);
+      default: return $sformatf("slot past 2,047, frame copy %02x", code);
+    endcase
+  endfunction
+
   always @(negedge clk_core) begin
     check_egress();
     if (ingress_on) begin
@@ -1393,6 +1448,7 @@
   task automatic core_reset_first_cycle(input int access);
     logic [7:0] status;
     int syncs;
+    int first_frame;
     syncs = first_cycle_syncs;
     do begin
       @(negedge clk_core);
@@ -1405,6 +1461,7 @@
       begin
         wait_core_release(2);
         frame_length = frame_cycle;
+        first_frame = frame_number + 1;
       end
       begin
         wait_ring_core_release(1);
@@ -1416,6 +1473,8 @@
           host_request(OP_READ, CONTROL, 16'h0000, 16'h0000, 1'b1, 1'b1, status);
         end else if (access == FIRST_ENABLE) begin
           host_request(OP_WRITE, CONTROL, 16'h0001, 16'h0000, 1'b0, 1'b1, status);
+        end else if (access == FIRST_CODE) begin
+          host_request(OP_WRITE, IDLE_CODE, 16'hE781, 16'h0000, 1'b0, 1'b1, status);
         end
       end
     join
@@ -1437,6 +1496,12 @@
       if (access == FIRST_ENABLE) begin
         enable_now = 1'b1;
       end
+      if (access == FIRST_CODE) begin
+        code_now = 8'h81;
+        if (frame_number != first_frame) begin
+          bench_problem("the IDLE_CODE write after the core reset ran into the next frame");
+        end
+      end
     end
     if (access == FIRST_NONE) begin
       $display("core reset of %0.0f ns, frame sync in the first core cycle after it", CORE_RESET_NS);
@@ -1526,6 +1591,9 @@
     end
     $display("%0d octets checked in %0d frames, %0d of them from scattered frames", octets_checked, frame_number,
              octets_scattered);
+    $display("octets checked against an idle code other than 8'hFF: %0d before the first sync after a reset, ",
+             octets_coded[OCTET_BEFORE_SYNC], "%0d of sent frames with unwritten bits, %0d of unsent frames, %0d past slot 2,047",
+             octets_coded[OCTET_SCATTERED], octets_coded[OCTET_UNSENT], octets_coded[OCTET_LONG]);
     finish_bench();
   endtask
 
@@ -1540,6 +1608,7 @@
   localparam int SERVICE_CLEAR_STATUS = 5;
   localparam int SERVICE_SENTINELS = 6;
   localparam int SERVICE_CHECK_SENTINELS = 7;
+  localparam int SERVICE_FIRST_CYCLE = 8;
 
   // Power-up with both resets, or with each alone at its minimum length from a state that no
   // reset has set, while stray ring bytes and line traffic run
@@ -1632,6 +1701,23 @@
     end
   endtask
 
+  // Write IDLE_CODE in the quiet part of a frame, so that the next frame takes the first copy of it,
+  // and read it back
+  task automatic write_idle_code(input logic [15:0] value);
+    logic [15:0] data;
+    wait_quiet();
+    control_in_flight = 1'b1;
+    host_write(IDLE_CODE, value);
+    host_settle();
+    control_in_flight = 1'b0;
+    code_now = value[7:0];
+    host_read(IDLE_CODE, 16'h0000, 1'b0, data);
+    if (data !== {8'h00, code_now}) begin
+      fail($sformatf("IDLE_CODE reads %04x after a write of %04x", data, value));
+    end
+    $display("IDLE_CODE %02x written in frame %0d", code_now, frame_number);
+  endtask
+
   task automatic enable_scatter(input bit enable);
     wait_quiet();
     control_in_flight = 1'b1;
@@ -1649,6 +1735,7 @@
       2: return OVERRUN_COUNT;
       3: return LAST_FRAGMENTS;
       4: return LAST_SCATTER;
+      6: return IDLE_CODE;
       default: return CONTROL;
     endcase
   endfunction
@@ -1657,7 +1744,7 @@
   task automatic check_registers(input bit print_scatter);
     logic [15:0] data;
     wait_quiet();
-    for (int index = 0; index < 6; index++) begin
+    for (int index = 0; index < 7; index++) begin
       host_read(register_address(index), 16'h0000, 1'b0, data);
       case (index)
         0: begin
@@ -1697,6 +1784,11 @@
             worst_scatter = int'(data);
           end
         end
+        6: begin
+          if (data !== {8'h00, code_now}) begin
+            fail($sformatf("IDLE_CODE %04x, expected %04x", data, {8'h00, code_now}));
+          end
+        end
         default: begin
           if (data[1:0] !== {1'b0, enable_now}) begin
             fail($sformatf("CONTROL %02b, expected %02b", data[1:0], {1'b0, enable_now}));
@@ -2092,6 +2184,7 @@
         end
         SERVICE_CLEAR_STATUS: clear_status(3'(service_argument));
         SERVICE_SENTINELS: write_sentinels(service_argument);
+        SERVICE_FIRST_CYCLE: core_reset_first_cycle(service_argument);
         default: check_sentinels(service_argument);
       endcase
       service_pending = 1'b0;
@@ -2152,6 +2245,7 @@
     logic [15:0] data;
     logic [7:0] status;
     int scattered;
+    int coded;
     wait (test_id == TEST_CORE_RESET);
     start_run(POWER_UP_RING_FIRST);
     service(SERVICE_ENABLE, 1);
@@ -2161,6 +2255,7 @@
     run_frames(1, 1'b1);
 
     // Reset in the middle of a scatter, then a write in the first ring cycle after it
+    write_idle_code(16'h0096);
     wait_frames(1);
     wait_core(400);
     $display("core reset during a scatter");
@@ -2171,8 +2266,24 @@
     host_settle();
     host_check(16'(spare_fragment(5, 0)));
 
+    // The reset sets the code back, and a code written before the first frame sync leaves the
+    // octets up to that sync at 8'hFF
+    host_read(IDLE_CODE, {8'h00, IDLE_RESET}, 1'b1, data);
+    control_in_flight = 1'b1;
+    host_write(IDLE_CODE, 16'h00D5);
+    host_settle();
+    control_in_flight = 1'b0;
+    code_now = 8'hD5;
+    if (tracking) begin
+      bench_problem("the IDLE_CODE write after the core reset met the first frame sync");
+    end
+    coded = octets_coded[OCTET_BEFORE_SYNC];
+
     // Idle output until the enable, so a stale bank write would show
     run_frames(2, 1'b0);
+    if (octets_coded[OCTET_BEFORE_SYNC] == coded) begin
+      fail("no octet before the first frame sync was checked with IDLE_CODE written");
+    end
 
     // A table write or read with a core reset at every clk_core cycle of its transfer, each in a scatter
     $display("core reset in each cycle of a ring transfer during a scatter");
@@ -2348,13 +2459,18 @@
         default: address = SLOT_MASK + spare_slot($urandom_range(0, 15), $urandom_range(0, 3));
       endcase
 
-      // Writes to spare entries, live entries with their own value, and outside the map
+      // Writes to spare entries, live entries with their own value, and outside the map. A write of
+      // all ones to IDLE_CODE leaves its reset value.
+      if (kind == 4 && address == IDLE_CODE && code_now != IDLE_RESET) begin
+        bench_problem("IDLE_CODE is written during ring traffic while it holds another code");
+      end
       if (kind inside {0, 2, 4, 7}) begin
         host_write(16'(address), kind == 2 ? shadow[address] : kind == 4 ? 16'hFFFF : 16'($urandom));
         host_settle();
       end
       if (kind inside {1, 3, 4, 7}) begin
-        host_read(16'(address), kind == 4 ? 16'h0000 : shadow[address], 1'b1, data);
+        host_read(16'(address), kind == 4 ? (address == IDLE_CODE ? {8'h00, IDLE_RESET} : 16'h0000) : shadow[address], 1'b1,
+                  data);
       end
 
       // Reserved op, and messages that the node must pass on unchanged
@@ -2395,6 +2511,14 @@
     for (int lane = 0; lane < 4; lane++) begin
       host_check(16'(spare_fragment(6, lane)));
     end
+
+    // Write IDLE_CODE in the first ring cycle after a core reset. The first frame has taken its
+    // copy by then, so it stays 8'hFF and the next one carries the code. The reset runs in the
+    // service process, because in a run's own process Verilator's line coverage build splits the
+    // fork's declaration from its join and does not compile.
+    wait_frames(1);
+    service(SERVICE_FIRST_CYCLE, FIRST_CODE);
+    run_frames(2, 1'b0);
     wait_frames(1);
     service(SERVICE_ENABLE, 1);
     run_frames(3, 1'b1);
@@ -2422,13 +2546,29 @@
 
   // Idle output before the enable, the loaded connections after it, idle again once it is cleared
   initial begin : scatter_enable_run
+    int coded;
     wait (test_id == TEST_SCATTER_ENABLE);
     start_run(POWER_UP_TOGETHER);
     $display("idle output before the enable");
     run_frames(3, 1'b0);
+
+    // A code written in mid-frame leaves the rest of that frame as it is and fills the next one
+    // from slot 0, with bits 15:8 ignored
+    $display("idle code written in mid-frame with the scatter off");
+    write_idle_code(16'hA55A);
+    run_frames(2, 1'b0);
     start_latency();
     service(SERVICE_ENABLE, 1);
+    run_frames(3, 1'b1);
+
+    // A new code reaches the unwritten bits of sent frames two frames after the write
+    $display("idle code written in mid-frame with the scatter on");
+    coded = octets_coded[OCTET_SCATTERED];
+    write_idle_code(16'h00C3);
     run_frames(4, 1'b1);
+    if (octets_coded[OCTET_SCATTERED] == coded) begin
+      fail("no unwritten bit of a sent frame was checked against the idle code");
+    end
     service(SERVICE_ENABLE, 0);
     run_frames(3, 1'b1);
 
@@ -2448,6 +2588,9 @@
     service(SERVICE_ENABLE, 1);
     run_frames(3, 1'b1);
 
+    // Take every frame error with a code of mixed bits, which the core reset at the end sets back
+    write_idle_code(16'h0069);
+
     // Send an early sync after 1,500 slots, in a frame that still outlasts the scatter bound
     $display("early frame sync");
     plan_frame(1500, slot_offset(0, 1500), 0, -1, 0);
@@ -2502,6 +2645,9 @@
     rst_core_n = 1'b0;
     #(CORE_RESET_NS);
     release_core_reset();
+    if (octets_coded[OCTET_UNSENT] == 0 || octets_coded[OCTET_LONG] == 0) begin
+      fail("no octet of an unsent frame or past slot 2,047 was checked against the idle code");
+    end
     wait_frames(1);
     service(SERVICE_ENABLE, 1);
     run_frames(3, 1'b1);
