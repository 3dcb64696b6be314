--- a/tb/hccc_decoder_tb.sv
+++ b/tb/hccc_decoder_tb.sv
@@ -24,7 +24,7 @@
     localparam logic [1:0]  OKAY        = 2'd0;
     localparam logic [1:0]  SLVERR      = 2'd2;
 
-    localparam logic [31:0] ID_VALUE    = 32'h4843_010C;
+    localparam logic [31:0] ID_VALUE    = 32'h4843_020C;
     localparam logic [31:0] CTRL_RESET  = 32'h0000_0000;
     localparam logic [31:0] FRAME_RESET = 32'h0000_0810;
     localparam logic [31:0] PI_RESET    = 32'h0040_001F;
@@ -243,6 +243,7 @@
     logic [31:0] model_pi1           = PI_RESET;
     logic [31:0] model_pi2           = PI_RESET;
     int          opened_model        = 0;
+    int          dropped_model       = 0;
     longint      frames_model        = 0;
 
     // AXI master
@@ -446,6 +447,7 @@
         llr_east_last   = '0;
         dec_east_last  = '0;
         opened_model   = 0;
+        dropped_model  = 0;
         frames_model   = 0;
     endtask
 
@@ -1094,12 +1096,12 @@
             fail($sformatf("read of %02h%s returned %08h, expected %08h", addr, what, data, expected));
     endtask
 
-    function automatic logic [31:0] status_word(bit open, bit decoding, int full, int opened);
-        return {16'd0, 8'(opened), 4'd0, 2'(full), decoding, open};
+    function automatic logic [31:0] status_word(bit open, bit decoding, int full, int opened, int dropped);
+        return {8'd0, 8'(dropped), 8'(opened), 4'd0, 2'(full), decoding, open};
     endfunction
 
     task automatic expect_status(bit open, bit decoding, int full, string what = "");
-        expect_reg(ADDR_STATUS, status_word(open, decoding, full, opened_model), {" (STATUS ", what, ")"});
+        expect_reg(ADDR_STATUS, status_word(open, decoding, full, opened_model, dropped_model), {" (STATUS ", what, ")"});
     endtask
 
     // The inner SISO of the last phase 1 runs on after the last byte has
@@ -1464,7 +1466,7 @@
         if (!dec_out_valid || !dec_out_last)
             fail("the last byte of a frame did not stay at the east port");
         reg_read(ADDR_STATUS, data);
-        if (data != status_word(0, 1, 1, 2) && data != status_word(0, 1, 2, 2))
+        if (data != status_word(0, 1, 1, 2, dropped_model) && data != status_word(0, 1, 2, 2, dropped_model))
             fail($sformatf("STATUS %08h while the next frame decodes and the last byte of a frame waits", data));
         expect_reg(ADDR_FRAMES, 32'd0, " (FRAMES while the last byte waits)");
         hold_last_own = 0;
@@ -1863,7 +1865,7 @@
         same_cycle_rw(ADDR_FRAME, 32'h0000_0A0C, model_frame);
         same_cycle_rw(ADDR_PI1, 32'h0010_0007, model_pi1);
         same_cycle_rw(ADDR_PI2, 32'h0020_0009, model_pi2);
-        same_cycle_rw(ADDR_STATUS, 32'h0, status_word(0, 0, 0, opened_model));
+        same_cycle_rw(ADDR_STATUS, 32'h0, status_word(0, 0, 0, opened_model, dropped_model));
         same_cycle_rw(ADDR_FRAMES, 32'h0, 32'(frames_model));
         reg_read(ADDR_CTRL, data);
         reg_read(ADDR_FRAME, data);
@@ -1932,6 +1934,13 @@
         longint      event_t;
         logic [31:0] data;
         llr_item_t   item;
+        longint      accept;
+        logic [1:0]  resp;
+        bit          aborted;
+        bit          opened_counted;
+        bit          dropped_counted;
+        logic [31:0] expected;
+        int          restarts;
 
         load_case(K256_I1);
         load_case(K256_I16);
@@ -1950,12 +1959,14 @@
         expect_counters(ERR_ORPHAN);
         same_cycle_rw(ADDR_ERRORS, {29'd0, ERR_ORPHAN}, {29'd0, ERR_ORPHAN});
         expect_counters(0);
+        expect_status(0, 0, 0, "after an ORPHAN and a passing first");
         reg_write(ADDR_CTRL, {26'd0, 2'd2, 4'd1});
         apply(OKAY);
 
         // RESTART
         send_part(K256_I1, 2'd2, 0, 60);
         send_frame(K256_I1, 2'd2);
+        dropped_model++;
         wait_frames(1);
         opened_model = 2;
         expect_idle("after a restarted frame");
@@ -1975,6 +1986,7 @@
         reg_write(ADDR_CTRL, {26'd0, 2'd1, 4'd1});
         apply(OKAY);
         send_frame(K256_I1, 2'd1);
+        dropped_model++;
         for (int x = 100; x < case_k[K256_I1]; x++)
             llr_q.push_back(llr_item(case_llr[K256_I1][x], 0, 2'd2, 1));
         wait_frames(2);
@@ -1985,6 +1997,26 @@
         reg_write(ADDR_ERRORS, 32'h7);
         expect_counters(0);
 
+        // RESTART that opens no frame, with ENABLE 0 and with another TAG
+        for (int row = 0; row < 2; row++) begin
+            send_part(K256_I1, 2'd1, 0, 40);
+            wait_llr_sent();
+            opened_model++;
+            reg_write(ADDR_CTRL, row == 0 ? {26'd0, 2'd1, 4'd0} : {26'd0, 2'd0, 4'd1});
+            apply(OKAY);
+            llr_q.push_back(llr_item(random_word(), 1, 2'd2, 1));
+            llr_q.push_back(own_item(K256_I1, 0, 2'd1));
+            dropped_model++;
+            for (int x = 1; x < case_k[K256_I1]; x++)
+                llr_q.push_back(llr_item(case_llr[K256_I1][x], 0, 2'd1, 1));
+            drain();
+            expect_status(0, 0, 0, row == 0 ? "after a first with ENABLE 0" : "after a first of the old TAG");
+            expect_counters(ERR_RESTART);
+            reg_write(ADDR_CTRL, {26'd0, 2'd1, 4'd1});
+            apply(OKAY);
+            reg_write(ADDR_ERRORS, 32'h7);
+        end
+
         // clear against an ORPHAN event
         foreach (results[i])
             results[i] = -1;
@@ -2032,6 +2064,95 @@
         reg_write(ADDR_ERRORS, 32'h7);
         expect_counters(0);
 
+        // drop against a STATUS read
+        // A first accepted in cycle t drops the open frame from the west
+        // register in cycle t + 1, and the frame that it opens is counted at
+        // the end of that cycle. The drop is registered before it is counted,
+        // so DROPPED changes one cycle later, at the end of cycle t + 2.
+        llr_q.push_back(own_item(K256_I1, 0, 2'd1));
+        drain();
+        opened_model++;
+        begin
+            string text;
+            text = "";
+            for (int k = -2; k <= 8; k++) begin
+                axi_start_cycle = cycle + 20;
+                item = own_item(K256_I1, 0, 2'd1);
+                item.at = axi_start_cycle + 64'(k);
+                llr_q.push_back(item);
+                axi_ar(ADDR_STATUS, axi_slack, axi_start_cycle, accept, aborted);
+                axi_r(data, resp, aborted);
+                axi_start_cycle = 0;
+                wait_llr_sent();
+                offset          = int'(llr_last_t - accept);
+                opened_counted  = offset < -1;
+                dropped_counted = offset < -2;
+                expected        = status_word(1, 0, 0, opened_model + opened_counted, dropped_model + dropped_counted);
+                text            = {text, $sformatf(" %0d:%0d", offset, data[23:16] == 8'(dropped_model + 1))};
+                if (resp != OKAY || data != expected)
+                    fail($sformatf("STATUS read %0d cycles from a drop returned %08h/%0d, expected %08h", offset, data, resp, expected));
+                opened_model++;
+                dropped_model++;
+                expect_status(1, 0, 0, "after a drop beside a STATUS read");
+            end
+            $display("INFO STATUS read sweep, drop offset:counted =%s", text);
+        end
+
+        // drop against an ERRORS clear
+        foreach (results[i])
+            results[i] = -1;
+        for (int k = -4; k <= 10; k++) begin
+            axi_start_cycle = cycle + 20;
+            item = own_item(K256_I1, 0, 2'd1);
+            item.at = axi_start_cycle + 64'(k);
+            llr_q.push_back(item);
+            reg_write(ADDR_ERRORS, {29'd0, ERR_RESTART});
+            axi_start_cycle = 0;
+            wait_llr_sent();
+            event_t = llr_last_t;
+            opened_model++;
+            dropped_model++;
+            core_wait(12);
+            expect_status(1, 0, 0, "after a drop beside an ERRORS clear");
+            reg_read(ADDR_ERRORS, data);
+            offset = int'(event_t - last_write_accept);
+            if (offset < -32 || offset > 31)
+                fail($sformatf("drop %0d cycles from the ERRORS write", offset));
+            else
+                results[offset + 32] = int'(data[0]);
+            if (data[2:1] != 0)
+                fail($sformatf("ERRORS %08h after a RESTART", data));
+        end
+        begin
+            string text;
+            text = "";
+            low  = 64;
+            high = -1;
+            last = 0;
+            foreach (results[i])
+                if (results[i] >= 0) begin
+                    text = {text, $sformatf(" %0d:%0d", i - 32, results[i])};
+                    if (results[i] < last)
+                        fail($sformatf("ERRORS.RESTART cleared by a write %0d cycles before the drop", 32 - i));
+                    if (low == 64)
+                        low = i;
+                    high = i;
+                    last = results[i];
+                end
+            $display("INFO ERRORS clear sweep, drop offset:RESTART after the clear =%s", text);
+            if (high < 0 || results[low] != 0 || results[high] != 1)
+                fail("the ERRORS clear sweep against drops did not cover both outcomes");
+        end
+        send_part(K256_I1, 2'd1, 1, case_k[K256_I1]);
+        expect_frame(K256_I1, 2'd1);
+        wait_frames(own_done + 1);
+        drain();
+        expect_idle("after the drop sweeps");
+        reg_write(ADDR_ERRORS, 32'h7);
+        reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
+        expect_counters(0);
+        expect_status(0, 0, 0, "after writes of ERRORS and STATUS");
+
         // own first waiting, buffers full
         reg_write(ADDR_CTRL, {26'd0, 2'd2, 4'd1});
         apply(OKAY);
@@ -2079,12 +2200,37 @@
         expect_idle("after frames back to back");
         expect_counters(0);
 
+        // DROPPED modulo 256
+        restarts = 255 - dropped_model % 256;
+        for (int i = 0; i <= restarts; i++)
+            llr_q.push_back(own_item(K256_I1, 0, 2'd2));
+        wait_llr_sent();
+        core_wait(4);
+        opened_model  += restarts + 1;
+        dropped_model += restarts;
+        expect_status(1, 0, 0, "with DROPPED at 255");
+        llr_q.push_back(own_item(K256_I1, 0, 2'd2));
+        wait_llr_sent();
+        core_wait(4);
+        opened_model++;
+        dropped_model++;
+        expect_status(1, 0, 0, "after DROPPED wrapped to 0");
+        send_part(K256_I1, 2'd2, 1, case_k[K256_I1]);
+        expect_frame(K256_I1, 2'd2);
+        wait_frames(own_done + 1);
+        drain();
+        expect_idle("after DROPPED wrapped");
+        expect_counters(ERR_RESTART);
+        reg_write(ADDR_ERRORS, 32'h7);
+        expect_counters(0);
+
         // OPENED modulo 256
         for (int i = 0; i < 250; i++)
             llr_q.push_back(own_item(K256_I1, 0, 2'd2));
         wait_llr_sent();
         core_wait(4);
         opened_model += 250;
+        dropped_model += 249;
         expect_status(1, 0, 0, "after 250 restarts");
         for (int i = 0; i < 50; i++)
             llr_q.push_back(own_item(K256_I1, 0, 2'd2));
@@ -2092,6 +2238,7 @@
         expect_frame(K256_I1, 2'd2);
         wait_frames(own_done + 1);
         opened_model += 50;
+        dropped_model += 50;
         drain();
         expect_idle("after 300 restarts");
         expect_counters(ERR_RESTART);
@@ -2121,6 +2268,10 @@
         ready_percent      = 70;
         traffic_stop   = 0;
         if (frame_traffic) begin
+            send_part(K256_I1, 2'd1, 0, 30);
+            wait_llr_sent();
+            opened_model++;
+            dropped_model++;
             base = own_accepted;
             send_mixed(K256_I1, 2'd1, 100);
             if (n % 4 < 2)
@@ -2219,6 +2370,12 @@
         dec_ready_mode = READY_ALWAYS;
         drain();
 
+        // ERRORS is kept through an AXI reset
+        if (frame_traffic && !core) begin
+            expect_counters(ERR_RESTART);
+            reg_write(ADDR_ERRORS, {29'd0, ERR_RESTART});
+        end
+
         expect_idle(core ? "after a core reset" : "after an AXI reset");
         expect_counters(0);
         if (axi)
@@ -2234,7 +2391,11 @@
     endtask
 
     task automatic run_resets();
-        int n;
+        int          n;
+        longint      start;
+        longint      accepted0;
+        llr_item_t   item;
+        string       text;
         load_case(K256_I1);
         strict_llr = 0;
         configure(K256_I1, 2'd1, 1);
@@ -2245,6 +2406,35 @@
                     reset_event(kind, parity, traffic == 0, n);
                     n++;
                 end
+
+        // core reset against a drop
+        // The core reset acts inside the macro 2 cycles after its pin falls.
+        // A first accepted at offset 1 is judged in the reset's first cycle,
+        // and the drop of one accepted at offset 0 is still waiting to be
+        // counted in that cycle.
+        text = "";
+        for (int k = -4; k <= 4; k++) begin
+            llr_q.push_back(own_item(K256_I1, 0, 2'd1));
+            llr_q.push_back(own_item(K256_I1, 0, 2'd1));
+            drain();
+            opened_model += 2;
+            dropped_model++;
+            expect_status(1, 0, 0, "before a core reset");
+            start = cycle + 20;
+            item = own_item(K256_I1, 0, 2'd1);
+            item.at = start + 64'(k);
+            llr_q.push_back(item);
+            accepted0 = llr_accepted;
+            while (cycle + 2 < start)
+                @(posedge clk);
+            pulse_reset(1, 0, 0);
+            if (llr_accepted != accepted0)
+                text = {text, $sformatf(" %0d", llr_last_t - rst_low_edge)};
+            core_wait(8);
+            expect_idle("after a core reset beside a drop");
+            expect_counters(0);
+        end
+        $display("INFO core reset sweep, drops accepted at offsets%s from the reset pin", text);
     endtask
 
     // ========================================================================
