diff -ru a/rtl/tsi.sv b/rtl/tsi.sv
--- a/rtl/tsi.sv
+++ b/rtl/tsi.sv
@@ -160,6 +160,7 @@
     logic [7:0]       egress_clear_address;
     logic [7:0]       egress_clear_data;
     logic [7:0]       idle_code;
+    logic             gap_fill;
 
     // Chains are stitched in the flow
     assign scan_out = 8'h00;
@@ -230,6 +231,7 @@
         .scatter_enable      (scatter_enable),
         .table_clearing      (table_clearing),
         .idle_code           (idle_code),
+        .gap_fill            (gap_fill),
         .frame_good          (frame_good),
         .framing_error       (framing_error),
         .overrun             (overrun),
@@ -700,6 +702,7 @@
         .group_address  (group_address),
         .frame_send     (frame_send),
         .idle_code      (idle_code),
+        .gap_fill       (gap_fill),
         .announce       (egress_announce),
         .read_select    (egress_read_select),
         .read_address   (egress_read_address),
diff -ru a/rtl/tsi_egress.sv b/rtl/tsi_egress.sv
--- a/rtl/tsi_egress.sv
+++ b/rtl/tsi_egress.sv
@@ -12,6 +12,7 @@
     input  logic [7:0]       group_address,
     input  logic             frame_send,
     input  logic [7:0]       idle_code,
+    input  logic             gap_fill,
 
     output logic             announce,
     output logic             read_select,
@@ -114,7 +115,7 @@
         end else begin
             if (counted_stage[5] && send_stage[5]) begin
                 egr_data <= octet;
-            end else if (valid_stage[5]) begin
+            end else if (valid_stage[5] || gap_fill) begin
                 egr_data <= frame_idle_code;
             end else begin
                 egr_data <= 8'hFF;
diff -ru a/rtl/tsi_table_port.sv b/rtl/tsi_table_port.sv
--- a/rtl/tsi_table_port.sv
+++ b/rtl/tsi_table_port.sv
@@ -14,6 +14,7 @@
     output logic        scatter_enable,
     output logic        table_clearing,
     output logic [7:0]  idle_code,
+    output logic        gap_fill,
     input  logic        frame_good,
     input  logic        framing_error,
     input  logic        overrun,
@@ -148,7 +149,7 @@
                 3'd3: register_rdata = overrun_count;
                 3'd4: register_rdata = {3'b000, last_fragments};
                 3'd5: register_rdata = last_scatter;
-                3'd6: register_rdata = {8'h00, idle_code};
+                3'd6: register_rdata = {7'h00, gap_fill, idle_code};
                 default: register_rdata = 16'h0000;
             endcase
         end
@@ -228,6 +229,7 @@
             last_fragments <= 13'h0000;
             last_scatter <= 16'h0000;
             idle_code <= 8'hFF;
+            gap_fill <= 1'b0;
         end else begin
             if (control_write) begin
                 scatter_enable <= request_wdata[0];
@@ -249,6 +251,7 @@
             end
             if (idle_code_write) begin
                 idle_code <= request_wdata[7:0];
+                gap_fill <= request_wdata[8];
             end
         end
     end
