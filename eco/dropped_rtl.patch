--- a/rtl/hccc_axi_regs.v
+++ b/rtl/hccc_axi_regs.v
@@ -98,6 +98,8 @@
     reg        status_decoding;
     reg [1:0]  status_full_buffers;
     reg [7:0]  opened;
+    reg [7:0]  dropped;
+    reg        status_drop;
     reg [31:0] frames;
     reg [2:0]  errors;
     reg        clear_seen;
@@ -287,13 +289,13 @@
     always @(*) begin
         read_mapped = 1'b1;
         case (read_index)
-            ID:      read_value = {16'h4843, 8'h01, WINDOW_ID};
+            ID:      read_value = {16'h4843, 8'h02, WINDOW_ID};
             CTRL:    read_value = {26'd0, stage_tag, 3'd0, stage_enable};
             FRAME:   read_value = {19'd0, stage_iterations, 3'd0, stage_kblocks};
             PI1:     read_value = {5'd0, stage_pi1_f2, 5'd0, stage_pi1_f1};
             PI2:     read_value = {5'd0, stage_pi2_f2, 5'd0, stage_pi2_f1};
             APPLY:   read_value = 32'd0;
-            STATUS:  read_value = {16'd0, opened, 4'd0, status_full_buffers, status_decoding, status_frame_open};
+            STATUS:  read_value = {8'd0, dropped, opened, 4'd0, status_full_buffers, status_decoding, status_frame_open};
             FRAMES:  read_value = frames;
             ERRORS:  read_value = {29'd0, errors};
             default: begin
@@ -327,13 +329,18 @@
             status_decoding     <= 1'b0;
             status_full_buffers <= 2'd0;
             opened              <= 8'd0;
+            dropped             <= 8'd0;
+            status_drop         <= 1'b0;
             frames              <= 32'd0;
         end else begin
             status_frame_open   <= frame_open;
             status_decoding     <= decoding;
             status_full_buffers <= full_buffers;
+            status_drop         <= error_restart | error_retag;
             if (frame_opened)
                 opened <= opened + 8'd1;
+            if (status_drop)
+                dropped <= dropped + 8'd1;
             if (frame_done)
                 frames <= frames + 32'd1;
         end
