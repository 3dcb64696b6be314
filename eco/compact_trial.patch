--- a/rtl/hccc_axi_regs.v
+++ b/rtl/hccc_axi_regs.v
@@ -104,6 +104,12 @@
     reg [2:0]  errors;
     reg        clear_seen;
 
+    // Copies that take one load each of status_decoding and read_index[0],
+    // and a sample of the core copy on the AXI clock
+    (* keep *) reg status_decoding_copy;
+    (* keep *) reg read_index_copy;
+    (* keep *) reg status_decoding_sample;
+
     wire       write_core;
     wire       read_core;
     wire       write_accept;
@@ -144,6 +150,8 @@
         write_data   <= s_axi_wdata;
         write_strobe <= s_axi_wstrb;
         read_index   <= s_axi_araddr[7:2];
+        read_index_copy <= s_axi_araddr[2];
+        status_decoding_sample <= status_decoding_copy;
     end
 
     // Write checks
@@ -295,7 +303,7 @@
             PI1:     read_value = {5'd0, stage_pi1_f2, 5'd0, stage_pi1_f1};
             PI2:     read_value = {5'd0, stage_pi2_f2, 5'd0, stage_pi2_f1};
             APPLY:   read_value = 32'd0;
-            STATUS:  read_value = {8'd0, dropped, opened, 4'd0, status_full_buffers, status_decoding, status_frame_open};
+            STATUS:  read_value = {8'd0, dropped, opened, 4'd0, status_full_buffers, status_decoding_copy, status_frame_open};
             FRAMES:  read_value = frames;
             ERRORS:  read_value = {29'd0, errors};
             default: begin
@@ -303,6 +311,7 @@
                 read_mapped = 1'b0;
             end
         endcase
+        read_mapped = {read_index[5:1], read_index_copy} <= ERRORS;
     end
 
     always @(posedge s_axi_aclk) begin
@@ -327,6 +336,7 @@
         if (reset) begin
             status_frame_open   <= 1'b0;
             status_decoding     <= 1'b0;
+            status_decoding_copy <= 1'b0;
             status_full_buffers <= 2'd0;
             opened              <= 8'd0;
             dropped             <= 8'd0;
@@ -335,6 +345,7 @@
         end else begin
             status_frame_open   <= frame_open;
             status_decoding     <= decoding;
+            status_decoding_copy <= decoding;
             status_full_buffers <= full_buffers;
             status_drop         <= error_restart | error_retag;
             if (frame_opened)
