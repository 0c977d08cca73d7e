diff -ru a/rtl/tsi_egress.sv b/rtl/tsi_egress.sv
--- a/rtl/tsi_egress.sv
+++ b/rtl/tsi_egress.sv
@@ -43,9 +43,17 @@
     logic [7:0]        octet;
 
     // Delay the slot strobes
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            valid_stage <= '0;
+            sync_stage <= '0;
+        end else begin
+            valid_stage <= {valid_stage[4:2], slot_valid};
+            sync_stage <= {sync_stage[4:2], slot_sync};
+        end
+    end
+
     always_ff @(posedge clk) begin
-        valid_stage <= {valid_stage[4:2], slot_valid};
-        sync_stage <= {sync_stage[4:2], slot_sync};
         counted_stage <= {counted_stage[4:2], slot_counted};
         start_stage <= {start_stage[4:2], group_start};
         send_stage <= {send_stage[4:3], frame_send};
diff -ru a/rtl/tsi_ingress.sv b/rtl/tsi_ingress.sv
--- a/rtl/tsi_ingress.sv
+++ b/rtl/tsi_ingress.sv
@@ -46,8 +46,17 @@
     // Register the port
     always_ff @(posedge clk) begin
         slot_data <= ing_data;
-        slot_valid <= ing_valid;
-        slot_sync <= ing_sync;
+    end
+
+    // Take no strobe while the core is in reset
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            slot_valid <= 1'b0;
+            slot_sync <= 1'b0;
+        end else begin
+            slot_valid <= ing_valid;
+            slot_sync <= ing_sync;
+        end
     end
 
     // Classify the slot
diff -ru a/rtl/tsi_ring.sv b/rtl/tsi_ring.sv
--- a/rtl/tsi_ring.sv
+++ b/rtl/tsi_ring.sv
@@ -41,6 +41,7 @@
         OUTCOME_ABORTED
     } outcome_t;
 
+    logic          core_released;
     logic          core_ready;
     logic          ack_seen;
     logic          settled;
@@ -67,7 +68,16 @@
         .clk         (clk),
         .async_rst_n (rst_core_n),
         .test_mode   (test_mode),
-        .sync_rst_n  (core_ready)
+        .sync_rst_n  (core_released)
+    );
+
+    // Pass the core reset through two more flops, because its assertion is asynchronous to clk
+    // and every ring flop below must see one value of it at each edge
+    tsi_sync_bit u_core_ready_sync (
+        .clk   (clk),
+        .rst_n (1'b1),
+        .d     (core_released),
+        .q     (core_ready)
     );
 
     // Ignore an acknowledge left high by the core until it is seen low, after a ring reset too
