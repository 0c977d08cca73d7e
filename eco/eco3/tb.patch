diff -ru a/tb/tsi_tb.sv b/tb/tsi_tb.sv
--- a/tb/tsi_tb.sv
+++ b/tb/tsi_tb.sv
@@ -86,6 +86,12 @@
   // Distance from every clock edge that a directed reset release keeps, in ns
   localparam real RELEASE_MARGIN = 2.0;
 
+  // Delay of a directed core reset release after a falling clk_core edge, in ns
+  localparam real RELEASE_AFTER_FALL = 1.1;
+
+  // Core edge after a release at which the line traffic comes back after strobes in the reset
+  localparam int TRAFFIC_EDGE = 24;
+
   // Order of the resets at power-up
   localparam int POWER_UP_TOGETHER = 0;
   localparam int POWER_UP_RING_FIRST = 1;
@@ -148,6 +154,7 @@
   real ring_period = 40.0;
   real ring_phase = 1.0;
   int errors = 0;
+  string first_error = "";
   bit trace = 1'b0;
 
   // Case data from the reference model
@@ -191,6 +198,7 @@
   // Core reset as the core sees it
   int core_edge = 0;
   int core_release_edges = 1000;
+  bit strobe_watch = 1'b0;
   bit core_reset_acted = 1'b0;
   bit ring_reset_acted = 1'b0;
   int first_cycle_syncs = 0;
@@ -266,6 +274,8 @@
 
   // Egress records, one per core cycle, checked LATENCY cycles later
   bit record_care[0:RECORDS-1];
+  bit record_counted[0:RECORDS-1];
+  int record_edge[0:RECORDS-1];
   bit record_valid[0:RECORDS-1];
   bit record_sync[0:RECORDS-1];
   logic [7:0] record_data[0:RECORDS-1];
@@ -381,6 +391,9 @@
   // Report a mismatch, and stop after a few
   task automatic fail(input string text);
     errors++;
+    if (errors == 1) begin
+      first_error = text;
+    end
     if (errors <= MOST_ERRORS) begin
       $display("ERROR at %0.1f ns: %s", $realtime, text);
     end
@@ -398,7 +411,7 @@
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
-      $display("BENCH FAIL: %0d errors", errors);
+      $display("BENCH FAIL: %0d errors, the first: %s", errors, first_error);
     end
     $finish;
   endtask
@@ -671,20 +684,16 @@
   // Follow what the core samples at this edge
   task automatic track_ingress();
     int record;
-    int state;
+    bit counted;
     record = core_edge % RECORDS;
 
-    // The synchronizer releases the core at the second edge, so a sample at that edge may or
-    // may not count. From the third edge every sample counts, while the egress strobes are
-    // judged only from 8 cycles after the release.
-    if (!rst_core_n || core_release_edges <= 1) begin
-      state = 0;
-    end else if (core_release_edges == 2) begin
-      state = 1;
-    end else begin
-      state = 2;
-    end
-    record_care[record] = state == 2 && core_release_edges >= 5;
+    // The synchronizer releases the core at the second edge, which holds the port strobes at 0,
+    // so the third edge's sample is the first that counts. The egress is judged in full from
+    // 8 cycles after the release, and its strobes before that only while strobe_watch is set.
+    counted = rst_core_n && core_release_edges >= 3;
+    record_care[record] = counted && core_release_edges >= 5;
+    record_counted[record] = counted;
+    record_edge[record] = rst_core_n ? core_release_edges : 0;
     record_valid[record] = ing_valid;
     record_sync[record] = ing_sync;
     record_data[record] = 8'hFF;
@@ -695,7 +704,7 @@
     record_written[record] = 8'h00;
 
     // Every sync that the egress repeats takes a copy, one without valid too
-    if (state == 2 && ing_sync) begin
+    if (counted && ing_sync) begin
       copy_taken = 1'b1;
       if (code_open) begin
         copy_pending = 1'b1;
@@ -707,10 +716,7 @@
     record_copy[record] = copy_now;
     record_copy_open[record] = copy_pending;
     record_copy_taken[record] = copy_taken;
-    if (state == 1 && ing_valid && ing_sync) begin
-      bench_problem("a frame sync falls in the core reset release");
-    end
-    if (state == 2 && ing_valid) begin
+    if (counted && ing_valid) begin
       if (ing_sync) begin
         open_frame(driven_frame);
         if (core_release_edges == 3) begin
@@ -797,6 +803,9 @@
       if (egr_data !== 8'hFF) begin
         fail($sformatf("egr_data %02x before the first frame after reset", egr_data));
       end
+      if (strobe_watch) begin
+        check_release_strobes(record);
+      end
       return;
     end
     if (egr_valid && record_frame[record] < 0 && egr_data !== 8'hFF) begin
@@ -867,6 +876,29 @@
     end
   endtask
 
+  // Strobes sampled in the reset or at the first two edges after it must not reach the egress,
+  // and those of the third and fourth edges must, 6 cycles later
+  task automatic check_release_strobes(input int record);
+    bit valid;
+    bit sync;
+    string source;
+    valid = record_counted[record] && record_valid[record];
+    sync = record_counted[record] && record_sync[record];
+    if (egr_valid === valid && egr_sync === sync) begin
+      return;
+    end
+    if (record_edge[record] == 0) begin
+      source = $sformatf("ing_valid %b ing_sync %b sampled during the reset, which do not count", record_valid[record],
+                         record_sync[record]);
+    end else begin
+      source = $sformatf("ing_valid %b ing_sync %b sampled at core edge %0d after it, which %s", record_valid[record],
+                         record_sync[record], record_edge[record], record_counted[record] ? "count" : "do not count");
+    end
+    fail($sformatf("egr_valid %b egr_sync %b egr_data %02x at core edge %0d after a core reset release, %s",
+                   egr_valid, egr_sync, egr_data, core_release_edges,
+                   $sformatf("expected valid %b sync %b from %s", valid, sync, source)));
+  endtask
+
   // A gap carries the frame copy while gap_fill is set, else 8'hFF. A write that changes gap_fill
   // lands at a cycle that the ring timing leaves open, so while it is in flight either value may
   // show, and once the new one has shown the old one must not come back.
@@ -1075,19 +1107,20 @@
 
   // Judge the core reset as the ring node sees it at a ring edge (0 in reset, 1 unsure, 2 running).
   // The node synchronizes the core reset into clk_ring, asserted at once and released after two
-  // edges, so a byte at edge E sees the reset if it was low at any time after edge E-2.
+  // edges, and its ring flops read that through two more flops. A byte at edge E therefore sees
+  // the reset if it was low at any time between edges E-4 and E-2.
   function automatic int core_view(input int edge_number);
-    real now_time;
-    real before_time;
-    if (ring_edge - edge_number >= 60 || edge_number < 3) begin
+    real first_time;
+    real last_time;
+    if (ring_edge - edge_number >= 60 || edge_number < 5) begin
       return 1;
     end
-    now_time = ring_edge_time[edge_number%64];
-    before_time = ring_edge_time[(edge_number-2)%64];
-    if (!core_level_at(before_time + EDGE_MARGIN) || core_fell_between(before_time + EDGE_MARGIN, now_time - EDGE_MARGIN)) begin
+    first_time = ring_edge_time[(edge_number-4)%64];
+    last_time = ring_edge_time[(edge_number-2)%64];
+    if (!core_level_at(first_time + EDGE_MARGIN) || core_fell_between(first_time + EDGE_MARGIN, last_time - EDGE_MARGIN)) begin
       return 0;
     end
-    if (core_level_at(before_time - EDGE_MARGIN) && !core_fell_between(before_time - EDGE_MARGIN, now_time + EDGE_MARGIN)) begin
+    if (core_level_at(first_time - EDGE_MARGIN) && !core_fell_between(first_time - EDGE_MARGIN, last_time + EDGE_MARGIN)) begin
       return 2;
     end
     return 1;
@@ -1230,12 +1263,14 @@
           host_accept_edge = last_edge;
           host_withdrawn = 1'b0;
 
-          // A reset after byte 1 was answered meets the request before this task sees the answer
+          // A reset after byte 1 was answered meets the request before this task sees the answer.
+          // The node sees a core reset two ring edges late, so one that falls up to three edges
+          // ahead of byte 1 still finds the request taken, with the core already in reset.
           last_request_cut = ring_reset_ring_edge >= status_edge - 1 && ring_reset_ring_edge < last_edge ||
-              core_reset_ring_edge >= status_edge - 1 && core_reset_ring_edge < last_edge;
+              core_reset_ring_edge >= status_edge - 3 && core_reset_ring_edge < last_edge;
           if (ring_reset_ring_edge >= status_edge - 1) begin
             host_ring_reset();
-          end else if (core_reset_ring_edge >= status_edge - 1) begin
+          end else if (core_reset_ring_edge >= status_edge - 3) begin
             host_core_reset(core_reset_ring_edge);
           end
           return;
@@ -1610,7 +1645,7 @@
         first_frame = frame_number + 1;
       end
       begin
-        wait_ring_core_release(1);
+        wait_ring_core_release(3);
         ring_gap = 0;
         if (access != FIRST_NONE && transmit_data.size() > 0) begin
           bench_problem("ring bytes still queued at the core reset release");
@@ -1632,8 +1667,8 @@
       bench_problem("the frame sync missed the first core cycle after the reset");
     end
     if (access != FIRST_NONE) begin
-      if (first_status_edge != core_release_ring_edge + 2) begin
-        bench_problem($sformatf("the first ring request after the core reset met ring edge %0d after the release, not 3",
+      if (first_status_edge != core_release_ring_edge + 4) begin
+        bench_problem($sformatf("the first ring request after the core reset met ring edge %0d after the release, not 5",
                                 first_status_edge - core_release_ring_edge + 1));
       end
       if (status != DONE) begin
@@ -1695,6 +1730,111 @@
     end
   endtask
 
+  // Count the falling clk_core edges in a core reset of the minimum length that is released
+  // RELEASE_AFTER_FALL after the last of them
+  function automatic int reset_falls();
+    return int'($ceil((CORE_RESET_NS - RELEASE_AFTER_FALL) / core_period));
+  endfunction
+
+  // Hold ing_valid high in every cycle of a core reset of the minimum length during a scatter, with
+  // ing_sync in every other cycle and low in the cycle of the release, then keep both low until a
+  // frame sync at edge TRAFFIC_EDGE after the release. No strobe of the reset may reach egr_valid or
+  // egr_sync, so both stay low until that slot leaves.
+  task automatic reset_with_strobes();
+    int falls;
+    real asserted;
+    if (!scatter_running) begin
+      bench_problem("no scatter runs at the core reset with strobes");
+    end
+    falls = reset_falls();
+    @(negedge clk_core);
+    #(falls * core_period + RELEASE_AFTER_FALL - CORE_RESET_NS);
+    ingress_on = 1'b0;
+    strobe_watch = 1'b1;
+    ing_valid = 1'b1;
+    ing_sync = 1'b1;
+    asserted = $realtime;
+    rst_core_n = 1'b0;
+
+    // Drive valid in every cycle and sync in every other one
+    repeat (falls - 1) begin
+      @(negedge clk_core);
+      ing_sync = !ing_sync;
+      ing_data = 8'($urandom);
+    end
+
+    // Release in a cycle with valid alone, and drive nothing after it
+    @(negedge clk_core);
+    ing_sync = 1'b0;
+    #(RELEASE_AFTER_FALL);
+    rst_core_n = 1'b1;
+    $display("core reset of %0.1f ns with ing_valid high in %0d cycles and ing_sync in %0d, %s", $realtime - asserted,
+             falls + 1, (falls + 1) / 2, "released in a cycle of valid alone");
+    @(negedge clk_core);
+    ing_valid = 1'b0;
+
+    // Start a frame at edge TRAFFIC_EDGE, and watch it leave
+    wait_core_release(TRAFFIC_EDGE - 1);
+    frame_length = frame_cycle;
+    ingress_on = 1'b1;
+    wait_core(LATENCY + 4);
+    strobe_watch = 1'b0;
+  endtask
+
+  // Release a core reset with a frame sync sampled at the second edge after it, which the core must
+  // ignore, and slot 0 of a frame at the third, which must start frame 0. Then read CONTROL with its
+  // status byte at the fourth ring edge after the release, the last at which the node must still
+  // answer not ready. A release clear of both clocks' edges leaves no doubt about any of them.
+  task automatic sync_at_release_edges();
+    logic [7:0] status;
+    int falls;
+    int syncs;
+    syncs = first_cycle_syncs;
+    falls = reset_falls();
+    do begin
+      @(negedge clk_core);
+    end while (!release_clear_of_edges($realtime + falls * core_period + RELEASE_AFTER_FALL));
+    #(falls * core_period + RELEASE_AFTER_FALL - CORE_RESET_NS);
+    ingress_on = 1'b0;
+    strobe_watch = 1'b1;
+    ing_valid = 1'b0;
+    ing_sync = 1'b0;
+    rst_core_n = 1'b0;
+    repeat (falls) @(negedge clk_core);
+    #(RELEASE_AFTER_FALL);
+    rst_core_n = 1'b1;
+
+    // Drive the sync for the second edge, then slot 0 of the frame for the third
+    @(negedge clk_core);
+    ing_valid = 1'b1;
+    ing_sync = 1'b1;
+    ing_data = 8'($urandom);
+    wait_core_release(2);
+    frame_length = frame_cycle;
+    ingress_on = 1'b1;
+
+    // Send the read so that its status byte meets the fourth ring edge
+    wait_ring_core_release(2);
+    ring_gap = 0;
+    if (transmit_data.size() > 0) begin
+      bench_problem("ring bytes still queued at the core reset release");
+    end
+    host_request(OP_READ, CONTROL, 16'h0000, 16'h0000, 1'b1, 1'b1, status);
+    if (first_status_edge != core_release_ring_edge + 3) begin
+      bench_problem($sformatf("the read after the core reset met ring edge %0d after the release, not 4",
+                              first_status_edge - core_release_ring_edge + 1));
+    end
+    if (status != NOT_READY) begin
+      fail($sformatf("read at the fourth ring edge after a core reset answered %02x, expected not ready", status));
+    end
+    strobe_watch = 1'b0;
+    if (first_cycle_syncs != syncs + 1) begin
+      bench_problem("slot 0 missed the third core edge after the reset");
+    end
+    $display("core reset released with a frame sync at the second core edge after it and slot 0 of frame %0d at %s",
+             frame_number, "the third, and a read at the fourth ring edge answered not ready");
+  endtask
+
   // Call one procedure of the service process and wait for it
   task automatic service(input int kind, input int argument);
     service_kind = kind;
@@ -2542,6 +2682,17 @@
     access_tables_in_windows(3);
     run_frames(1, 1'b1);
 
+    // Core resets with the line strobes driven around them. The first falls in a scatter, and the
+    // second checks that frame 0 starts at the third core edge after the release.
+    $display("core reset with ing_valid high in each of its cycles, during a scatter");
+    wait_frames(1);
+    wait_core(400);
+    reset_with_strobes();
+    $display("frame syncs at the second and third core edges after a core reset");
+    sync_at_release_edges();
+    service(SERVICE_ENABLE, 1);
+    run_frames(1, 1'b1);
+
     // Reset in the middle of a scatter with gap_fill set, then a write in the first ring cycle after it
     write_idle_code(16'h0196);
     wait_frames(1);
