diff -ruN a/rtl/tsi.sv b/rtl/tsi.sv
--- a/rtl/tsi.sv
+++ b/rtl/tsi.sv
@@ -158,6 +158,8 @@
     logic [7:0]       egress_read_address;
     logic             egress_clear_select;
     logic [7:0]       egress_clear_address;
+    logic [7:0]       egress_clear_data;
+    logic [7:0]       idle_code;
 
     // Chains are stitched in the flow
     assign scan_out = 8'h00;
@@ -227,6 +229,7 @@
         .bridge_rdata        (bridge_rdata),
         .scatter_enable      (scatter_enable),
         .table_clearing      (table_clearing),
+        .idle_code           (idle_code),
         .frame_good          (frame_good),
         .framing_error       (framing_error),
         .overrun             (overrun),
@@ -501,6 +504,7 @@
         .egress_read_address  (egress_read_address),
         .egress_clear_select  (egress_clear_select),
         .egress_clear_address (egress_clear_address),
+        .egress_clear_data    (egress_clear_data[1:0]),
         .sram_write_enable    (bank_write_enable[0]),
         .sram_write_address   (bank_write_address[0]),
         .sram_write_data      (bank_write_data[0]),
@@ -547,6 +551,7 @@
         .egress_read_address  (egress_read_address),
         .egress_clear_select  (egress_clear_select),
         .egress_clear_address (egress_clear_address),
+        .egress_clear_data    (egress_clear_data[3:2]),
         .sram_write_enable    (bank_write_enable[1]),
         .sram_write_address   (bank_write_address[1]),
         .sram_write_data      (bank_write_data[1]),
@@ -593,6 +598,7 @@
         .egress_read_address  (egress_read_address),
         .egress_clear_select  (egress_clear_select),
         .egress_clear_address (egress_clear_address),
+        .egress_clear_data    (egress_clear_data[5:4]),
         .sram_write_enable    (bank_write_enable[2]),
         .sram_write_address   (bank_write_address[2]),
         .sram_write_data      (bank_write_data[2]),
@@ -639,6 +645,7 @@
         .egress_read_address  (egress_read_address),
         .egress_clear_select  (egress_clear_select),
         .egress_clear_address (egress_clear_address),
+        .egress_clear_data    (egress_clear_data[7:6]),
         .sram_write_enable    (bank_write_enable[3]),
         .sram_write_address   (bank_write_address[3]),
         .sram_write_data      (bank_write_data[3]),
@@ -692,11 +699,13 @@
         .group_start    (group_start),
         .group_address  (group_address),
         .frame_send     (frame_send),
+        .idle_code      (idle_code),
         .announce       (egress_announce),
         .read_select    (egress_read_select),
         .read_address   (egress_read_address),
         .clear_select   (egress_clear_select),
         .clear_address  (egress_clear_address),
+        .frame_idle_code (egress_clear_data),
         .bank_read_data (bank_read_data),
         .gate_enable    (egress_gate_enable),
         .egr_data       (egr_data),
diff -ruN a/rtl/tsi_bank.sv b/rtl/tsi_bank.sv
--- a/rtl/tsi_bank.sv
+++ b/rtl/tsi_bank.sv
@@ -16,6 +16,7 @@
     input  logic [7:0]  egress_read_address,
     input  logic        egress_clear_select,
     input  logic [7:0]  egress_clear_address,
+    input  logic [1:0]  egress_clear_data,
 
     output logic        sram_write_enable,
     output logic [7:0]  sram_write_address,
@@ -186,7 +187,7 @@
     // Mux the SRAM ports, egress first
     assign sram_write_enable = egress_clear_select || merge_valid;
     assign sram_write_address = egress_clear_select ? egress_clear_address : merge_entry.address;
-    assign sram_write_data = egress_clear_select ? {32{1'b1}} : merged_word;
+    assign sram_write_data = egress_clear_select ? {16{egress_clear_data}} : merged_word;
     assign sram_read_enable = egress_read_select || issue_valid;
     assign sram_read_address = egress_read_select ? egress_read_address : issue_entry.address;
 
diff -ruN a/rtl/tsi_egress.sv b/rtl/tsi_egress.sv
--- a/rtl/tsi_egress.sv
+++ b/rtl/tsi_egress.sv
@@ -11,12 +11,14 @@
     input  logic             group_start,
     input  logic [7:0]       group_address,
     input  logic             frame_send,
+    input  logic [7:0]       idle_code,
 
     output logic             announce,
     output logic             read_select,
     output logic [7:0]       read_address,
     output logic             clear_select,
     output logic [7:0]       clear_address,
+    output logic [7:0]       frame_idle_code,
     input  logic [3:0][31:0] bank_read_data,
 
     output logic             gate_enable,
@@ -93,6 +95,16 @@
 
     assign gate_enable = group_start || announce || read_select || read_pending || clear_select || counted_stage[5];
 
+    // Take the frame's idle code one edge ahead of the sync slot, so that the whole frame
+    // carries one code, its first slot included
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            frame_idle_code <= 8'hFF;
+        end else if (sync_stage[4]) begin
+            frame_idle_code <= idle_code;
+        end
+    end
+
     // Drive the output
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
@@ -100,7 +112,13 @@
             egr_valid <= 1'b0;
             egr_sync <= 1'b0;
         end else begin
-            egr_data <= counted_stage[5] && send_stage[5] ? octet : 8'hFF;
+            if (counted_stage[5] && send_stage[5]) begin
+                egr_data <= octet;
+            end else if (valid_stage[5]) begin
+                egr_data <= frame_idle_code;
+            end else begin
+                egr_data <= 8'hFF;
+            end
             egr_valid <= valid_stage[5];
             egr_sync <= sync_stage[5];
         end
diff -ruN a/rtl/tsi_table_port.sv b/rtl/tsi_table_port.sv
--- a/rtl/tsi_table_port.sv
+++ b/rtl/tsi_table_port.sv
@@ -13,6 +13,7 @@
 
     output logic        scatter_enable,
     output logic        table_clearing,
+    output logic [7:0]  idle_code,
     input  logic        frame_good,
     input  logic        framing_error,
     input  logic        overrun,
@@ -71,6 +72,7 @@
     logic        register_write;
     logic        control_write;
     logic        status_write;
+    logic        idle_code_write;
     logic        access_start;
     logic        access_done;
     logic        clear_start;
@@ -129,6 +131,7 @@
     assign register_write = state == CORE_EXECUTE && register_target && request_write;
     assign control_write = register_write && register_index == 3'd0;
     assign status_write = register_write && register_index == 3'd1;
+    assign idle_code_write = register_write && register_index == 3'd6;
     assign clear_start = control_write && request_wdata[1] && !table_clearing;
 
     assign access_start = state == CORE_EXECUTE && table_target && !table_clearing;
@@ -145,6 +148,7 @@
                 3'd3: register_rdata = overrun_count;
                 3'd4: register_rdata = {3'b000, last_fragments};
                 3'd5: register_rdata = last_scatter;
+                3'd6: register_rdata = {8'h00, idle_code};
                 default: register_rdata = 16'h0000;
             endcase
         end
@@ -223,6 +227,7 @@
             overrun_count <= 16'h0000;
             last_fragments <= 13'h0000;
             last_scatter <= 16'h0000;
+            idle_code <= 8'hFF;
         end else begin
             if (control_write) begin
                 scatter_enable <= request_wdata[0];
@@ -242,6 +247,9 @@
                 last_fragments <= scatter_fragments;
                 last_scatter <= scatter_cycles;
             end
+            if (idle_code_write) begin
+                idle_code <= request_wdata[7:0];
+            end
         end
     end
 
