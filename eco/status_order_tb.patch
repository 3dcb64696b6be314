--- a/tb/hccc_decoder_tb.sv
+++ b/tb/hccc_decoder_tb.sv
@@ -52,8 +52,19 @@
     localparam int          READY_ALWAYS = 0;
     localparam int          READY_RANDOM = 1;
     localparam int          READY_BURSTS = 2;
+    localparam int          READY_AFTER  = 3;
+    localparam int          READY_PULSES = 4;
     localparam int          ODD_PRIMES [5] = '{3, 5, 7, 11, 13};
 
+    localparam int          WINDOW          = 12;
+    localparam int          HARD_FIFO_BYTES = 16;
+    localparam longint      NEVER           = 64'h7FFF_FFFF_FFFF_FFFF;
+
+    // STATUS is judged only STATUS_SLACK cycles away from each change of the
+    // buffer model, because the loader closes a frame a few cycles after the
+    // judging edge and the decoding time is approximate.
+    localparam int          STATUS_SLACK    = 8;
+
     // ========================================================================
     // Ports
     // ========================================================================
@@ -234,6 +245,7 @@
     int          llr_burst           = 0;
     int          dec_burst           = 0;
     bit          hold_last_own       = 0;
+    longint      ready_from          = NEVER;
 
     // register model
     logic [31:0] model_ctrl          = CTRL_RESET;
@@ -419,6 +431,8 @@
         case (mode)
             READY_ALWAYS: return 1'b1;
             READY_RANDOM: return chance(ready_percent);
+            READY_AFTER:  return cycle + 1 >= ready_from;
+            READY_PULSES: return (cycle + 1) % 8 == 0;
             default: begin
                 if (burst == 0)
                     burst = chance(50) ? random_range(1, 300) : -random_range(1, 300);
@@ -1289,6 +1303,223 @@
     endtask
 
     // ========================================================================
+    // Buffer model and east byte order
+    // ========================================================================
+
+    // The model assumes that every LLR transfer of a case belongs to an own
+    // frame of buffer_k transfers, and that the decoder is idle when it starts.
+    bit          buffer_model_on     = 0;
+    int          buffer_k            = 256;
+    int          buffer_iterations   = 1;
+    int          buffer_closed       = 0;
+    longint      buffer_transfers    = 0;
+    longint      buffer_bytes_out    = 0;
+    longint      buffer_close_t [4];
+    longint      buffer_stall [4];
+    int          status_reads        = 0;
+    int          status_misses       = 0;
+    bit          status_polling      = 0;
+    bit          status_poll_busy    = 0;
+
+    bit          east_log_on         = 0;
+    logic [11:0] east_log [$];
+
+    function automatic longint decode_cycles(int k, int iterations);
+        int l;
+        l = 4 * WINDOW + 7;
+        return longint'(iterations * (2 * k + l + 11) + (iterations - 1) * (k + l + 11));
+    endfunction
+
+    // A frame starts decoding at the edge after it has closed and the frame
+    // before it has released its buffer, and holds the decoder for
+    // decode_cycles. Only east stalls counted in buffer_stall can lengthen
+    // that, so the latest release adds them.
+    function automatic void decode_bounds(int n, output longint start_lo, output longint start_hi,
+                                          output longint release_lo, output longint release_hi);
+        longint busy;
+        longint previous_lo;
+        longint previous_hi;
+        busy        = decode_cycles(buffer_k, buffer_iterations);
+        previous_lo = 0;
+        previous_hi = 0;
+        start_lo    = 0;
+        start_hi    = 0;
+        release_lo  = 0;
+        release_hi  = 0;
+        for (int i = 0; i <= n; i++) begin
+            start_lo    = (buffer_close_t[i] > previous_lo ? buffer_close_t[i] : previous_lo) + 1;
+            start_hi    = (buffer_close_t[i] > previous_hi ? buffer_close_t[i] : previous_hi) + 1;
+            release_lo  = start_lo + busy - 1;
+            release_hi  = start_hi + busy - 1 + buffer_stall[i];
+            previous_lo = release_lo;
+            previous_hi = release_hi;
+        end
+    endfunction
+
+    task automatic start_buffer_model(int c);
+        buffer_k          = case_k[c];
+        buffer_iterations = int'(case_cfg[c][1]);
+        buffer_closed     = 0;
+        buffer_transfers  = 0;
+        buffer_bytes_out  = 0;
+        foreach (buffer_stall[i])
+            buffer_stall[i] = 0;
+        buffer_model_on   = 1;
+    endtask
+
+    // Times are the edges after which a state holds, and a frame closes at
+    // the edge after its last transfer. A stalled east side can hold SISO A
+    // only while the frame and those before it owe more bytes than the
+    // hard-output FIFO takes, so only such cycles lengthen its decoding.
+    always @(posedge clk) begin : buffer_update
+        longint start_lo;
+        longint start_hi;
+        longint release_lo;
+        longint release_hi;
+        if (buffer_model_on) begin
+            if (llr_in_valid && llr_in_ready) begin
+                buffer_transfers++;
+                if (buffer_transfers % buffer_k == 0 && buffer_closed < 4) begin
+                    buffer_close_t[buffer_closed] = cycle + 1;
+                    buffer_closed++;
+                end
+            end
+            if (dec_out_valid && dec_out_ready)
+                buffer_bytes_out++;
+            if (!dec_out_ready)
+                for (int n = 0; n < buffer_closed; n++) begin
+                    decode_bounds(n, start_lo, start_hi, release_lo, release_hi);
+                    if (cycle >= start_lo && cycle < release_hi &&
+                        longint'((n + 1) * buffer_k / 8) - buffer_bytes_out > HARD_FIFO_BYTES)
+                        buffer_stall[n]++;
+                end
+        end
+    end
+
+    // A read returns the state after the edge two before the one at which
+    // it is taken, since the core registers STATUS once before the read.
+    task automatic check_status_read();
+        logic [31:0] data;
+        logic [1:0]  resp;
+        longint      accept;
+        bit          aborted;
+        longint      state_t;
+        longint      start_lo;
+        longint      start_hi;
+        longint      release_lo;
+        longint      release_hi;
+        int          full;
+        int          full_min;
+        int          full_max;
+        bit          decoding;
+        bit          decoding_must;
+        bit          decoding_may;
+        string       allowed;
+        string       problem;
+
+        axi_ar(ADDR_STATUS, axi_slack, 0, accept, aborted);
+        if (!aborted)
+            axi_r(data, resp, aborted);
+        if (aborted)
+            return;
+
+        // bounds from the buffers
+        state_t       = accept - 2;
+        full_min      = 0;
+        full_max      = 0;
+        decoding_must = 0;
+        decoding_may  = 0;
+        for (int n = 0; n < buffer_closed; n++) begin
+            decode_bounds(n, start_lo, start_hi, release_lo, release_hi);
+            if (buffer_close_t[n] + STATUS_SLACK <= state_t && state_t < release_lo - STATUS_SLACK)
+                full_min++;
+            if (buffer_close_t[n] - STATUS_SLACK <= state_t && state_t < release_hi + STATUS_SLACK)
+                full_max++;
+            if (start_hi + STATUS_SLACK <= state_t && state_t < release_lo - STATUS_SLACK)
+                decoding_must = 1;
+            if (start_lo - STATUS_SLACK <= state_t && state_t < release_hi + STATUS_SLACK)
+                decoding_may = 1;
+        end
+
+        // judgement
+        full     = int'(data[3:2]);
+        decoding = data[1];
+        problem  = "";
+        allowed  = decoding_must ? "1" : decoding_may ? "0 or 1" : "0";
+        if (resp != OKAY)
+            problem = $sformatf("answered %0d", resp);
+        else if (full < full_min || full > full_max || (decoding_must && !decoding) || (decoding && !decoding_may))
+            problem = $sformatf("DECODING %0d and FULL_BUFFERS %0d, the buffers give DECODING %s and FULL_BUFFERS %0d to %0d",
+                                decoding, full, allowed, full_min, full_max);
+        else if (int'(data[0]) + full > 2)
+            problem = "FRAME_OPEN + FULL_BUFFERS is above 2";
+        else if (full == 2 && !decoding)
+            problem = "both buffers full and DECODING 0";
+        else if (decoding && full == 0)
+            problem = "DECODING 1 and FULL_BUFFERS 0";
+        status_reads++;
+        if (problem != "") begin
+            status_misses++;
+            if (status_misses <= 4)
+                fail($sformatf("STATUS %08h read at cycle %0d: %s", data, accept, problem));
+        end
+    endtask
+
+    task automatic start_status_poll();
+        status_reads     = 0;
+        status_misses    = 0;
+        status_polling   = 1;
+        status_poll_busy = 1;
+        fork
+            begin
+                while (status_polling)
+                    check_status_read();
+                status_poll_busy = 0;
+            end
+        join_none
+    endtask
+
+    task automatic stop_status_poll(string what);
+        status_polling = 0;
+        while (status_poll_busy)
+            @(posedge clk);
+        buffer_model_on = 0;
+        if (status_misses > 4)
+            fail($sformatf("%s: %0d of %0d STATUS reads disagree with the buffers", what, status_misses, status_reads));
+        $display("INFO %s: %0d STATUS reads", what, status_reads);
+    endtask
+
+    always @(posedge clk) begin : east_logger
+        if (east_log_on && dec_out_valid && dec_out_ready)
+            east_log.push_back(dec_out_word());
+    end
+
+    function automatic logic [11:0] own_word(int c, logic [1:0] tag, int m);
+        return {tag, m == case_k[c] / 8 - 1, m == 0, case_dec[c][m]};
+    endfunction
+
+    function automatic logic [11:0] pass_word(dec_item_t item);
+        return {item.tag, item.last, item.first, item.data};
+    endfunction
+
+    task automatic expect_east_order(logic [11:0] expected [$], string what);
+        for (int i = 0; i < expected.size() && i < east_log.size(); i++)
+            if (east_log[i] != expected[i]) begin
+                fail($sformatf("%s: byte %0d at the east port was %s, expected %s",
+                               what, i, dec_text(east_log[i]), dec_text(expected[i])));
+                return;
+            end
+        if (east_log.size() != expected.size())
+            fail($sformatf("%s: %0d bytes left the east port, expected %0d", what, east_log.size(), expected.size()));
+    endtask
+
+    task automatic wait_dec_accepted(output longint accepted);
+        while (dec_q.size() > 0 || dec_busy)
+            @(posedge clk);
+        accepted = longint'(dec_pass_q[$].t);
+    endtask
+
+    // ========================================================================
     // Resets
     // ========================================================================
 
@@ -2433,6 +2664,153 @@
         $display("INFO core reset sweep, drops accepted at offsets%s from the reset pin", text);
     endtask
 
+    task automatic status_frames(int count, bit stall, string what);
+        longint done;
+        longint start_lo;
+        longint start_hi;
+        longint release_lo;
+        longint release_hi;
+
+        done = own_done;
+        start_buffer_model(K256_I1);
+        start_status_poll();
+        for (int i = 0; i < count; i++)
+            send_frame(K256_I1, 2'd1);
+
+        // east side stalled two bytes before the end of the first frame
+        if (stall) begin
+            while (own_done == done && own_index < case_k[K256_I1] / 8 - 2)
+                @(posedge clk);
+            ready_from     = NEVER;
+            dec_ready_mode = READY_AFTER;
+            wait_llr_sent();
+            core_wait(100);
+            dec_ready_mode = READY_ALWAYS;
+        end
+
+        // until the last buffer is released
+        wait_frames(done + count);
+        do begin
+            @(posedge clk);
+            decode_bounds(count - 1, start_lo, start_hi, release_lo, release_hi);
+        end while (cycle < release_hi + 2 * STATUS_SLACK);
+        stop_status_poll(what);
+        opened_model += count;
+        drain();
+        expect_idle({"after ", what});
+        expect_counters(0);
+    endtask
+
+    task automatic run_status();
+        load_case(K256_I1);
+        configure(K256_I1, 2'd1, 1);
+        status_frames(1, 0, "one frame");
+
+        // The third first waits for a buffer and holds the chain.
+        strict_llr = 0;
+        status_frames(3, 0, "three frames");
+        status_frames(3, 1, "three frames, east stalled");
+    endtask
+
+    // own byte held at the east port, passing byte accepted behind it
+    task automatic held_own_byte(logic [7:0] data, bit at_once, string what);
+        dec_item_t   item;
+        logic [11:0] expected [$];
+        longint      done;
+        longint      accepted;
+        int          held;
+
+        done = own_done;
+        east_log.delete();
+        east_log_on = 1;
+
+        // four own bytes on ready pulses, the fifth held
+        dec_ready_mode = READY_PULSES;
+        send_frame(K256_I1, 2'd1);
+        while (own_done == done && own_index < 4)
+            @(posedge clk);
+        ready_from     = NEVER;
+        dec_ready_mode = READY_AFTER;
+        while (!dec_out_valid)
+            @(posedge clk);
+        core_wait(2);
+        held = own_index;
+
+        // passing byte while the FIFO fills
+        item    = dec_item(data, 0, 0, other_tag(2'd1));
+        item.at = cycle + 40;
+        if (at_once)
+            ready_from = item.at + 1;
+        dec_q.push_back(item);
+        wait_dec_accepted(accepted);
+        if (!at_once)
+            ready_from = accepted + 4;
+        else if (accepted != item.at)
+            fail($sformatf("%s: passing byte accepted at cycle %0d, not at %0d", what, accepted, item.at));
+        if (own_index != held)
+            fail($sformatf("%s: own byte %0d left while the east side was stalled", what, held));
+
+        // order at the east port
+        wait_frames(done + 1);
+        drain();
+        east_log_on = 0;
+        for (int m = 0; m <= held; m++)
+            expected.push_back(own_word(K256_I1, 2'd1, m));
+        expected.push_back(pass_word(item));
+        for (int m = held + 1; m < case_k[K256_I1] / 8; m++)
+            expected.push_back(own_word(K256_I1, 2'd1, m));
+        expect_east_order(expected, what);
+        $display("INFO %s: own byte %0d held, passing byte accepted at cycle %0d", what, held, accepted);
+        dec_ready_mode = READY_ALWAYS;
+        opened_model++;
+        expect_idle({"after ", what});
+        expect_counters(0);
+    endtask
+
+    task automatic run_order();
+        dec_item_t   item;
+        logic [11:0] expected [$];
+        longint      accepted;
+
+        load_case(K256_I1);
+
+        // passing byte accepted behind a held passing byte
+        ready_from     = NEVER;
+        dec_ready_mode = READY_AFTER;
+        east_log_on    = 1;
+        item    = dec_item(8'h5a, 1, 0, other_tag(2'd1));
+        item.at = 60;
+        dec_q.push_back(item);
+        expected.push_back(pass_word(item));
+        configure(K256_I1, 2'd1, 1);
+        send_frame(K256_I1, 2'd1);
+        wait_own_accepted(case_k[K256_I1]);
+
+        // second passing byte while own bytes wait
+        item    = dec_item(8'ha5, 0, 1, other_tag(2'd1));
+        item.at = llr_last_t + 220;
+        dec_q.push_back(item);
+        wait_dec_accepted(accepted);
+        ready_from = accepted + 4;
+
+        // order at the east port
+        wait_frames(1);
+        drain();
+        east_log_on = 0;
+        expected.push_back(pass_word(item));
+        for (int m = 0; m < case_k[K256_I1] / 8; m++)
+            expected.push_back(own_word(K256_I1, 2'd1, m));
+        expect_east_order(expected, "passing byte behind a held passing byte");
+        $display("INFO passing byte behind a held passing byte: accepted at cycle %0d", accepted);
+        dec_ready_mode = READY_ALWAYS;
+        opened_model++;
+        expect_idle("after the held passing byte");
+        expect_counters(0);
+
+        held_own_byte(8'h3c, 0, "passing byte behind a held own byte");
+        held_own_byte(8'hc3, 1, "passing byte behind an own byte leaving at once");
+    endtask
+
     // ========================================================================
     // Main
     // ========================================================================
@@ -2500,6 +2878,8 @@
             "midframe":    run_midframe();
             "resets":      run_resets();
             "noisy":       run_noisy();
+            "status":      run_status();
+            "order":       run_order();
             default:       fail($sformatf("unknown test %s", test_name));
         endcase
         $display("INFO run %s: %0d core cycles, %0d frames decoded, %0d LLR transfers and %0d bytes passed",
