diff -ru a/tb/tsi_tb.sv b/tb/tsi_tb.sv
--- a/tb/tsi_tb.sv
+++ b/tb/tsi_tb.sv
@@ -215,6 +215,41 @@
   // Idle code as written, and the frame copy of each tracked frame
   logic [7:0] code_now = IDLE_RESET;
   logic [7:0] frame_code[0:FRAMES_KEPT-1];
+  bit code_written = 1'b0;
+
+  // gap_fill as written, and the window of a write that changes it
+  bit gap_fill_now = 1'b0;
+  bit gap_fill_before = 1'b0;
+  bit gap_changing = 1'b0;
+  bit gap_switched = 1'b0;
+  int gap_switch_edge = -1;
+
+  // Frame copy that each egress cycle carries in a gap, taken at every sync
+  logic [7:0] copy_now = IDLE_RESET;
+  bit copy_taken = 1'b0;
+  logic [7:0] record_copy[0:RECORDS-1];
+  bit record_copy_open[0:RECORDS-1];
+  bit record_copy_taken[0:RECORDS-1];
+
+  // A code write that may land on either side of the copy, settled by the sync slot
+  bit code_open = 1'b0;
+  logic [7:0] code_open_old = IDLE_RESET;
+  logic [7:0] code_open_new = IDLE_RESET;
+  bit copy_pending = 1'b0;
+  int copy_open_syncs = 0;
+  logic [7:0] copy_resolved = IDLE_RESET;
+  bit copy_took_new = 1'b0;
+  int copy_sync_edge = -1;
+
+  // Gaps checked, by gap_fill and frame copy
+  int gaps_filled = 0;
+  int gaps_reset_copy = 0;
+  int gaps_clear_coded = 0;
+  int gap_copy_changes = 0;
+  logic [7:0] last_gap_copy = IDLE_RESET;
+
+  // Core edge at which each message's first byte goes out
+  int message_start_core[0:MESSAGES_KEPT-1];
 
   // Expected register contents
   bit expect_framing_error = 1'b0;
@@ -658,6 +693,20 @@
     record_kind[record] = OCTET_BEFORE_SYNC;
     record_code[record] = code_now;
     record_written[record] = 8'h00;
+
+    // Every sync that the egress repeats takes a copy, one without valid too
+    if (state == 2 && ing_sync) begin
+      copy_taken = 1'b1;
+      if (code_open) begin
+        copy_pending = 1'b1;
+        copy_open_syncs++;
+      end else begin
+        copy_now = code_now;
+      end
+    end
+    record_copy[record] = copy_now;
+    record_copy_open[record] = copy_pending;
+    record_copy_taken[record] = copy_taken;
     if (state == 1 && ing_valid && ing_sync) begin
       bench_problem("a frame sync falls in the core reset release");
     end
@@ -711,6 +760,15 @@
     egress_frames.delete();
     egress_frame = -1;
     code_now = IDLE_RESET;
+    code_written = 1'b0;
+    gap_fill_now = 1'b0;
+    gap_fill_before = 1'b0;
+    gap_changing = 1'b0;
+    copy_now = IDLE_RESET;
+    copy_taken = 1'b0;
+    code_open = 1'b0;
+    copy_pending = 1'b0;
+    last_gap_copy = IDLE_RESET;
     for (int record = 0; record < RECORDS; record++) begin
       record_care[record] = 1'b0;
     end
@@ -724,6 +782,7 @@
   task automatic check_egress();
     int record;
     int extra;
+    int frames_between;
     if (!core_reset_acted) begin
       return;
     end
@@ -734,9 +793,6 @@
       return;
     end
     record = (core_edge - (LATENCY - 1) + RECORDS) % RECORDS;
-    if (!egr_valid && egr_data !== 8'hFF) begin
-      fail($sformatf("egr_data %02x while egr_valid is low", egr_data));
-    end
     if (!record_care[record]) begin
       if (egr_data !== 8'hFF) begin
         fail($sformatf("egr_data %02x before the first frame after reset", egr_data));
@@ -746,9 +802,37 @@
     if (egr_valid && record_frame[record] < 0 && egr_data !== 8'hFF) begin
       fail($sformatf("egr_data %02x before the first frame sync after reset, IDLE_CODE %02x", egr_data, record_code[record]));
     end
+
+    // Settle an open frame copy from its sync slot, which carries it
+    if (record_copy_open[record] && copy_pending && record_sync[record]) begin
+      copy_pending = 1'b0;
+      copy_sync_edge = core_edge;
+      copy_took_new = egr_data === code_open_new;
+      copy_resolved = copy_took_new ? code_open_new : code_open_old;
+      if (!egr_valid || record_kind[record] != OCTET_UNSENT) begin
+        bench_problem("a code write near a frame start needs a sync slot of an unsent frame");
+      end else if (egr_data !== code_open_new && egr_data !== code_open_old) begin
+        fail($sformatf("sync slot egr_data %02x after a code write near the frame start, expected %02x or %02x", egr_data,
+                       code_open_old, code_open_new));
+      end
+      copy_now = copy_resolved;
+      frame_code[record_frame[record]%FRAMES_KEPT] = copy_resolved;
+    end
+    if (record_copy_open[record] && record_kind[record] != OCTET_SCATTERED) begin
+      record_data[record] = copy_resolved;
+      record_code[record] = copy_resolved;
+    end
+
     if (egr_valid !== record_valid[record] || egr_sync !== record_sync[record]) begin
       fail($sformatf("egress strobes valid %b sync %b, expected valid %b sync %b (L = %0d)", egr_valid, egr_sync,
                      record_valid[record], record_sync[record], LATENCY));
+    end else if (!egr_valid) begin
+
+      // Leave the common gap, 8'hFF with gap_fill clear and a frame copy of 8'hFF, to the fast path
+      if (gap_changing || gap_fill_now || record_copy_open[record] || record_copy[record] != IDLE_RESET ||
+          egr_data !== 8'hFF) begin
+        check_gap(record);
+      end
     end else if (egr_valid && record_frame[record] >= 0 && egr_data !== record_data[record]) begin
       fail($sformatf("frame %0d slot %0d: egr_data %02x, expected %02x (%s)", record_frame[record], record_slot[record], egr_data,
                      record_data[record], octet_rule(record_kind[record], record_code[record])));
@@ -772,7 +856,10 @@
         egress_slot++;
       end
       if (measure_latency && egress_frame - 2 >= latency_first_frame && egress_frame >= 0 && egress_slot < SLOTS) begin
-        extra = core_edge - ingress_cycle[(egress_frame-2)%4][egress_slot] - 2 * FRAME_CYCLES;
+        // Take the two frames in between from sync slot to sync slot, not as 2 * FRAME_CYCLES, because
+        // the gap_fill sweep plans frames two cycles longer than nominal
+        frames_between = ingress_cycle[egress_frame%4][0] - ingress_cycle[(egress_frame-2)%4][0];
+        extra = core_edge - ingress_cycle[(egress_frame-2)%4][egress_slot] - frames_between;
         if (extra > most_extra_cycles) begin
           most_extra_cycles = extra;
         end
@@ -780,6 +867,59 @@
     end
   endtask
 
+  // A gap carries the frame copy while gap_fill is set, else 8'hFF. A write that changes gap_fill
+  // lands at a cycle that the ring timing leaves open, so while it is in flight either value may
+  // show, and once the new one has shown the old one must not come back.
+  task automatic check_gap(input int record);
+    logic [7:0] copy;
+    logic [7:0] expected;
+    logic [7:0] previous;
+    copy = record_copy_open[record] ? copy_resolved : record_copy[record];
+    expected = gap_fill_now ? copy : 8'hFF;
+    previous = gap_fill_before ? copy : 8'hFF;
+    if (gap_changing && !gap_switched && expected != previous) begin
+      if (egr_data === expected) begin
+        gap_switched = 1'b1;
+        gap_switch_edge = core_edge;
+      end else if (egr_data !== previous) begin
+        fail($sformatf("egr_data %02x in a gap while gap_fill changes to %0d, expected %02x or %02x", egr_data, gap_fill_now,
+                       previous, expected));
+      end
+      return;
+    end
+    if (egr_data !== expected) begin
+      if (gap_changing && expected != previous) begin
+        fail($sformatf("egr_data %02x in a gap after gap_fill changed to %0d, expected %02x", egr_data, gap_fill_now,
+                       expected));
+      end else if (!gap_fill_now) begin
+        fail($sformatf("egr_data %02x in a gap with gap_fill clear, expected ff", egr_data));
+      end else if (!record_copy_taken[record]) begin
+        fail($sformatf("egr_data %02x in a gap with gap_fill set before the first egr_sync after a core reset, %s",
+                       egr_data, "expected the frame copy's reset value ff"));
+      end else begin
+        fail($sformatf("egr_data %02x in a gap with gap_fill set, expected the frame copy %02x", egr_data, copy));
+      end
+    end
+
+    // Count the gaps that tell the rules apart
+    if (gap_changing) begin
+      return;
+    end
+    if (gap_fill_now && copy != IDLE_RESET) begin
+      gaps_filled++;
+      if (last_gap_copy != IDLE_RESET && last_gap_copy != copy) begin
+        gap_copy_changes++;
+      end
+    end
+    if (gap_fill_now && !record_copy_taken[record]) begin
+      gaps_reset_copy++;
+    end
+    if (!gap_fill_now && copy != IDLE_RESET) begin
+      gaps_clear_coded++;
+    end
+    last_gap_copy = gap_fill_now ? copy : IDLE_RESET;
+  endtask
+
   function automatic string octet_rule(input int kind, input logic [7:0] code);
     case (kind)
       OCTET_SCATTERED: return $sformatf("sent frame, unwritten bits from the page's clear code %02x", code);
@@ -883,6 +1023,12 @@
     drive_ring();
   end
 
+  always @(byte_sent) begin
+    if (sent_message >= 0 && sent_index == 0) begin
+      message_start_core[sent_message%MESSAGES_KEPT] = core_edge;
+    end
+  end
+
   always @(negedge rst_ring_n) begin
     ring_reset_acted = 1'b1;
     ring_reset_ring_edge = ring_edge;
@@ -1474,6 +1620,7 @@
         end else if (access == FIRST_ENABLE) begin
           host_request(OP_WRITE, CONTROL, 16'h0001, 16'h0000, 1'b0, 1'b1, status);
         end else if (access == FIRST_CODE) begin
+          idle_code_sent(16'hE781);
           host_request(OP_WRITE, IDLE_CODE, 16'hE781, 16'h0000, 1'b0, 1'b1, status);
         end
       end
@@ -1497,7 +1644,7 @@
         enable_now = 1'b1;
       end
       if (access == FIRST_CODE) begin
-        code_now = 8'h81;
+        idle_code_done(16'hE781);
         if (frame_number != first_frame) begin
           bench_problem("the IDLE_CODE write after the core reset ran into the next frame");
         end
@@ -1594,6 +1741,9 @@
     $display("octets checked against an idle code other than 8'hFF: %0d before the first sync after a reset, ",
              octets_coded[OCTET_BEFORE_SYNC], "%0d of sent frames with unwritten bits, %0d of unsent frames, %0d past slot 2,047",
              octets_coded[OCTET_SCATTERED], octets_coded[OCTET_UNSENT], octets_coded[OCTET_LONG]);
+    $display("gaps checked against a frame copy other than 8'hFF: %0d with gap_fill set, %0d with it clear; %0d with ",
+             gaps_filled, gaps_clear_coded, gaps_reset_copy, "gap_fill set before the first egr_sync after a reset; ",
+             "%0d changes of the frame copy between filled gaps", gap_copy_changes);
     finish_bench();
   endtask
 
@@ -1701,21 +1851,56 @@
     end
   endtask
 
+  // IDLE_CODE as it reads: gap_fill in bit 8 and the code in bits 7:0
+  function automatic logic [15:0] idle_code_value();
+    return {7'h00, gap_fill_now, code_now};
+  endfunction
+
+  // Open the window of an IDLE_CODE write before its message goes out
+  task automatic idle_code_sent(input logic [15:0] value);
+    gap_fill_before = gap_fill_now;
+    gap_fill_now = value[8];
+    gap_changing = gap_fill_before != gap_fill_now;
+    gap_switched = 1'b0;
+    gap_switch_edge = -1;
+  endtask
+
+  // Close it once a fetch has seen the write done
+  task automatic idle_code_done(input logic [15:0] value);
+    gap_changing = 1'b0;
+    code_now = value[7:0];
+    code_written = 1'b1;
+  endtask
+
   // Write IDLE_CODE in the quiet part of a frame, so that the next frame takes the first copy of it,
   // and read it back
   task automatic write_idle_code(input logic [15:0] value);
     logic [15:0] data;
+    int message;
     wait_quiet();
     control_in_flight = 1'b1;
+    idle_code_sent(value);
+    message = next_message;
     host_write(IDLE_CODE, value);
     host_settle();
+    idle_code_done(value);
     control_in_flight = 1'b0;
-    code_now = value[7:0];
     host_read(IDLE_CODE, 16'h0000, 1'b0, data);
-    if (data !== {8'h00, code_now}) begin
-      fail($sformatf("IDLE_CODE reads %04x after a write of %04x", data, value));
+    if (data !== idle_code_value()) begin
+      fail($sformatf("IDLE_CODE reads %04x after a write of %04x, expected %04x", data, value, idle_code_value()));
+    end
+    $display("IDLE_CODE %02x with gap_fill %0d written in frame %0d%s", code_now, gap_fill_now, frame_number,
+             gap_switched ? $sformatf(", gaps changed %0d core cycles after its first ring byte", gap_switch_edge -
+                                      message_start_core[message%MESSAGES_KEPT]) : "");
+  endtask
+
+  // Read IDLE_CODE back after an event that must leave it, or set it back
+  task automatic check_idle_code(input string event_name);
+    logic [15:0] data;
+    host_read(IDLE_CODE, 16'h0000, 1'b0, data);
+    if (data !== idle_code_value()) begin
+      fail($sformatf("IDLE_CODE reads %04x after %s, expected %04x", data, event_name, idle_code_value()));
     end
-    $display("IDLE_CODE %02x written in frame %0d", code_now, frame_number);
   endtask
 
   task automatic enable_scatter(input bit enable);
@@ -1785,8 +1970,10 @@
           end
         end
         6: begin
-          if (data !== {8'h00, code_now}) begin
-            fail($sformatf("IDLE_CODE %04x, expected %04x", data, {8'h00, code_now}));
+          if (data !== idle_code_value() && !code_written) begin
+            fail($sformatf("IDLE_CODE reads %04x after a core reset, expected %04x", data, idle_code_value()));
+          end else if (data !== idle_code_value()) begin
+            fail($sformatf("IDLE_CODE %04x, expected %04x", data, idle_code_value()));
           end
         end
         default: begin
@@ -2166,6 +2353,100 @@
              started - scatter_start, scatter_frame, address, data);
   endtask
 
+  // Write gap_fill with a new code near frame starts, and pin the cycle at which it reaches the gaps.
+  // The write lands at a core edge that the ring timing decides, and the first gap that it fills
+  // follows that edge. The egress copies the new code at the edge before egr_sync exactly when the
+  // write landed two or more edges earlier, so the sync slot must carry the new code exactly when
+  // the first filled gap comes at or before the cycle ahead of egr_sync. The sweep goes on until the
+  // first filled gap has come 3, 2 and 1 cycles ahead of egr_sync and once after it, so that the
+  // write has landed at each of the edges around the copy. Each frame of the sweep is two cycles
+  // longer than a frame, which moves its end by about half a ring cycle against the ring clock, and
+  // the scatter is off, so that the sync slot carries the frame copy.
+  task automatic gap_fill_at_frame_starts();
+    logic [7:0] status;
+    logic [7:0] old_code;
+    logic [7:0] new_code;
+    int message;
+    int delay;
+    int launch;
+    int offset;
+    int attempts;
+    bit [4:0] seen;
+    int syncs;
+    if (enable_now) begin
+      bench_problem("the gap_fill sweep needs the scatter off");
+    end
+
+    // Measure the delay from a write's first ring byte to the first gap that it fills, in mid-frame
+    write_idle_code(16'h0030);
+    wait_frames(1);
+    message = next_message;
+    write_idle_code(16'h0130);
+    if (!gap_switched) begin
+      bench_problem("gap_fill set in mid-frame filled no gap");
+    end
+    delay = gap_switch_edge - message_start_core[message%MESSAGES_KEPT];
+
+    // Offset 0 is the sync slot itself, whose gap never shows
+    seen = 5'b01000;
+    for (attempts = 0; attempts < 24 && seen != 5'b11111; attempts++) begin
+      // Clear gap_fill in the quiet part, and send the next write so that its first filled gap comes
+      // from 4 cycles ahead of egr_sync to 2 after it, as the wait for the next ring edge and the
+      // step of one cycle between attempts decide
+      old_code = 8'h40 + 8'(attempts);
+      new_code = 8'hC0 + 8'(attempts);
+      plan_frame(SLOTS, FRAME_CYCLES + 2, 0, -1, 0);
+      write_idle_code({8'h00, old_code});
+      @(negedge clk_core);
+      launch = core_edge + cycles_to_sync() + LATENCY - delay - 3 - attempts % 2;
+      while (core_edge < launch) begin
+        @(negedge clk_core);
+      end
+
+      // Send the write with the next frame copy left open between the two codes
+      code_open = 1'b1;
+      code_open_old = old_code;
+      code_open_new = new_code;
+      idle_code_sent({8'h01, new_code});
+      ring_gap = 0;
+      message = next_message;
+      syncs = copy_open_syncs;
+      host_request(OP_WRITE, IDLE_CODE, {8'h01, new_code}, 16'h0000, 1'b0, 1'b0, status);
+      if (first_status != DONE) begin
+        bench_problem("the IDLE_CODE write near a frame start was not taken at once");
+      end
+      host_settle();
+      while (copy_open_syncs == syncs) begin
+        @(negedge clk_core);
+      end
+      code_open = 1'b0;
+      idle_code_done({8'h01, new_code});
+      while (copy_pending) begin
+        @(negedge clk_core);
+      end
+
+      // The sync slot's code and the first filled gap must agree on the write's edge
+      offset = gap_switch_edge - copy_sync_edge;
+      $display("gap_fill near a frame start: first filled gap %0d cycles from egr_sync, sync slot with the %s code %02x",
+               offset, copy_took_new ? "new" : "old", copy_resolved);
+      if (!gap_switched || copy_sync_edge < message_start_core[message%MESSAGES_KEPT]) begin
+        bench_problem("the IDLE_CODE write near a frame start was not judged");
+      end else if (copy_took_new != (offset <= -1)) begin
+        fail($sformatf("gap_fill filled the gaps from %0d cycles off egr_sync, but the sync slot carries the %s code %02x",
+                       offset, copy_took_new ? "new" : "old", copy_resolved));
+      end
+      if (offset >= -3 && offset <= 1 && offset != 0) begin
+        seen[offset+3] = 1'b1;
+      end
+    end
+    if (seen != 5'b11111) begin
+      bench_problem($sformatf("gap_fill near frame starts: %0d attempts left first filled gaps at %b of -3 to 1 cycles",
+                              attempts, seen));
+    end
+    $display("gap_fill near frame starts: %0d attempts, first filled gaps at 3, 2 and 1 cycles ahead of egr_sync and after it",
+             attempts);
+  endtask
+
   initial begin : services
     forever begin
       while (!service_pending) begin
@@ -2214,6 +2495,11 @@
     wait (test_id == TEST_WORKLOAD || test_id == TEST_WORST_MAP || test_id == TEST_SAME_WORD ||
           test_id == TEST_OCTET_LATENCY);
     start_run(POWER_UP_TOGETHER);
+
+    // Fill the gaps between the irregular slot bursts with a code
+    if (test_id == TEST_OCTET_LATENCY) begin
+      write_idle_code(16'h01E1);
+    end
     start_latency();
     service(SERVICE_ENABLE, 1);
 
@@ -2246,6 +2532,8 @@
     logic [7:0] status;
     int scattered;
     int coded;
+    int gaps;
+    int filled;
     wait (test_id == TEST_CORE_RESET);
     start_run(POWER_UP_RING_FIRST);
     service(SERVICE_ENABLE, 1);
@@ -2254,11 +2542,11 @@
     access_tables_in_windows(3);
     run_frames(1, 1'b1);
 
-    // Reset in the middle of a scatter, then a write in the first ring cycle after it
-    write_idle_code(16'h0096);
+    // Reset in the middle of a scatter with gap_fill set, then a write in the first ring cycle after it
+    write_idle_code(16'h0196);
     wait_frames(1);
     wait_core(400);
-    $display("core reset during a scatter");
+    $display("core reset during a scatter, with gap_fill set");
     core_reset(320.0);
     ring_gap = 0;
     shadow[spare_fragment(5, 0)] = 16'h7E57;
@@ -2266,24 +2554,30 @@
     host_settle();
     host_check(16'(spare_fragment(5, 0)));
 
-    // The reset sets the code back, and a code written before the first frame sync leaves the
-    // octets up to that sync at 8'hFF
-    host_read(IDLE_CODE, {8'h00, IDLE_RESET}, 1'b1, data);
+    // The reset sets the code back and clears gap_fill. A code written with gap_fill before the
+    // first frame sync leaves the octets and gaps up to that sync at 8'hFF, the frame copy's reset value.
+    check_idle_code("a core reset");
     control_in_flight = 1'b1;
-    host_write(IDLE_CODE, 16'h00D5);
+    idle_code_sent(16'h01D5);
+    host_write(IDLE_CODE, 16'h01D5);
     host_settle();
+    idle_code_done(16'h01D5);
     control_in_flight = 1'b0;
-    code_now = 8'hD5;
     if (tracking) begin
       bench_problem("the IDLE_CODE write after the core reset met the first frame sync");
     end
     coded = octets_coded[OCTET_BEFORE_SYNC];
+    gaps = gaps_reset_copy;
+    filled = gaps_filled;
 
     // Idle output until the enable, so a stale bank write would show
     run_frames(2, 1'b0);
     if (octets_coded[OCTET_BEFORE_SYNC] == coded) begin
       fail("no octet before the first frame sync was checked with IDLE_CODE written");
     end
+    if (gaps_reset_copy == gaps || gaps_filled == filled) begin
+      fail("gap_fill set after a core reset was not checked both before and after the first egr_sync");
+    end
 
     // A table write or read with a core reset at every clk_core cycle of its transfer, each in a scatter
     $display("core reset in each cycle of a ring transfer during a scatter");
@@ -2319,8 +2613,15 @@
     end
     service(SERVICE_CLEAR, 0);
     service(SERVICE_LOAD, 0);
+
+    // A code written with gap_fill clear after the reset leaves the gaps at 8'hFF
+    write_idle_code(16'h003C);
+    gaps = gaps_clear_coded;
     service(SERVICE_ENABLE, 1);
     run_frames(3, 1'b1);
+    if (gaps_clear_coded == gaps) begin
+      fail("no gap was checked against 8'hFF with gap_fill clear and a code written after a core reset");
+    end
     finish_run(1'b0);
   end
 
@@ -2337,12 +2638,15 @@
     bit cut;
     int cut_count;
     int carried;
+    int filled;
     wait (test_id == TEST_RING_RESET);
     start_run(POWER_UP_CORE_FIRST);
     service(SERVICE_ENABLE, 1);
     run_frames(1, 1'b1);
+    write_idle_code(16'h01B4);
     service(SERVICE_SENTINELS, 2);
-    $display("ring reset in each cycle of a ring transfer");
+    filled = gaps_filled;
+    $display("ring reset in each cycle of a ring transfer, with gap_fill set");
     cut_count = 0;
     carried = 0;
     for (int step = 0; step < 200; step++) begin
@@ -2390,6 +2694,12 @@
     service(SERVICE_CHECK_SENTINELS, 2);
     $display("ring reset sweep: %0d requests cut before their last byte, %0d of 100 writes carried out", cut_count,
              carried);
+
+    // The ring resets leave gap_fill and the code
+    check_idle_code("ring resets");
+    if (gaps_filled == filled) begin
+      fail("no gap was checked against the frame copy during the ring resets");
+    end
     run_frames(2, 1'b1);
     finish_run(1'b0);
   end
@@ -2441,6 +2751,7 @@
   initial begin : ring_traffic_run
     logic [7:0] status;
     logic [15:0] data;
+    int filled;
     int last_frame;
     int kind;
     int address;
@@ -2460,16 +2771,23 @@
       endcase
 
       // Writes to spare entries, live entries with their own value, and outside the map. A write of
-      // all ones to IDLE_CODE leaves its reset value.
+      // all ones to IDLE_CODE keeps the code at its reset value and sets gap_fill, which fills the
+      // gaps with a frame copy of 8'hFF.
       if (kind == 4 && address == IDLE_CODE && code_now != IDLE_RESET) begin
         bench_problem("IDLE_CODE is written during ring traffic while it holds another code");
       end
+      if (kind == 4 && address == IDLE_CODE) begin
+        idle_code_sent(16'hFFFF);
+      end
       if (kind inside {0, 2, 4, 7}) begin
         host_write(16'(address), kind == 2 ? shadow[address] : kind == 4 ? 16'hFFFF : 16'($urandom));
         host_settle();
       end
+      if (kind == 4 && address == IDLE_CODE) begin
+        idle_code_done(16'hFFFF);
+      end
       if (kind inside {1, 3, 4, 7}) begin
-        host_read(16'(address), kind == 4 ? (address == IDLE_CODE ? {8'h00, IDLE_RESET} : 16'h0000) : shadow[address], 1'b1,
+        host_read(16'(address), kind == 4 ? (address == IDLE_CODE ? idle_code_value() : 16'h0000) : shadow[address], 1'b1,
                   data);
       end
 
@@ -2512,13 +2830,18 @@
       host_check(16'(spare_fragment(6, lane)));
     end
 
-    // Write IDLE_CODE in the first ring cycle after a core reset. The first frame has taken its
-    // copy by then, so it stays 8'hFF and the next one carries the code. The reset runs in the
-    // service process, because in a run's own process Verilator's line coverage build splits the
-    // fork's declaration from its join and does not compile.
+    // Write IDLE_CODE in the first ring cycle after a core reset, with ones in bits 15:8, which set
+    // gap_fill. The first frame has taken its copy by then, so its octets and gaps stay 8'hFF and
+    // the next one carries the code in both. The reset runs in the service process, because in a
+    // run's own process Verilator's line coverage build splits the fork's declaration from its
+    // join and does not compile.
     wait_frames(1);
     service(SERVICE_FIRST_CYCLE, FIRST_CODE);
+    filled = gaps_filled;
     run_frames(2, 1'b0);
+    if (gaps_filled == filled) begin
+      fail("no gap was checked against the code written in the first ring cycle after a core reset");
+    end
     wait_frames(1);
     service(SERVICE_ENABLE, 1);
     run_frames(3, 1'b1);
@@ -2547,37 +2870,59 @@
   // Idle output before the enable, the loaded connections after it, idle again once it is cleared
   initial begin : scatter_enable_run
     int coded;
+    int filled;
+    int changes;
     wait (test_id == TEST_SCATTER_ENABLE);
     start_run(POWER_UP_TOGETHER);
     $display("idle output before the enable");
     run_frames(3, 1'b0);
 
     // A code written in mid-frame leaves the rest of that frame as it is and fills the next one
-    // from slot 0, with bits 15:8 ignored
-    $display("idle code written in mid-frame with the scatter off");
-    write_idle_code(16'hA55A);
+    // from slot 0. Bits 15:9 read as 0 and bit 8 reads back. gap_fill set in mid-frame fills the
+    // gaps with the frame copy, which stays 8'hFF until the next frame takes the code.
+    $display("idle code and gap_fill written in mid-frame with the scatter off");
+    write_idle_code(16'hFE5A);
+    write_idle_code(16'hFF5A);
+    filled = gaps_filled;
     run_frames(2, 1'b0);
     start_latency();
     service(SERVICE_ENABLE, 1);
     run_frames(3, 1'b1);
+    if (gaps_filled == filled) begin
+      fail("no gap was checked against a frame copy other than 8'hFF with gap_fill set");
+    end
 
-    // A new code reaches the unwritten bits of sent frames two frames after the write
-    $display("idle code written in mid-frame with the scatter on");
+    // A new code reaches the gaps and unsent slots at the next frame start, and the unwritten bits
+    // of sent frames two frames after the write
+    $display("idle code written in mid-frame with the scatter on and gap_fill set");
     coded = octets_coded[OCTET_SCATTERED];
-    write_idle_code(16'h00C3);
+    changes = gap_copy_changes;
+    write_idle_code(16'h01C3);
     run_frames(4, 1'b1);
     if (octets_coded[OCTET_SCATTERED] == coded) begin
       fail("no unwritten bit of a sent frame was checked against the idle code");
     end
+    if (gap_copy_changes == changes) begin
+      fail("no change of the frame copy was seen in the gaps at a frame start");
+    end
     service(SERVICE_ENABLE, 0);
     run_frames(3, 1'b1);
 
-    // Change to a map without fragments, then clear the tables during its scatter
-    $display("table clear during a scatter, with a slot table read waiting for it");
+    // gap_fill written with a new code at each side of the frame copy
+    $display("gap_fill written near frame starts with the scatter off");
+    gap_fill_at_frame_starts();
+
+    // Change to a map without fragments, then clear the tables during its scatter, which leaves gap_fill
+    $display("table clear during a scatter, with a slot table read waiting for it, and gap_fill set");
     service(SERVICE_LOAD, 1);
     service(SERVICE_ENABLE, 1);
     read_after_clear_in_scatter();
+    check_idle_code("a table clear");
+    filled = gaps_filled;
     run_frames(3, 1'b1);
+    if (!gap_fill_now || gaps_filled == filled) begin
+      fail("no gap was checked with gap_fill set after the table clear");
+    end
     finish_run(1'b1);
   end
 
@@ -2588,8 +2933,9 @@
     service(SERVICE_ENABLE, 1);
     run_frames(3, 1'b1);
 
-    // Take every frame error with a code of mixed bits, which the core reset at the end sets back
-    write_idle_code(16'h0069);
+    // Take every frame error with a code of mixed bits and gap_fill set, which the core reset at the
+    // end sets back
+    write_idle_code(16'h0169);
 
     // Send an early sync after 1,500 slots, in a frame that still outlasts the scatter bound
     $display("early frame sync");
