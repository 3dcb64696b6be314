// ============================================================================
// hccc_decoder_tb.sv
// Self-checking top-level testbench of the decoder
// ============================================================================

`timescale 1ns / 1ps

module hccc_decoder_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam logic [7:0]  ADDR_ID     = 8'h00;
    localparam logic [7:0]  ADDR_CTRL   = 8'h04;
    localparam logic [7:0]  ADDR_FRAME  = 8'h08;
    localparam logic [7:0]  ADDR_PI1    = 8'h0C;
    localparam logic [7:0]  ADDR_PI2    = 8'h10;
    localparam logic [7:0]  ADDR_APPLY  = 8'h14;
    localparam logic [7:0]  ADDR_STATUS = 8'h18;
    localparam logic [7:0]  ADDR_FRAMES = 8'h1C;
    localparam logic [7:0]  ADDR_ERRORS = 8'h20;

    localparam logic [1:0]  OKAY        = 2'd0;
    localparam logic [1:0]  SLVERR      = 2'd2;

    localparam logic [31:0] ID_VALUE    = 32'h4843_010C;
    localparam logic [31:0] CTRL_RESET  = 32'h0000_0000;
    localparam logic [31:0] FRAME_RESET = 32'h0000_0810;
    localparam logic [31:0] PI_RESET    = 32'h0040_001F;
    localparam logic [31:0] CTRL_MASK   = 32'h0000_0031;
    localparam logic [31:0] FRAME_MASK  = 32'h0000_1F1F;
    localparam logic [31:0] PI_MASK     = 32'h07FF_07FF;

    localparam logic [2:0]  ERR_RESTART = 3'b001;
    localparam logic [2:0]  ERR_ORPHAN  = 3'b010;
    localparam logic [2:0]  ERR_RETAG   = 3'b100;

    localparam int          NCASES      = 10;
    localparam int          WORKLOAD_A  = 0;
    localparam int          WORKLOAD_B  = 1;
    localparam int          R9_A        = 2;
    localparam int          R9_B        = 3;
    localparam int          K256_I1     = 4;
    localparam int          K256_I16    = 5;
    localparam int          K960        = 6;
    localparam int          K1024_I1    = 7;
    localparam int          NOISY       = 8;
    localparam int          K448        = 9;

    localparam int          RESET_CYCLES = 8;
    localparam int          READY_ALWAYS = 0;
    localparam int          READY_RANDOM = 1;
    localparam int          READY_BURSTS = 2;
    localparam int          ODD_PRIMES [5] = '{3, 5, 7, 11, 13};

    // ========================================================================
    // Ports
    // ========================================================================

    logic        clk;
    logic        rst_n;
    logic        s_axi_aclk;
    logic        s_axi_aresetn;
    logic        s_axi_awvalid;
    logic        s_axi_awready;
    logic [7:0]  s_axi_awaddr;
    logic        s_axi_wvalid;
    logic        s_axi_wready;
    logic [31:0] s_axi_wdata;
    logic [3:0]  s_axi_wstrb;
    logic        s_axi_bvalid;
    logic        s_axi_bready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_arvalid;
    logic        s_axi_arready;
    logic [7:0]  s_axi_araddr;
    logic        s_axi_rvalid;
    logic        s_axi_rready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        llr_in_valid;
    logic        llr_in_ready;
    logic [23:0] llr_in_data;
    logic        llr_in_first;
    logic [1:0]  llr_in_tag;
    logic        llr_out_valid;
    logic        llr_out_ready;
    logic [23:0] llr_out_data;
    logic        llr_out_first;
    logic [1:0]  llr_out_tag;
    logic        dec_in_valid;
    logic        dec_in_ready;
    logic [7:0]  dec_in_data;
    logic        dec_in_first;
    logic        dec_in_last;
    logic [1:0]  dec_in_tag;
    logic        dec_out_valid;
    logic        dec_out_ready;
    logic [7:0]  dec_out_data;
    logic        dec_out_first;
    logic        dec_out_last;
    logic [1:0]  dec_out_tag;
    logic        test_mode;
    logic        scan_en;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    hccc_decoder dut (.*);

    // ========================================================================
    // Bench state
    // ========================================================================

    typedef struct packed {
        logic [63:0] at;
        logic [63:0] t;
        logic [31:0] x;
        logic        meas;
        logic        own;
        logic        pass;
        logic [1:0]  tag;
        logic        first;
        logic [23:0] data;
    } llr_item_t;

    typedef struct packed {
        logic [63:0] at;
        logic [63:0] t;
        logic        meas;
        logic [1:0]  tag;
        logic        last;
        logic        first;
        logic [7:0]  data;
    } dec_item_t;

    typedef struct packed {
        logic [7:0]  case_index;
        logic [1:0]  tag;
    } own_frame_t;

    string       test_name;
    int          seed                = 1;
    int          error_count         = 0;
    longint      watchdog_limit      = 400000;
    logic [31:0] rng                 = 32'h1234_5678;

    longint      cycle               = 0;
    longint      axi_edge            = 0;
    bit          checks_on           = 0;

    // case data
    string       case_name [NCASES];
    bit          case_loaded [NCASES];
    int          case_k [NCASES];
    logic [31:0] case_cfg [NCASES][6];
    logic [23:0] case_llr [NCASES][1024];
    logic [7:0]  case_dec [NCASES][128];
    logic [7:0]  case_bits [NCASES][128];
    logic [32:0] file_cfg [0:5];
    logic [24:0] file_llr [0:1023];
    logic [8:0]  file_byte [0:127];

    // reset tracking, core domain
    int          core_low            = 0;
    int          core_high           = 0;
    int          core_last_low       = 0;
    bit          core_sure           = 0;
    bit          core_sure_prev      = 0;
    bit          core_unsettled      = 1;
    int          core_settled        = 0;

    // reset tracking, AXI domain
    int          axi_low             = 0;
    int          axi_high            = 0;
    int          axi_last_low        = 0;
    bit          axi_sure            = 0;
    bit          axi_sure_prev       = 0;
    bit          axi_unsettled       = 1;
    bit          core_seen_reset     = 0;
    bit          axi_seen_reset      = 0;

    // west LLR driver
    llr_item_t   llr_q[$];
    llr_item_t   llr_current;
    bit          llr_busy            = 0;
    bit          llr_hold            = 0;
    int          llr_gap_percent     = 0;
    longint      llr_accepted        = 0;
    longint      own_accepted        = 0;
    longint      llr_last_t          = 0;
    longint      reset_item_t        = 0;
    bit          traffic_stop        = 0;

    // west decoded-byte driver
    dec_item_t   dec_q[$];
    dec_item_t   dec_current;
    bit          dec_busy            = 0;
    int          dec_gap_percent     = 0;

    // east scoreboards
    llr_item_t   llr_pass_q[$];
    dec_item_t   dec_pass_q[$];
    own_frame_t  own_q[$];
    int          own_index           = 0;
    int          own_mismatches      = 0;
    longint      own_done            = 0;
    longint      own_first_t [$];
    longint      own_last_t [$];
    longint      llr_passed          = 0;
    longint      dec_passed          = 0;
    longint      own_bytes           = 0;
    logic [26:0] llr_east_last       = '0;
    logic [11:0] dec_east_last       = '0;
    logic [26:0] llr_east_prev       = '0;
    logic [11:0] dec_east_prev       = '0;
    bit          llr_east_prev_valid = 0;
    bit          dec_east_prev_valid = 0;
    bit          llr_ready_prev      = 0;
    bit          llr_ready_prev2     = 0;
    bit          dec_ready_prev      = 0;
    bit          dec_ready_prev2     = 0;
    bit          strict_llr          = 1;
    bit          strict_dec          = 1;
    bit          measure             = 0;
    int          latency_min         = 1000000;
    int          latency_max         = 0;
    longint      latency_count       = 0;

    // east ready
    int          llr_ready_mode      = READY_ALWAYS;
    int          dec_ready_mode      = READY_ALWAYS;
    int          ready_percent       = 70;
    int          llr_burst           = 0;
    int          dec_burst           = 0;
    bit          hold_last_own       = 0;

    // register model
    logic [31:0] model_ctrl          = CTRL_RESET;
    logic [31:0] model_frame         = FRAME_RESET;
    logic [31:0] model_pi1           = PI_RESET;
    logic [31:0] model_pi2           = PI_RESET;
    int          opened_model        = 0;
    longint      frames_model        = 0;

    // AXI master
    bit          axi_abort           = 0;
    int          axi_slack           = 1;
    longint      axi_start_cycle     = 0;
    int          bready_delay        = 0;
    int          rready_delay        = 0;
    longint      last_write_accept   = 0;
    longint      last_write_response = 0;

    // AXI monitor
    bit          write_accept_prev   = 0;
    bit          read_accept_prev    = 0;
    bit          b_prev_valid        = 0;
    bit          b_prev_ready        = 0;
    logic [1:0]  b_prev_resp         = '0;
    logic [1:0]  b_last              = '0;
    bit          r_prev_valid        = 0;
    bit          r_prev_ready        = 0;
    logic [33:0] r_prev              = '0;
    logic [33:0] r_last              = '0;

    // ========================================================================
    // Helpers
    // ========================================================================

    function automatic logic [31:0] random_word();
        rng = rng ^ (rng << 13);
        rng = rng ^ (rng >> 17);
        rng = rng ^ (rng << 5);
        return rng;
    endfunction

    function automatic int random_range(int lo, int hi);
        return lo + int'(random_word() % 32'(hi - lo + 1));
    endfunction

    function automatic bit chance(int percent);
        return int'(random_word() % 100) < percent;
    endfunction

    function automatic void fail(string message);
        error_count++;
        if (error_count <= 40)
            $display("BENCH FAIL %s (cycle %0d)", message, cycle);
        if (error_count == 40)
            $display("BENCH FAIL too many errors, further ones not shown");
    endfunction

    task automatic finish_run();
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", error_count);
        $finish;
    endtask

    task automatic core_wait(int n);
        repeat (n) @(posedge clk);
    endtask

    // ========================================================================
    // Clocks
    // ========================================================================

    // Edges are placed on absolute times, so the mean period is exact at the
    // 1 ps resolution. The AXI clock toggles in the same step as the core
    // clock rises, so both domains see one edge.
    real period_ns = 8.333;
    real edge_time = 0.0;

    initial begin
        clk        = 1'b0;
        s_axi_aclk = 1'b0;
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 8.333;
        forever begin
            edge_time = edge_time + period_ns / 2.0;
            #(edge_time - $realtime);
            clk        = 1'b1;
            s_axi_aclk = ~s_axi_aclk;
            edge_time = edge_time + period_ns / 2.0;
            #(edge_time - $realtime);
            clk = 1'b0;
        end
    end

    // ========================================================================
    // Case data
    // ========================================================================

    task automatic load_case(int c);
        string  base;
        int     count;
        if (case_loaded[c])
            return;
        base = {"tests/cases/", case_name[c]};
        for (int i = 0; i < 6; i++)
            file_cfg[i] = 33'h1_0000_0000;
        for (int i = 0; i < 1024; i++)
            file_llr[i] = 25'h100_0000;
        $readmemh({base, ".cfg.hex"}, file_cfg);
        for (int i = 0; i < 6; i++) begin
            if (file_cfg[i][32])
                fail($sformatf("%s.cfg.hex has fewer than 6 lines", base));
            case_cfg[c][i] = file_cfg[i][31:0];
        end
        case_k[c] = 64 * int'(case_cfg[c][0]);
        if (case_cfg[c][0] < 4 || case_cfg[c][0] > 16) begin
            fail($sformatf("%s.cfg.hex has KBLOCKS %0d", base, case_cfg[c][0]));
            case_k[c] = 256;
        end
        $readmemh({base, ".llr.hex"}, file_llr);
        count = 0;
        for (int i = 0; i < 1024; i++) begin
            if (!file_llr[i][24])
                count++;
            case_llr[c][i] = file_llr[i][23:0];
        end
        if (count != case_k[c])
            fail($sformatf("%s.llr.hex has %0d transfers, K is %0d", base, count, case_k[c]));
        for (int i = 0; i < 128; i++)
            file_byte[i] = 9'h100;
        $readmemh({base, ".dec.hex"}, file_byte);
        count = 0;
        for (int i = 0; i < 128; i++) begin
            if (!file_byte[i][8])
                count++;
            case_dec[c][i] = file_byte[i][7:0];
        end
        if (count != case_k[c] / 8)
            fail($sformatf("%s.dec.hex has %0d bytes, expected %0d", base, count, case_k[c] / 8));
        for (int i = 0; i < 128; i++)
            file_byte[i] = 9'h100;
        $readmemh({base, ".bits.hex"}, file_byte);
        for (int i = 0; i < 128; i++)
            case_bits[c][i] = file_byte[i][7:0];
        case_loaded[c] = 1;
    endtask

    function automatic logic [31:0] case_frame_reg(int c);
        return {19'd0, case_cfg[c][1][4:0], 3'd0, case_cfg[c][0][4:0]};
    endfunction

    function automatic logic [31:0] case_pi1_reg(int c);
        return {5'd0, case_cfg[c][3][10:0], 5'd0, case_cfg[c][2][10:0]};
    endfunction

    function automatic logic [31:0] case_pi2_reg(int c);
        return {5'd0, case_cfg[c][5][10:0], 5'd0, case_cfg[c][4][10:0]};
    endfunction

    // ========================================================================
    // Core domain: resets, drivers and east checks
    // ========================================================================

    function automatic logic [26:0] llr_out_word();
        return {llr_out_tag, llr_out_first, llr_out_data};
    endfunction

    function automatic logic [11:0] dec_out_word();
        return {dec_out_tag, dec_out_last, dec_out_first, dec_out_data};
    endfunction

    function automatic string llr_text(logic [26:0] w);
        return $sformatf("data %06h first %0d tag %0d", w[23:0], w[24], w[26:25]);
    endfunction

    function automatic string dec_text(logic [11:0] w);
        return $sformatf("data %02h first %0d last %0d tag %0d", w[7:0], w[8], w[9], w[11:10]);
    endfunction

    function automatic bit next_ready(int mode, inout int burst);
        case (mode)
            READY_ALWAYS: return 1'b1;
            READY_RANDOM: return chance(ready_percent);
            default: begin
                if (burst == 0)
                    burst = chance(50) ? random_range(1, 300) : -random_range(1, 300);
                if (burst > 0) begin
                    burst--;
                    return 1'b1;
                end
                burst++;
                return 1'b0;
            end
        endcase
    endfunction

    task automatic core_flush();
        llr_q.delete();
        dec_q.delete();
        llr_busy = 0;
        dec_busy = 0;
        llr_pass_q.delete();
        dec_pass_q.delete();
        own_q.delete();
        own_index      = 0;
        own_mismatches = 0;
        llr_east_last   = '0;
        dec_east_last  = '0;
        opened_model   = 0;
        frames_model   = 0;
    endtask

    task automatic own_byte(logic [11:0] got);
        own_frame_t  frame;
        int          bytes;
        logic [11:0] expected;
        frame = own_q[0];
        bytes = case_k[frame.case_index] / 8;
        expected = {frame.tag, own_index == bytes - 1, own_index == 0,
                    case_dec[frame.case_index][own_index]};
        if (got != expected) begin
            own_mismatches++;
            if (own_mismatches <= 4)
                fail($sformatf("decoded byte %0d of %s: got %s, expected %s", own_index,
                               case_name[frame.case_index], dec_text(got), dec_text(expected)));
        end
        if (own_index == 0)
            own_first_t.push_back(cycle);
        own_index++;
        own_bytes++;
        if (own_index == bytes) begin
            if (own_mismatches > 0)
                fail($sformatf("frame %s with tag %0d: %0d of %0d bytes differ",
                               case_name[frame.case_index], frame.tag, own_mismatches, bytes));
            $display("INFO frame %s tag %0d decoded, last byte at cycle %0d",
                     case_name[frame.case_index], frame.tag, cycle);
            void'(own_q.pop_front());
            own_last_t.push_back(cycle);
            own_index      = 0;
            own_mismatches = 0;
            own_done++;
            frames_model++;
        end
    endtask

    always @(posedge clk) begin : core_domain
        bit          core_flush_now;
        bit          must_pass;
        bit          matched;
        logic [26:0] llr_word;
        logic [11:0] dec_word;
        llr_item_t   llr_head;
        dec_item_t   dec_head;
        int          latency;

        if (cycle >= watchdog_limit) begin
            fail($sformatf("watchdog: run %s did not finish in %0d cycles", test_name, watchdog_limit));
            finish_run();
        end

        // reset pin
        if (!rst_n) begin
            core_low++;
            core_high = 0;
        end else begin
            if (core_high == 0)
                core_last_low = core_low;
            if (core_high < 1000000)
                core_high++;
            core_low = 0;
        end
        core_sure      = rst_n ? (core_high <= 2 && core_last_low + core_high >= 5) : (core_low >= 5);
        core_unsettled = !rst_n || core_high <= 4;
        core_settled   = core_unsettled ? 0 : core_settled + 1;
        core_flush_now = core_sure && !core_sure_prev;
        core_sure_prev = core_sure;
        if (core_flush_now) begin
            core_seen_reset = 1;
            core_flush();
        end
        if (core_seen_reset && axi_seen_reset)
            checks_on = 1;

        // reset values
        if (checks_on && core_sure) begin
            if (llr_in_ready || dec_in_ready || llr_out_valid || dec_out_valid)
                fail($sformatf("chain ready or valid is 1 during a core reset (llr_in_ready %0d dec_in_ready %0d llr_out_valid %0d dec_out_valid %0d)",
                               llr_in_ready, dec_in_ready, llr_out_valid, dec_out_valid));
            if (llr_out_word() != 0 || dec_out_word() != 0)
                fail($sformatf("chain data outputs are not 0 during a core reset (llr %s, dec %s)",
                               llr_text(llr_out_word()), dec_text(dec_out_word())));
        end

        // west LLR port
        if (llr_busy && llr_in_valid && llr_in_ready && checks_on) begin
            llr_current.t    = cycle;
            llr_current.meas = measure;
            if (llr_current.pass)
                llr_pass_q.push_back(llr_current);
            if (llr_current.own)
                own_accepted++;
            llr_last_t = cycle;
            if (llr_current.x == 32'hFFFF_FFFF)
                reset_item_t = cycle;
            llr_accepted++;
            llr_busy = 0;
        end
        if (!llr_busy && !llr_hold && llr_q.size() > 0) begin
            if (llr_q[0].at != 0 ? llr_q[0].at <= cycle + 1 : !chance(llr_gap_percent)) begin
                llr_current  = llr_q.pop_front();
                llr_busy = 1;
            end
        end
        llr_in_valid <= llr_busy;
        if (llr_busy) begin
            llr_in_data  <= llr_current.data;
            llr_in_first <= llr_current.first;
            llr_in_tag   <= llr_current.tag;
        end else begin
            llr_in_data  <= random_word();
            llr_in_first <= random_word();
            llr_in_tag   <= random_word();
        end

        // west decoded-byte port
        if (dec_busy && dec_in_valid && dec_in_ready && checks_on) begin
            dec_current.t    = cycle;
            dec_current.meas = measure;
            dec_pass_q.push_back(dec_current);
            dec_busy = 0;
        end
        if (!dec_busy && dec_q.size() > 0) begin
            if (dec_q[0].at != 0 ? dec_q[0].at <= cycle + 1 : !chance(dec_gap_percent)) begin
                dec_current  = dec_q.pop_front();
                dec_busy = 1;
            end
        end
        dec_in_valid <= dec_busy;
        if (dec_busy) begin
            dec_in_data  <= dec_current.data;
            dec_in_first <= dec_current.first;
            dec_in_last  <= dec_current.last;
            dec_in_tag   <= dec_current.tag;
        end else begin
            dec_in_data  <= random_word();
            dec_in_first <= random_word();
            dec_in_last  <= random_word();
            dec_in_tag   <= random_word();
        end

        // east LLR port
        llr_word = llr_out_word();
        if (checks_on) begin
            if (!core_unsettled) begin
                if (llr_east_prev_valid && !llr_ready_prev) begin
                    if (!llr_out_valid)
                        fail("llr_out_valid fell before its transfer");
                    else if (llr_word != llr_east_prev)
                        fail($sformatf("llr_out changed while stalled: %s after %s", llr_text(llr_word), llr_text(llr_east_prev)));
                end else if (!llr_out_valid && llr_word != llr_east_last) begin
                    fail($sformatf("llr_out changed while llr_out_valid is 0: %s, last transfer %s",
                                   llr_text(llr_word), llr_text(llr_east_last)));
                end
            end
            must_pass = strict_llr && !core_unsettled && llr_pass_q.size() > 0 &&
                        llr_pass_q[0].t + 2 == cycle && llr_out_ready && llr_ready_prev;
            if (llr_out_valid && llr_out_ready) begin
                if (llr_pass_q.size() == 0) begin
                    fail($sformatf("LLR transfer at the east port that was not expected to pass: %s", llr_text(llr_word)));
                end else begin
                    llr_head = llr_pass_q.pop_front();
                    latency  = int'(cycle - llr_head.t);
                    if (llr_word != {llr_head.tag, llr_head.first, llr_head.data})
                        fail($sformatf("LLR transfer at the east port: got %s, expected %s (accepted at cycle %0d)",
                                       llr_text(llr_word), llr_text({llr_head.tag, llr_head.first, llr_head.data}), llr_head.t));
                    if (latency < 2)
                        fail($sformatf("LLR transfer passed in %0d cycles", latency));
                    if (llr_head.meas) begin
                        latency_count++;
                        if (latency < latency_min) latency_min = latency;
                        if (latency > latency_max) latency_max = latency;
                    end
                    llr_passed++;
                end
                llr_east_last = llr_word;
            end else if (must_pass) begin
                fail($sformatf("LLR transfer accepted at cycle %0d did not leave the east port 2 cycles later with the east side ready",
                               llr_pass_q[0].t));
            end
            if (strict_llr && core_settled >= 8 && llr_out_ready && llr_ready_prev && llr_ready_prev2 && !llr_in_ready)
                fail("llr_in_ready is 0 although the east side has been ready for 3 cycles");
        end

        // east decoded-byte port
        dec_word = dec_out_word();
        if (checks_on) begin
            if (!core_unsettled) begin
                if (dec_east_prev_valid && !dec_ready_prev) begin
                    if (!dec_out_valid)
                        fail("dec_out_valid fell before its transfer");
                    else if (dec_word != dec_east_prev)
                        fail($sformatf("dec_out changed while stalled: %s after %s", dec_text(dec_word), dec_text(dec_east_prev)));
                end else if (!dec_out_valid && dec_word != dec_east_last) begin
                    fail($sformatf("dec_out changed while dec_out_valid is 0: %s, last transfer %s",
                                   dec_text(dec_word), dec_text(dec_east_last)));
                end
            end
            must_pass = strict_dec && !core_unsettled && dec_pass_q.size() > 0 &&
                        dec_pass_q[0].t + 2 == cycle && dec_out_ready && dec_ready_prev;
            matched = 0;
            if (dec_out_valid && dec_out_ready) begin
                if (dec_pass_q.size() > 0) begin
                    dec_head = dec_pass_q[0];
                    if (cycle >= dec_head.t + 2 &&
                        dec_word == {dec_head.tag, dec_head.last, dec_head.first, dec_head.data}) begin
                        void'(dec_pass_q.pop_front());
                        matched = 1;
                        dec_passed++;
                        if (dec_head.meas) begin
                            latency = int'(cycle - dec_head.t);
                            latency_count++;
                            if (latency < latency_min) latency_min = latency;
                            if (latency > latency_max) latency_max = latency;
                        end
                    end
                end
                if (!matched) begin
                    if (own_q.size() > 0)
                        own_byte(dec_word);
                    else if (dec_pass_q.size() > 0)
                        fail($sformatf("decoded byte at the east port: got %s, expected the passing %s (accepted at cycle %0d)",
                                       dec_text(dec_word), dec_text({dec_pass_q[0].tag, dec_pass_q[0].last, dec_pass_q[0].first, dec_pass_q[0].data}),
                                       dec_pass_q[0].t));
                    else
                        fail($sformatf("decoded byte at the east port with none expected: %s", dec_text(dec_word)));
                end
                dec_east_last = dec_word;
            end
            if (must_pass && !matched)
                fail($sformatf("passing byte accepted at cycle %0d did not leave the east port 2 cycles later with the east side ready",
                               dec_pass_q[0].t));
            if (strict_dec && core_settled >= 8 && dec_out_ready && dec_ready_prev && dec_ready_prev2 && !dec_in_ready)
                fail("dec_in_ready is 0 although the east side has been ready for 3 cycles");
        end

        llr_east_prev_valid = llr_out_valid;
        llr_east_prev       = llr_word;
        dec_east_prev_valid = dec_out_valid;
        dec_east_prev       = dec_word;
        llr_ready_prev2    = llr_ready_prev;
        llr_ready_prev     = llr_out_ready;
        dec_ready_prev2    = dec_ready_prev;
        dec_ready_prev     = dec_out_ready;

        // east ready
        llr_out_ready <= next_ready(llr_ready_mode, llr_burst);
        if (hold_last_own && own_q.size() > 0 && own_index == case_k[own_q[0].case_index] / 8 - 1)
            dec_out_ready <= 1'b0;
        else
            dec_out_ready <= next_ready(dec_ready_mode, dec_burst);

        cycle <= cycle + 1;
    end

    // ========================================================================
    // AXI domain: reset and protocol checks
    // ========================================================================

    always @(posedge s_axi_aclk) begin : axi_domain
        bit write_accept;
        bit read_accept;
        bit new_write_response;
        bit new_read_response;

        if (!s_axi_aresetn) begin
            axi_low++;
            axi_high = 0;
        end else begin
            if (axi_high == 0)
                axi_last_low = axi_low;
            if (axi_high < 1000000)
                axi_high++;
            axi_low = 0;
        end
        axi_sure      = s_axi_aresetn ? (axi_high <= 2 && axi_last_low + axi_high >= 5) : (axi_low >= 5);
        axi_unsettled = !s_axi_aresetn || axi_high <= 4;
        if (axi_sure && !axi_sure_prev) begin
            axi_seen_reset = 1;
            b_last = '0;
            r_last = '0;
        end
        axi_sure_prev = axi_sure;

        write_accept = s_axi_awvalid && s_axi_wvalid && s_axi_awready && s_axi_wready;
        read_accept = s_axi_arvalid && s_axi_arready;

        if (checks_on && axi_sure) begin
            if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
                fail($sformatf("AXI ready or valid is 1 during an AXI reset (awready %0d wready %0d arready %0d bvalid %0d rvalid %0d)",
                               s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
            if (s_axi_bresp != 0 || s_axi_rresp != 0 || s_axi_rdata != 0)
                fail($sformatf("AXI response outputs are not 0 during an AXI reset (bresp %0d rresp %0d rdata %08h)",
                               s_axi_bresp, s_axi_rresp, s_axi_rdata));
        end

        if (checks_on && !axi_unsettled) begin
            if (s_axi_awready != s_axi_wready)
                fail($sformatf("s_axi_awready %0d and s_axi_wready %0d differ", s_axi_awready, s_axi_wready));
            if (s_axi_awvalid && s_axi_awready && !s_axi_wvalid)
                fail("write address accepted without write data");
            if (s_axi_wvalid && s_axi_wready && !s_axi_awvalid)
                fail("write data accepted without write address");
            if (write_accept && s_axi_bvalid && !s_axi_bready)
                fail("write accepted while a write response is waiting");
            if (read_accept && s_axi_rvalid && !s_axi_rready)
                fail("read accepted while a read response is waiting");

            new_write_response = s_axi_bvalid && (!b_prev_valid || b_prev_ready);
            if (new_write_response && !write_accept_prev)
                fail("write response without a write");
            if (!new_write_response && write_accept_prev)
                fail("no write response in the cycle after the write was accepted");
            if (b_prev_valid && !b_prev_ready && (!s_axi_bvalid || s_axi_bresp != b_prev_resp))
                fail("write response dropped or changed before it was taken");
            if (!s_axi_bvalid && s_axi_bresp != b_last)
                fail($sformatf("s_axi_bresp changed to %0d while s_axi_bvalid is 0 (last %0d)", s_axi_bresp, b_last));

            new_read_response = s_axi_rvalid && (!r_prev_valid || r_prev_ready);
            if (new_read_response && !read_accept_prev)
                fail("read response without a read");
            if (!new_read_response && read_accept_prev)
                fail("no read response in the cycle after the read was accepted");
            if (r_prev_valid && !r_prev_ready && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != r_prev))
                fail("read response dropped or changed before it was taken");
            if (!s_axi_rvalid && {s_axi_rresp, s_axi_rdata} != r_last)
                fail($sformatf("read response outputs changed to %08h/%0d while s_axi_rvalid is 0 (last %08h/%0d)",
                               s_axi_rdata, s_axi_rresp, r_last[31:0], r_last[33:32]));
        end

        if (s_axi_bvalid && s_axi_bready)
            b_last = s_axi_bresp;
        if (s_axi_rvalid && s_axi_rready)
            r_last = {s_axi_rresp, s_axi_rdata};
        write_accept_prev   = write_accept;
        read_accept_prev   = read_accept;
        b_prev_valid = s_axi_bvalid;
        b_prev_ready = s_axi_bready;
        b_prev_resp  = s_axi_bresp;
        r_prev_valid = s_axi_rvalid;
        r_prev_ready = s_axi_rready;
        r_prev       = {s_axi_rresp, s_axi_rdata};

        axi_edge <= axi_edge + 1;
    end

    // ========================================================================
    // Register model
    // ========================================================================

    function automatic bit qpp_valid(int f1, int f2, int n, int blocks);
        if (f1 % 2 == 0 || f2 % 2 != 0 || f1 >= n || f2 >= n)
            return 0;
        foreach (ODD_PRIMES[i])
            if (blocks % ODD_PRIMES[i] == 0 && (f1 % ODD_PRIMES[i] == 0 || f2 % ODD_PRIMES[i] != 0))
                return 0;
        return 1;
    endfunction

    function automatic bit set_valid(logic [31:0] frame, logic [31:0] pi1, logic [31:0] pi2);
        int blocks;
        blocks = int'(frame[4:0]);
        return qpp_valid(int'(pi1[10:0]), int'(pi1[26:16]), 64 * blocks, blocks) &&
               qpp_valid(int'(pi2[10:0]), int'(pi2[26:16]), 128 * blocks, blocks);
    endfunction

    function automatic void model_reset();
        model_ctrl  = CTRL_RESET;
        model_frame = FRAME_RESET;
        model_pi1   = PI_RESET;
        model_pi2   = PI_RESET;
    endfunction

    // Only fields are written here; the bits outside them are treated by
    // the caller, which accepts either outcome of such a write.
    function automatic logic [1:0] model_write_resp(logic [7:0] addr, logic [31:0] data, logic [3:0] strb);
        if (strb != 4'hF)
            return SLVERR;
        case (addr & 8'hFC)
            ADDR_CTRL,
            ADDR_PI1,
            ADDR_PI2,
            ADDR_ERRORS: return OKAY;
            ADDR_FRAME:  return (data[4:0] >= 4 && data[4:0] <= 16 && data[12:8] >= 1 && data[12:8] <= 16) ? OKAY : SLVERR;
            ADDR_APPLY:  return set_valid(model_frame, model_pi1, model_pi2) ? OKAY : SLVERR;
            default:     return SLVERR;
        endcase
    endfunction

    function automatic void model_write(logic [7:0] addr, logic [31:0] data);
        case (addr & 8'hFC)
            ADDR_CTRL:  model_ctrl  = data & CTRL_MASK;
            ADDR_FRAME: model_frame = data & FRAME_MASK;
            ADDR_PI1:   model_pi1   = data & PI_MASK;
            ADDR_PI2:   model_pi2   = data & PI_MASK;
            default: ;
        endcase
    endfunction

    // Core-domain registers come back as unknown, and the caller checks them.
    function automatic void model_read(logic [7:0] addr, output logic [31:0] data, output logic [1:0] resp, output bit known);
        known = 1;
        resp  = OKAY;
        case (addr & 8'hFC)
            ADDR_ID:     data = ID_VALUE;
            ADDR_CTRL:   data = model_ctrl;
            ADDR_FRAME:  data = model_frame;
            ADDR_PI1:    data = model_pi1;
            ADDR_PI2:    data = model_pi2;
            ADDR_APPLY:  data = 0;
            ADDR_STATUS,
            ADDR_FRAMES,
            ADDR_ERRORS: begin
                data  = 0;
                known = 0;
            end
            default: begin
                data = 0;
                resp = SLVERR;
            end
        endcase
    endfunction

    // ========================================================================
    // AXI master
    // ========================================================================

    // Tasks drive 1 ns after the edge, because the simulator commits a
    // task's nonblocking writes before the design samples that edge.

    task automatic axi_drive_idle_write();
        s_axi_awvalid <= #1 1'b0;
        s_axi_wvalid  <= #1 1'b0;
        s_axi_awaddr  <= #1 random_word();
        s_axi_wdata   <= #1 random_word();
        s_axi_wstrb   <= #1 random_word();
    endtask

    task automatic axi_drive_idle_read();
        s_axi_arvalid <= #1 1'b0;
        s_axi_araddr  <= #1 random_word();
    endtask

    // The request is first sampled at the first AXI edge at or after the
    // core cycle start, and accept is the core cycle of its acceptance. The
    // default slack is not held within a few cycles of a reset.
    function automatic bit axi_quiet(int slack);
        return slack != axi_slack || (axi_high > 8 && core_settled > 16);
    endfunction

    task automatic axi_aw_w(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            input int slack, input longint start, output longint accept, output bit aborted);
        longint first_edge;
        bit     quiet;
        do
            @(posedge s_axi_aclk);
        while (cycle + 2 < start);
        aborted = axi_abort;
        accept  = 0;
        if (aborted)
            return;
        s_axi_awvalid <= #1 1'b1;
        s_axi_wvalid  <= #1 1'b1;
        s_axi_awaddr  <= #1 addr;
        s_axi_wdata   <= #1 data;
        s_axi_wstrb   <= #1 strb;
        first_edge = axi_edge + 1;
        quiet      = axi_quiet(slack);
        forever begin
            @(posedge s_axi_aclk);
            if (axi_abort) begin
                aborted = 1;
                break;
            end
            if (s_axi_awready && s_axi_wready)
                break;
            if (axi_edge - first_edge > 5000) begin
                fail($sformatf("write to %02h not accepted", addr));
                aborted = 1;
                break;
            end
        end
        accept = cycle;
        last_write_accept = cycle;
        axi_drive_idle_write();
        if (!aborted && quiet && axi_edge - first_edge > slack)
            fail($sformatf("write to %02h accepted %0d AXI cycles after it was presented", addr, axi_edge - first_edge));
    endtask

    task automatic axi_b(output logic [1:0] resp, output bit aborted);
        int wait_edges;
        aborted = 0;
        resp    = '0;
        wait_edges = 0;
        if (bready_delay > 0) begin
            repeat (bready_delay) begin
                @(posedge s_axi_aclk);
                if (axi_abort) begin
                    aborted = 1;
                    return;
                end
            end
        end
        s_axi_bready <= #1 1'b1;
        forever begin
            @(posedge s_axi_aclk);
            if (axi_abort) begin
                aborted = 1;
                break;
            end
            if (s_axi_bvalid && s_axi_bready) begin
                resp = s_axi_bresp;
                last_write_response = cycle;
                break;
            end
            if (++wait_edges > 5000) begin
                fail("no write response");
                aborted = 1;
                break;
            end
        end
        s_axi_bready <= #1 1'b0;
    endtask

    task automatic axi_ar(input logic [7:0] addr, input int slack, input longint start,
                          output longint accept, output bit aborted);
        longint first_edge;
        bit     quiet;
        do
            @(posedge s_axi_aclk);
        while (cycle + 2 < start);
        aborted = axi_abort;
        accept  = 0;
        if (aborted)
            return;
        s_axi_arvalid <= #1 1'b1;
        s_axi_araddr  <= #1 addr;
        first_edge = axi_edge + 1;
        quiet      = axi_quiet(slack);
        forever begin
            @(posedge s_axi_aclk);
            if (axi_abort) begin
                aborted = 1;
                break;
            end
            if (s_axi_arready)
                break;
            if (axi_edge - first_edge > 5000) begin
                fail($sformatf("read of %02h not accepted", addr));
                aborted = 1;
                break;
            end
        end
        accept = cycle;
        axi_drive_idle_read();
        if (!aborted && quiet && axi_edge - first_edge > slack)
            fail($sformatf("read of %02h accepted %0d AXI cycles after it was presented", addr, axi_edge - first_edge));
    endtask

    task automatic axi_r(output logic [31:0] data, output logic [1:0] resp, output bit aborted);
        int wait_edges;
        aborted = 0;
        resp    = '0;
        data    = '0;
        wait_edges = 0;
        if (rready_delay > 0) begin
            repeat (rready_delay) begin
                @(posedge s_axi_aclk);
                if (axi_abort) begin
                    aborted = 1;
                    return;
                end
            end
        end
        s_axi_rready <= #1 1'b1;
        forever begin
            @(posedge s_axi_aclk);
            if (axi_abort) begin
                aborted = 1;
                break;
            end
            if (s_axi_rvalid && s_axi_rready) begin
                data = s_axi_rdata;
                resp = s_axi_rresp;
                break;
            end
            if (++wait_edges > 5000) begin
                fail("no read response");
                aborted = 1;
                break;
            end
        end
        s_axi_rready <= #1 1'b0;
    endtask

    // Write checked against the model. Bits outside the fields may be taken
    // as reserved or as part of an out-of-range field, so such a write may
    // answer either way, and the register must then read back accordingly.
    task automatic reg_write(input logic [7:0] addr, input logic [31:0] data,
                             input logic [3:0] strb = 4'hF, input bit loose = 0);
        logic [1:0] expected;
        logic [1:0] resp;
        longint     accept;
        bit         aborted;
        expected = model_write_resp(addr, data, strb);
        axi_aw_w(addr, data, strb, axi_slack, axi_start_cycle, accept, aborted);
        if (!aborted)
            axi_b(resp, aborted);
        if (aborted)
            return;
        if (loose && resp == SLVERR)
            return;
        if (resp != expected) begin
            fail($sformatf("write %08h to %02h with strobes %b answered %0d, expected %0d", data, addr, strb, resp, expected));
            return;
        end
        if (resp == OKAY)
            model_write(addr, data);
    endtask

    task automatic reg_read(input logic [7:0] addr, output logic [31:0] data);
        logic [31:0] expected;
        logic [1:0]  expected_resp;
        logic [1:0]  resp;
        bit          known;
        longint      accept;
        bit          aborted;
        model_read(addr, expected, expected_resp, known);
        axi_ar(addr, axi_slack, axi_start_cycle, accept, aborted);
        if (!aborted)
            axi_r(data, resp, aborted);
        if (aborted)
            return;
        if (resp != expected_resp)
            fail($sformatf("read of %02h answered %0d, expected %0d", addr, resp, expected_resp));
        if (known && data != expected)
            fail($sformatf("read of %02h returned %08h, expected %08h", addr, data, expected));
    endtask

    task automatic expect_reg(input logic [7:0] addr, input logic [31:0] expected, input string what = "");
        logic [31:0] data;
        reg_read(addr, data);
        if (data != expected)
            fail($sformatf("read of %02h%s returned %08h, expected %08h", addr, what, data, expected));
    endtask

    function automatic logic [31:0] status_word(bit open, bit decoding, int full, int opened);
        return {16'd0, 8'(opened), 4'd0, 2'(full), decoding, open};
    endfunction

    task automatic expect_status(bit open, bit decoding, int full, string what = "");
        expect_reg(ADDR_STATUS, status_word(open, decoding, full, opened_model), {" (STATUS ", what, ")"});
    endtask

    // The inner SISO of the last phase 1 runs on after the last byte has
    // left, so STATUS is polled until the decoder is idle.
    task automatic expect_idle(string what);
        logic [31:0] data;
        int          polls;
        polls = 0;
        do begin
            reg_read(ADDR_STATUS, data);
            polls++;
        end while (data[3:0] != 0 && polls < 1000);
        expect_status(0, 0, 0, what);
    endtask

    task automatic expect_counters(logic [2:0] errors);
        expect_reg(ADDR_FRAMES, 32'(frames_model), " (FRAMES)");
        expect_reg(ADDR_ERRORS, {29'd0, errors}, " (ERRORS)");
    endtask

    task automatic apply(logic [1:0] expected);
        logic [1:0] predicted;
        predicted = set_valid(model_frame, model_pi1, model_pi2) ? OKAY : SLVERR;
        if (predicted != expected)
            fail("the staged set is not the one the test meant to apply");
        reg_write(ADDR_APPLY, 32'h1);
    endtask

    task automatic configure(int c, logic [1:0] tag, bit enable);
        reg_write(ADDR_FRAME, case_frame_reg(c));
        reg_write(ADDR_PI1, case_pi1_reg(c));
        reg_write(ADDR_PI2, case_pi2_reg(c));
        reg_write(ADDR_CTRL, {26'd0, tag, 3'd0, enable});
        apply(OKAY);
    endtask

    task automatic wait_opened(int count);
        logic [31:0] data;
        int          polls;
        polls = 0;
        forever begin
            reg_read(ADDR_STATUS, data);
            if (int'(data[15:8]) == (count & 255))
                break;
            if (++polls > 3000) begin
                fail($sformatf("STATUS.OPENED did not reach %0d (reads %0d)", count, data[15:8]));
                break;
            end
        end
    endtask

    // ========================================================================
    // Chain traffic
    // ========================================================================

    function automatic llr_item_t llr_item(logic [23:0] data, logic first, logic [1:0] tag, bit pass);
        llr_item_t item;
        item       = '0;
        item.data  = data;
        item.first = first;
        item.tag   = tag;
        item.pass  = pass;
        return item;
    endfunction

    function automatic dec_item_t dec_item(logic [7:0] data, logic first, logic last, logic [1:0] tag);
        dec_item_t item;
        item       = '0;
        item.data  = data;
        item.first = first;
        item.last  = last;
        item.tag   = tag;
        return item;
    endfunction

    function automatic llr_item_t own_item(int c, int x, logic [1:0] tag);
        llr_item_t item;
        item     = llr_item(case_llr[c][x], x == 0, tag, 0);
        item.own = 1;
        item.x   = 32'(x);
        return item;
    endfunction

    // part of a frame
    task automatic send_part(int c, logic [1:0] tag, int from, int to);
        for (int x = from; x < to; x++)
            llr_q.push_back(own_item(c, x, tag));
    endtask

    task automatic send_frame(int c, logic [1:0] tag);
        send_part(c, tag, 0, case_k[c]);
        expect_frame(c, tag);
    endtask

    function automatic void expect_frame(int c, logic [1:0] tag);
        own_frame_t frame;
        frame.case_index = 8'(c);
        frame.tag        = tag;
        own_q.push_back(frame);
    endfunction

    function automatic logic [1:0] other_tag(logic [1:0] tag);
        logic [1:0] t;
        t = 2'(random_range(0, 2));
        return t >= tag ? t + 2'd1 : t;
    endfunction

    function automatic llr_item_t foreign_item(logic [1:0] own_tag);
        return llr_item(random_word(), chance(10), other_tag(own_tag), 1);
    endfunction

    task automatic send_foreign(int count, logic [1:0] own_tag);
        for (int i = 0; i < count; i++)
            llr_q.push_back(foreign_item(own_tag));
    endtask

    task automatic send_bytes(int count);
        for (int i = 0; i < count; i++)
            dec_q.push_back(dec_item(random_word(), chance(15), chance(15), random_word()));
    endtask

    // own frame among foreign transfers
    task automatic send_mixed(int c, logic [1:0] tag, int foreign);
        int own_left;
        int x;
        own_left = case_k[c];
        x = 0;
        while (own_left + foreign > 0) begin
            if (int'(random_word() % 32'(own_left + foreign)) < own_left) begin
                llr_q.push_back(own_item(c, x, tag));
                x++;
                own_left--;
            end else begin
                llr_q.push_back(foreign_item(tag));
                foreign--;
            end
        end
        expect_frame(c, tag);
    endtask

    task automatic wait_llr_sent();
        int n;
        n = 0;
        while (llr_q.size() > 0 || llr_busy) begin
            @(posedge clk);
            if (++n > 200000) begin
                fail("west LLR transfers not accepted");
                break;
            end
        end
    endtask

    task automatic wait_own_accepted(longint count);
        while (own_accepted < count)
            @(posedge clk);
    endtask

    task automatic wait_frames(longint count, int limit = 150000);
        int n;
        n = 0;
        while (own_done < count) begin
            @(posedge clk);
            if (++n > limit) begin
                fail($sformatf("%0d frames decoded, expected %0d", own_done, count));
                break;
            end
        end
    endtask

    // queues empty, outputs quiet
    task automatic drain(int limit = 150000);
        int n;
        n = 0;
        while (llr_q.size() > 0 || llr_busy || dec_q.size() > 0 || dec_busy ||
               llr_pass_q.size() > 0 || dec_pass_q.size() > 0 || own_q.size() > 0) begin
            @(posedge clk);
            if (++n > limit) begin
                fail($sformatf("traffic did not drain: %0d LLR and %0d bytes to send, %0d LLR and %0d bytes to pass, %0d frames to decode",
                               llr_q.size() + llr_busy, dec_q.size() + dec_busy, llr_pass_q.size(), dec_pass_q.size(), own_q.size()));
                core_flush();
                break;
            end
        end
        repeat (40) begin
            @(posedge clk);
            if (llr_out_valid || dec_out_valid)
                fail("output valid after every expected transfer has left");
        end
    endtask

    // ========================================================================
    // Resets
    // ========================================================================

    longint    rst_low_edge     = 0;
    longint    rst_high_edge    = 0;
    bit        pulse_busy       = 0;
    bit        pulse_started    = 0;
    llr_item_t reset_item;
    bit        reset_item_valid = 0;

    // The pins change after a core edge that is (parity 0) or is not
    // (parity 1) also an AXI edge, and stay low for exactly 8 core edges.
    task automatic pulse_reset(bit core, bit axi, int parity);
        pulse_busy = 1;
        @(posedge clk);
        while (s_axi_aclk != (parity == 0))
            @(posedge clk);
        if (axi)
            axi_abort = 1;
        if (core)
            rst_n <= #1 1'b0;
        if (axi)
            s_axi_aresetn <= #1 1'b0;
        rst_low_edge  = cycle + 1;
        rst_high_edge = rst_low_edge + RESET_CYCLES;
        pulse_started = 1;
        repeat (RESET_CYCLES - 3)
            @(posedge clk);
        if (axi) begin
            model_reset();
            axi_abort = 0;
        end
        @(posedge clk);
        if (reset_item_valid) begin
            reset_item.at = rst_high_edge;
            llr_q.push_front(reset_item);
            reset_item_valid = 0;
        end
        repeat (2)
            @(posedge clk);
        if (core)
            rst_n <= #1 1'b1;
        if (axi)
            s_axi_aresetn <= #1 1'b1;
        pulse_busy = 0;
    endtask

    // ========================================================================
    // Runs
    // ========================================================================

    task automatic check_reset_set(int c);
        if (case_frame_reg(c) != FRAME_RESET || case_pi1_reg(c) != PI_RESET || case_pi2_reg(c) != PI_RESET)
            fail($sformatf("case %s is not the reset configuration", case_name[c]));
    endtask

    task automatic two_frames(int first_case, int second_case, logic [1:0] tag);
        longint base;
        longint frame_cycles;
        base = own_accepted;
        send_frame(first_case, tag);
        send_frame(second_case, tag);
        wait_own_accepted(base + 500);
        opened_model = 1;
        expect_status(1, 0, 0, "while the first frame loads");
        wait_llr_sent();
        opened_model = 2;
        core_wait(2000);
        expect_status(0, 1, 2, "with one frame decoding and one waiting");
        expect_counters(0);
        wait_frames(1);
        core_wait(2000);
        expect_status(0, 1, 1, "while the second frame decodes");
        expect_counters(0);
        wait_frames(2);
        core_wait(20);
        expect_idle("when idle");
        expect_counters(0);
        frame_cycles = own_last_t[own_last_t.size() - 1] - own_last_t[own_last_t.size() - 2];
        $display("FIGURE frame_cycles %0d", frame_cycles);
        if (frame_cycles >= 30000)
            fail($sformatf("frame_cycles %0d is not below 30000", frame_cycles));
        drain();
    endtask

    task automatic run_workload();
        load_case(WORKLOAD_A);
        load_case(WORKLOAD_B);
        check_reset_set(WORKLOAD_A);
        check_reset_set(WORKLOAD_B);
        reg_write(ADDR_CTRL, 32'h1);
        apply(OKAY);
        two_frames(WORKLOAD_A, WORKLOAD_B, 2'd0);
    endtask

    task automatic run_r9();
        load_case(R9_A);
        load_case(R9_B);
        if (case_pi1_reg(R9_A) != 32'h0040_0021 || case_pi1_reg(R9_B) != 32'h0040_0021 ||
            case_frame_reg(R9_A) != FRAME_RESET || case_frame_reg(R9_B) != FRAME_RESET ||
            case_pi2_reg(R9_A) != case_pi2_reg(R9_B))
            fail("cases r9_a and r9_b are not K = 1024, 8 iterations and pi1 = (33, 64)");
        configure(R9_A, 2'd3, 1);
        two_frames(R9_A, R9_B, 2'd3);
    endtask

    task automatic run_noisy();
        int errors;
        load_case(NOISY);
        configure(NOISY, 2'd1, 1);
        send_frame(NOISY, 2'd1);
        opened_model = 1;
        wait_frames(1);
        core_wait(20);
        expect_idle("when idle");
        expect_counters(0);
        errors = 0;
        for (int i = 0; i < case_k[NOISY] / 8; i++)
            errors += $countones(case_dec[NOISY][i] ^ case_bits[NOISY][i]);
        $display("INFO noisy: %0d decoded bits differ from the transmitted ones", errors);
        drain();
    endtask

    task automatic run_sizes();
        int          order [5];
        logic [1:0]  tags [5];
        order = '{K256_I1, K256_I16, K960, K448, K1024_I1};
        tags  = '{2'd0, 2'd1, 2'd2, 2'd3, 2'd0};
        strict_llr = 0;
        foreach (order[i])
            load_case(order[i]);
        configure(order[0], tags[0], 1);
        send_frame(order[0], tags[0]);
        for (int i = 1; i < 5; i++) begin
            wait_opened(i);
            opened_model = i;
            configure(order[i], tags[i], 1);
            send_frame(order[i], tags[i]);
        end
        wait_opened(5);
        opened_model = 5;
        wait_frames(5, 200000);
        core_wait(20);
        expect_idle("when idle");
        expect_counters(0);
        drain();
    endtask

    task automatic run_stall();
        logic [31:0] data;
        load_case(K1024_I1);
        load_case(K256_I16);
        llr_ready_mode = READY_RANDOM;
        dec_ready_mode = READY_BURSTS;
        configure(K1024_I1, 2'd2, 1);
        send_frame(K1024_I1, 2'd2);
        wait_opened(1);
        opened_model = 1;
        configure(K256_I16, 2'd3, 1);
        send_frame(K256_I16, 2'd3);
        wait_opened(2);
        opened_model = 2;

        // last byte held at the east port
        hold_last_own = 1;
        while (!(own_done == 0 && own_index == case_k[K1024_I1] / 8 - 1 && dec_out_valid))
            @(posedge clk);
        core_wait(30);
        expect_reg(ADDR_FRAMES, 32'd0, " (FRAMES while the last byte waits)");
        core_wait(2500);
        if (!dec_out_valid || !dec_out_last)
            fail("the last byte of a frame did not stay at the east port");
        reg_read(ADDR_STATUS, data);
        if (data != status_word(0, 1, 1, 2) && data != status_word(0, 1, 2, 2))
            fail($sformatf("STATUS %08h while the next frame decodes and the last byte of a frame waits", data));
        expect_reg(ADDR_FRAMES, 32'd0, " (FRAMES while the last byte waits)");
        hold_last_own = 0;
        wait_frames(1);
        core_wait(4);
        expect_reg(ADDR_FRAMES, 32'd1, " (FRAMES after the last byte left)");
        expect_status(0, 1, 1, "while the second frame decodes");

        ready_percent = 30;
        dec_ready_mode = READY_RANDOM;
        wait_frames(2, 200000);
        dec_ready_mode = READY_ALWAYS;
        core_wait(20);
        expect_idle("when idle");
        expect_counters(0);
        drain();
    endtask

    task automatic run_midframe();
        longint base;
        load_case(K1024_I1);
        strict_llr = 0;

        // AXI reset
        configure(K1024_I1, 2'd1, 1);
        base = own_accepted;
        send_frame(K1024_I1, 2'd1);
        for (int i = 0; i < 20; i++)
            llr_q.push_back(llr_item(random_word(), i == 0, 2'(i % 2), 1));
        wait_own_accepted(base + 500);
        pulse_reset(0, 1, 0);
        opened_model = 1;
        expect_reg(ADDR_CTRL, CTRL_RESET, " (CTRL after an AXI reset)");
        expect_reg(ADDR_FRAME, FRAME_RESET, " (FRAME after an AXI reset)");
        wait_frames(1);

        // ENABLE cleared
        configure(K1024_I1, 2'd2, 1);
        reg_write(ADDR_CTRL, {26'd0, 2'd2, 4'd0});
        base = own_accepted;
        send_frame(K1024_I1, 2'd2);
        for (int i = 0; i < 20; i++)
            llr_q.push_back(llr_item(random_word(), i == 0, 2'd2, 1));
        wait_own_accepted(base + 500);
        apply(OKAY);
        opened_model = 2;
        wait_frames(2);

        // TAG changed
        configure(K1024_I1, 2'd3, 1);
        reg_write(ADDR_CTRL, {26'd0, 2'd0, 4'd1});
        base = own_accepted;
        send_frame(K1024_I1, 2'd3);
        for (int i = 0; i < 20; i++)
            llr_q.push_back(llr_item(random_word(), 0, 2'd3, 1));
        wait_own_accepted(base + 500);
        apply(OKAY);
        opened_model = 3;
        wait_frames(3);
        core_wait(20);
        expect_idle("when idle");
        expect_counters(0);
        drain();
    endtask

    task automatic run_passthrough();
        load_case(K1024_I1);

        // ENABLE 0, everything passes
        configure(K1024_I1, 2'd2, 0);
        measure = 1;
        for (int i = 0; i < 300; i++)
            llr_q.push_back(llr_item(random_word(), chance(10), random_word(), 1));
        send_bytes(300);
        drain();
        measure = 0;

        // own frame among foreign traffic
        reg_write(ADDR_CTRL, {26'd0, 2'd2, 4'd1});
        apply(OKAY);
        llr_ready_mode = READY_RANDOM;
        dec_ready_mode = READY_RANDOM;
        ready_percent      = 60;
        llr_gap_percent    = 20;
        dec_gap_percent    = 20;
        send_mixed(K1024_I1, 2'd2, 1500);
        traffic_stop = 0;
        fork
            while (!traffic_stop) begin
                if (dec_q.size() < 8)
                    send_bytes(8);
                if (llr_q.size() < 8 && own_accepted >= case_k[K1024_I1])
                    send_foreign(8, 2'd2);
                @(posedge clk);
            end
        join_none
        wait_own_accepted(case_k[K1024_I1]);
        opened_model = 1;
        core_wait(200);

        // east side always ready
        llr_ready_mode = READY_ALWAYS;
        dec_ready_mode = READY_ALWAYS;
        llr_hold = 1;
        dec_gap_percent = 100;
        while (llr_pass_q.size() > 0 || dec_pass_q.size() > 0 || dec_busy)
            @(posedge clk);
        core_wait(4);
        measure     = 1;
        llr_hold    = 0;
        llr_gap_percent = 0;
        dec_gap_percent = 10;
        wait_frames(1);
        core_wait(100);
        traffic_stop = 1;
        core_wait(2);
        drain();
        measure = 0;
        $display("FIGURE passthrough_cycles %0d", latency_max);
        $display("INFO %0d LLR transfers and %0d bytes passed, %0d own bytes; %0d transfers timed at %0d to %0d cycles",
                 llr_passed, dec_passed, own_bytes, latency_count, latency_min, latency_max);
        if (latency_count < 100 || latency_min != 2 || latency_max != 2)
            fail($sformatf("pass-through took %0d to %0d cycles over %0d transfers, expected exactly 2", latency_min, latency_max, latency_count));
        expect_idle("when idle");
        expect_counters(0);
    endtask

    task automatic same_cycle_rw(logic [7:0] addr, logic [31:0] wdata, logic [31:0] old_value);
        logic [1:0]  write_expected;
        logic [1:0]  write_resp;
        logic [1:0]  read_resp;
        logic [31:0] rdata;
        longint      write_accepted;
        longint      read_accepted;
        bit          write_aborted;
        bit          read_aborted;
        write_expected = model_write_resp(addr, wdata, 4'hF);
        fork
            axi_aw_w(addr, wdata, 4'hF, axi_slack, 0, write_accepted, write_aborted);
            axi_ar(addr, axi_slack, 0, read_accepted, read_aborted);
        join
        fork
            axi_b(write_resp, write_aborted);
            axi_r(rdata, read_resp, read_aborted);
        join
        if (write_accepted != read_accepted)
            fail($sformatf("read and write of %02h presented together were accepted in cycles %0d and %0d", addr, read_accepted, write_accepted));
        else if (rdata != old_value)
            fail($sformatf("read of %02h in the cycle of a write returned %08h, expected the old value %08h", addr, rdata, old_value));
        if (write_resp != write_expected || read_resp != OKAY)
            fail($sformatf("read and write of %02h in one cycle answered %0d and %0d", addr, read_resp, write_resp));
        if (write_resp == OKAY)
            model_write(addr, wdata);
    endtask

    task automatic split_write(logic [7:0] addr, logic [31:0] data, bit address_first);
        logic [1:0] resp;
        bit         aborted;
        int         n;
        @(posedge s_axi_aclk);
        if (address_first) begin
            s_axi_awvalid <= #1 1'b1;
            s_axi_awaddr  <= #1 addr;
        end else begin
            s_axi_wvalid <= #1 1'b1;
            s_axi_wdata  <= #1 data;
            s_axi_wstrb  <= #1 4'hF;
        end
        repeat (4) begin
            @(posedge s_axi_aclk);
            if (s_axi_awready || s_axi_wready)
                fail("write accepted with only one of s_axi_awvalid and s_axi_wvalid");
        end
        s_axi_awvalid <= #1 1'b1;
        s_axi_awaddr  <= #1 addr;
        s_axi_wvalid  <= #1 1'b1;
        s_axi_wdata   <= #1 data;
        s_axi_wstrb   <= #1 4'hF;
        n = 0;
        do begin
            @(posedge s_axi_aclk);
            n++;
        end while (!(s_axi_awready && s_axi_wready) && n < 100);
        axi_drive_idle_write();
        axi_b(resp, aborted);
        if (resp != OKAY)
            fail($sformatf("split write to %02h answered %0d", addr, resp));
        model_write(addr, data);
    endtask

    function automatic logic [31:0] pi_word(int f1, int f2);
        return {5'd0, 11'(f2), 5'd0, 11'(f1)};
    endfunction

    function automatic int odd_radical(int blocks);
        int radical;
        radical = 1;
        foreach (ODD_PRIMES[i])
            if (blocks % ODD_PRIMES[i] == 0)
                radical = radical * ODD_PRIMES[i];
        return radical;
    endfunction

    function automatic logic [31:0] random_pi(int n, int blocks, bit legal);
        int f1;
        int f2;
        int radical;
        radical = odd_radical(blocks);
        if (legal) begin
            do
                f1 = 2 * random_range(0, n / 2 - 1) + 1;
            while (!qpp_valid(f1, 0, n, blocks));
            f2 = 2 * radical * random_range(0, (n - 1) / (2 * radical));
        end else begin
            f1 = random_range(0, 2047);
            f2 = random_range(0, 2047);
        end
        return pi_word(f1, f2);
    endfunction

    task automatic apply_bounds(int blocks);
        logic [31:0] legal [2];
        logic [7:0]  address;
        int          n;
        int          f1;
        int          f2;
        int          radical;
        radical = odd_radical(blocks);
        reg_write(ADDR_FRAME, {19'd0, 5'(random_range(1, 16)), 3'd0, 5'(blocks)});
        legal[0] = random_pi(64 * blocks, blocks, 1);
        legal[1] = random_pi(128 * blocks, blocks, 1);
        reg_write(ADDR_PI1, legal[0]);
        reg_write(ADDR_PI2, legal[1]);
        apply(OKAY);
        for (int which = 0; which < 2; which++) begin
            address = which ? ADDR_PI2 : ADDR_PI1;
            n  = (which ? 128 : 64) * blocks;
            f1 = int'(legal[which][10:0]);
            f2 = int'(legal[which][26:16]);
            reg_write(address, pi_word(f1 + 1 < n ? f1 + 1 : f1 - 1, f2));
            apply(SLVERR);
            reg_write(address, pi_word(f1, f2 + 1));
            apply(SLVERR);
            if (n + 1 < 2048) begin
                reg_write(address, pi_word(n + 1, f2));
                apply(SLVERR);
                reg_write(address, pi_word(f1, n));
                apply(SLVERR);
                reg_write(address, pi_word(n - 1, f2));
                apply(qpp_valid(n - 1, f2, n, blocks) ? OKAY : SLVERR);
            end
            foreach (ODD_PRIMES[i])
                if (blocks % ODD_PRIMES[i] == 0) begin
                    reg_write(address, pi_word(ODD_PRIMES[i], f2));
                    apply(SLVERR);
                    reg_write(address, pi_word(f1, 2 * radical / ODD_PRIMES[i]));
                    apply(SLVERR);
                end
            reg_write(address, legal[which]);
            apply(OKAY);
        end
    endtask

    task automatic run_registers();
        logic [31:0] data;
        logic [1:0]  resp;
        longint      accept;
        longint      second;
        bit          aborted;
        logic [3:0]  strobes [6];
        logic [7:0]  writable [6];
        logic [31:0] ctrl_values [6];
        int          blocks;
        int          iterations;

        load_case(K256_I1);
        ctrl_values = '{32'h01, 32'h10, 32'h20, 32'h30, 32'h31, 32'h00};

        // reset values
        for (int a = 0; a <= 8'h20; a += 4)
            reg_read(8'(a), data);
        expect_counters(0);
        expect_reg(ADDR_STATUS, 32'd0, " (STATUS after reset)");
        for (int a = 8'h24; a <= 8'hFC; a += 4)
            reg_read(8'(a), data);
        reg_read(8'h01, data);
        reg_read(8'h02, data);
        reg_read(8'h03, data);
        reg_read(8'h0A, data);
        reg_read(8'h23, data);
        reg_read(8'hFF, data);

        // read-only and unmapped writes
        reg_write(ADDR_ID, random_word());
        reg_write(ADDR_STATUS, random_word());
        reg_write(ADDR_FRAMES, random_word());
        reg_write(8'h24, random_word());
        reg_write(8'h80, random_word());
        reg_write(8'hFC, random_word());
        reg_read(ADDR_ID, data);
        expect_reg(ADDR_STATUS, 32'd0);
        expect_counters(0);

        // fields
        foreach (ctrl_values[i]) begin
            reg_write(ADDR_CTRL, ctrl_values[i]);
            reg_read(ADDR_CTRL, data);
        end
        for (int k = 0; k < 32; k++) begin
            reg_write(ADDR_FRAME, {19'd0, 5'(random_range(1, 16)), 3'd0, 5'(k)});
            reg_read(ADDR_FRAME, data);
        end
        for (int i = 0; i < 32; i++) begin
            reg_write(ADDR_FRAME, {19'd0, 5'(i), 3'd0, 5'(random_range(4, 16))});
            reg_read(ADDR_FRAME, data);
        end
        for (int i = 0; i < 12; i++) begin
            reg_write(ADDR_PI1, random_word() & PI_MASK);
            reg_read(ADDR_PI1, data);
            reg_write(ADDR_PI2, random_word() & PI_MASK);
            reg_read(ADDR_PI2, data);
        end
        reg_write(ADDR_PI1, PI_MASK);
        reg_read(ADDR_PI1, data);
        reg_write(ADDR_PI2, 32'h0);
        reg_read(ADDR_PI2, data);

        // bits outside the fields
        reg_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'hF, 1);
        reg_read(ADDR_CTRL, data);
        reg_write(ADDR_FRAME, 32'hFFFF_E0E0 | 32'h0000_0305, 4'hF, 1);
        reg_read(ADDR_FRAME, data);
        reg_write(ADDR_PI1, 32'hF800_F800 | 32'h0012_0345, 4'hF, 1);
        reg_read(ADDR_PI1, data);
        reg_write(ADDR_PI2, 32'hF800_F800 | 32'h0123_0033, 4'hF, 1);
        reg_read(ADDR_PI2, data);
        reg_write(ADDR_ERRORS, 32'hFFFF_FFF8, 4'hF, 1);
        expect_counters(0);

        // strobes not all ones
        strobes  = '{4'b0000, 4'b0001, 4'b0111, 4'b1110, 4'b1011, 4'b1000};
        writable = '{ADDR_CTRL, ADDR_FRAME, ADDR_PI1, ADDR_PI2, ADDR_APPLY, ADDR_ERRORS};
        foreach (writable[i])
            foreach (strobes[j]) begin
                reg_write(writable[i], random_word() & 32'h07FF_07FF | 32'h0000_0104, strobes[j]);
                reg_read(writable[i], data);
            end
        reg_write(ADDR_CTRL, 32'h0);

        // APPLY with sets that break exactly one rule
        for (int b = 4; b <= 16; b++)
            apply_bounds(b);

        // APPLY with random sets
        for (int i = 0; i < 48; i++) begin
            blocks = (i < 26) ? 4 + i % 13 : random_range(4, 16);
            iterations = random_range(1, 16);
            reg_write(ADDR_FRAME, {19'd0, 5'(iterations), 3'd0, 5'(blocks)});
            reg_write(ADDR_PI1, random_pi(64 * blocks, blocks, i % 4 != 3));
            reg_write(ADDR_PI2, random_pi(128 * blocks, blocks, i % 4 != 2));
            if (i % 8 == 5)
                reg_write(ADDR_PI1, random_pi(64 * blocks, blocks, 1) | 32'h0000_0001 << (i % 2 ? 16 : 1));
            reg_write(ADDR_APPLY, (i % 3 == 0) ? random_word() : 32'h1);
        end
        reg_write(ADDR_APPLY, 32'h1, 4'b0111);

        // staged and committed sets
        configure(K256_I1, 2'd0, 0);
        reg_write(ADDR_CTRL, {26'd0, 2'd1, 4'd1});
        for (int x = 0; x < 40; x++)
            llr_q.push_back(llr_item(case_llr[K256_I1][x], x == 0, 2'd1, 1));
        drain();
        apply(OKAY);
        send_frame(K256_I1, 2'd1);
        wait_frames(1);
        reg_write(ADDR_FRAME, FRAME_RESET);
        reg_write(ADDR_CTRL, {26'd0, 2'd2, 4'd1});
        reg_read(ADDR_FRAME, data);
        reg_write(ADDR_APPLY, 32'h1, 4'b0111);
        send_frame(K256_I1, 2'd1);
        wait_frames(2);
        for (int i = 0; i < 10; i++)
            llr_q.push_back(llr_item(random_word(), i == 0, 2'd2, 1));
        drain();
        reg_write(ADDR_PI1, 32'h0040_0020);
        apply(SLVERR);
        send_frame(K256_I1, 2'd1);
        wait_frames(3);
        opened_model = 3;
        core_wait(20);
        expect_idle("when idle");
        expect_counters(0);

        // read and write together
        same_cycle_rw(ADDR_CTRL, 32'h0000_0021, model_ctrl);
        same_cycle_rw(ADDR_FRAME, 32'h0000_0A0C, model_frame);
        same_cycle_rw(ADDR_PI1, 32'h0010_0007, model_pi1);
        same_cycle_rw(ADDR_PI2, 32'h0020_0009, model_pi2);
        same_cycle_rw(ADDR_STATUS, 32'h0, status_word(0, 0, 0, opened_model));
        same_cycle_rw(ADDR_FRAMES, 32'h0, 32'(frames_model));
        reg_read(ADDR_CTRL, data);
        reg_read(ADDR_FRAME, data);
        reg_read(ADDR_PI1, data);
        reg_read(ADDR_PI2, data);

        // held responses
        axi_aw_w(ADDR_CTRL, 32'h10, 4'hF, axi_slack, 0, accept, aborted);
        fork
            begin
                bready_delay = 8;
                axi_b(resp, aborted);
                bready_delay = 0;
            end
            axi_aw_w(ADDR_CTRL, 32'h20, 4'hF, 20, 0, second, aborted);
        join
        if (second < last_write_response)
            fail("a second write was accepted before the first response was taken");
        axi_b(resp, aborted);
        model_write(ADDR_CTRL, 32'h20);
        reg_read(ADDR_CTRL, data);
        axi_ar(ADDR_ID, axi_slack, 0, accept, aborted);
        fork
            begin
                rready_delay = 8;
                axi_r(data, resp, aborted);
                rready_delay = 0;
            end
            axi_ar(ADDR_CTRL, 20, 0, second, aborted);
        join
        if (data != ID_VALUE)
            fail($sformatf("held read response %08h, expected the ID", data));
        axi_r(data, resp, aborted);
        if (data != model_ctrl)
            fail($sformatf("second read returned %08h, expected CTRL %08h", data, model_ctrl));

        // address and data on different cycles
        split_write(ADDR_CTRL, 32'h11, 1);
        reg_read(ADDR_CTRL, data);
        split_write(ADDR_CTRL, 32'h30, 0);
        reg_read(ADDR_CTRL, data);

        // delayed response readies
        for (int i = 0; i < 20; i++) begin
            bready_delay = random_range(0, 3);
            rready_delay = random_range(0, 3);
            reg_write(ADDR_PI2, random_word() & PI_MASK);
            reg_read(ADDR_PI2, data);
        end
        bready_delay = 0;
        rready_delay = 0;
        drain();
    endtask

    task automatic run_malformed();
        longint      base;
        longint      t0;
        longint      accepted0;
        longint      passed0;
        int          firsts0;
        int          results [64];
        int          low;
        int          high;
        int          last;
        int          offset;
        longint      event_t;
        logic [31:0] data;
        llr_item_t   item;

        load_case(K256_I1);
        load_case(K256_I16);
        strict_llr = 0;
        configure(K256_I1, 2'd2, 1);

        // ORPHAN, and no ORPHAN while ENABLE is 0
        llr_q.push_back(llr_item(random_word(), 0, 2'd2, 0));
        drain();
        expect_counters(ERR_ORPHAN);
        reg_write(ADDR_CTRL, {26'd0, 2'd2, 4'd0});
        apply(OKAY);
        llr_q.push_back(llr_item(random_word(), 0, 2'd2, 1));
        llr_q.push_back(llr_item(random_word(), 1, 2'd2, 1));
        drain();
        expect_counters(ERR_ORPHAN);
        same_cycle_rw(ADDR_ERRORS, {29'd0, ERR_ORPHAN}, {29'd0, ERR_ORPHAN});
        expect_counters(0);
        reg_write(ADDR_CTRL, {26'd0, 2'd2, 4'd1});
        apply(OKAY);

        // RESTART
        send_part(K256_I1, 2'd2, 0, 60);
        send_frame(K256_I1, 2'd2);
        wait_frames(1);
        opened_model = 2;
        expect_idle("after a restarted frame");
        expect_counters(ERR_RESTART);
        llr_q.push_back(llr_item(random_word(), 0, 2'd2, 0));
        drain();
        expect_counters(ERR_RESTART | ERR_ORPHAN);
        reg_write(ADDR_ERRORS, 32'h0);
        reg_write(ADDR_ERRORS, {29'd0, ERR_RESTART}, 4'b0111);
        expect_counters(ERR_RESTART | ERR_ORPHAN);
        reg_write(ADDR_ERRORS, {29'd0, ERR_RESTART});
        expect_counters(ERR_ORPHAN);

        // RETAG
        send_part(K256_I1, 2'd2, 0, 100);
        wait_llr_sent();
        reg_write(ADDR_CTRL, {26'd0, 2'd1, 4'd1});
        apply(OKAY);
        send_frame(K256_I1, 2'd1);
        for (int x = 100; x < case_k[K256_I1]; x++)
            llr_q.push_back(llr_item(case_llr[K256_I1][x], 0, 2'd2, 1));
        wait_frames(2);
        opened_model = 4;
        drain();
        expect_idle("after a retagged frame");
        expect_counters(ERR_ORPHAN | ERR_RETAG);
        reg_write(ADDR_ERRORS, 32'h7);
        expect_counters(0);

        // clear against an ORPHAN event
        foreach (results[i])
            results[i] = -1;
        for (int k = -4; k <= 10; k++) begin
            llr_q.push_back(llr_item(random_word(), 0, 2'd1, 0));
            drain();
            axi_start_cycle = cycle + 20;
            item = llr_item(random_word(), 0, 2'd1, 0);
            item.at = axi_start_cycle + 64'(k);
            llr_q.push_back(item);
            reg_write(ADDR_ERRORS, {29'd0, ERR_ORPHAN});
            axi_start_cycle = 0;
            wait_llr_sent();
            event_t = llr_last_t;
            core_wait(12);
            reg_read(ADDR_ERRORS, data);
            offset = int'(event_t - last_write_accept);
            if (offset < -32 || offset > 31)
                fail($sformatf("ORPHAN event %0d cycles from the ERRORS write", offset));
            else
                results[offset + 32] = int'(data[1]);
            if (data[2:0] & 3'b101)
                fail($sformatf("ERRORS %08h after an ORPHAN event", data));
        end
        begin
            string text;
            text = "";
            low  = 64;
            high = -1;
            last = 0;
            foreach (results[i])
                if (results[i] >= 0) begin
                    text = {text, $sformatf(" %0d:%0d", i - 32, results[i])};
                    if (results[i] < last)
                        fail($sformatf("ERRORS.ORPHAN cleared by a write %0d cycles before the event", 32 - i));
                    if (low == 64)
                        low = i;
                    high = i;
                    last = results[i];
                end
            $display("INFO ERRORS clear sweep, event offset:ORPHAN after the clear =%s", text);
            if (high < 0 || results[low] != 0 || results[high] != 1)
                fail("the ERRORS clear sweep did not cover both outcomes");
        end
        reg_write(ADDR_ERRORS, 32'h7);
        expect_counters(0);

        // own first waiting, buffers full
        reg_write(ADDR_CTRL, {26'd0, 2'd2, 4'd1});
        apply(OKAY);
        configure(K256_I16, 2'd2, 1);
        base = own_accepted;
        send_frame(K256_I16, 2'd2);
        wait_opened(opened_model + 1);
        opened_model++;
        configure(K256_I1, 2'd2, 1);
        send_frame(K256_I1, 2'd2);
        send_part(K256_I1, 2'd2, 0, 1);
        send_foreign(20, 2'd2);
        send_part(K256_I1, 2'd2, 1, case_k[K256_I1]);
        expect_frame(K256_I1, 2'd2);
        firsts0 = own_first_t.size();
        wait_own_accepted(base + 2 * 256 + 1);
        t0 = cycle;
        opened_model++;
        core_wait(20);
        accepted0 = llr_accepted;
        passed0   = llr_passed;
        if (llr_in_ready)
            fail("llr_in_ready is 1 while an own first waits for a buffer");
        expect_status(0, 1, 2, "while an own first waits");
        while (own_first_t.size() == firsts0) begin
            @(posedge clk);
            if (llr_in_ready || llr_accepted != accepted0 || llr_passed != passed0) begin
                fail("the chain moved while an own first waited for a buffer");
                break;
            end
        end
        $display("INFO own first held the chain for %0d cycles", cycle - t0);
        wait_frames(own_done + 3, 200000);
        opened_model++;
        drain();
        expect_idle("after the waiting first");
        expect_counters(0);

        // frames back to back
        for (int i = 0; i < 3; i++)
            send_frame(K256_I1, 2'd2);
        wait_frames(own_done + 3);
        opened_model += 3;
        drain();
        expect_idle("after frames back to back");
        expect_counters(0);

        // OPENED modulo 256
        for (int i = 0; i < 250; i++)
            llr_q.push_back(own_item(K256_I1, 0, 2'd2));
        wait_llr_sent();
        core_wait(4);
        opened_model += 250;
        expect_status(1, 0, 0, "after 250 restarts");
        for (int i = 0; i < 50; i++)
            llr_q.push_back(own_item(K256_I1, 0, 2'd2));
        send_part(K256_I1, 2'd2, 1, case_k[K256_I1]);
        expect_frame(K256_I1, 2'd2);
        wait_frames(own_done + 1);
        opened_model += 50;
        drain();
        expect_idle("after 300 restarts");
        expect_counters(ERR_RESTART);
    endtask

    // one reset in mid-traffic
    task automatic reset_event(int kind, int parity, bit frame_traffic, int n);
        bit          core;
        bit          axi;
        longint      base;
        longint      accept;
        longint      beside;
        longint      after;
        logic [31:0] read_data;
        logic [1:0]  read_resp;
        logic [1:0]  write_resp;
        bit          read_aborted;
        bit          write_aborted;

        core = kind != 1;
        axi  = kind != 0;
        $display("INFO reset event %0d: %s reset, phase %0d, during %s", n,
                 kind == 0 ? "core" : kind == 1 ? "AXI" : "core and AXI", parity,
                 frame_traffic ? (n % 4 < 2 ? "a frame's loading" : "a frame's decoding") : "pass-through");
        llr_ready_mode = READY_RANDOM;
        dec_ready_mode = READY_RANDOM;
        ready_percent      = 70;
        traffic_stop   = 0;
        if (frame_traffic) begin
            base = own_accepted;
            send_mixed(K256_I1, 2'd1, 100);
            if (n % 4 < 2)
                wait_own_accepted(base + 120);
            else begin
                wait_llr_sent();
                core_wait(150);
            end
            opened_model++;
        end else begin
            fork
                while (!traffic_stop) begin
                    if (dec_q.size() < 8)
                        send_bytes(8);
                    if (llr_q.size() < 8)
                        send_foreign(8, 2'd1);
                    @(posedge clk);
                end
            join_none
            core_wait(100);
        end

        reset_item       = foreign_item(2'd1);
        reset_item.x     = 32'hFFFF_FFFF;
        reset_item_valid = 1;
        reset_item_t     = 0;
        pulse_started    = 0;
        fork
            pulse_reset(core, axi, parity);
        join_none
        while (!pulse_started)
            @(posedge clk);
        if (core)
            traffic_stop = 1;

        // A core-domain access presented during a core reset waits, CTRL is
        // served beside it, and the other channel is used again at the end.
        if (core && !axi) begin
            if (n % 2 == 0) begin
                fork
                    begin
                        axi_ar(ADDR_STATUS, 100, rst_low_edge + 6, accept, read_aborted);
                        axi_r(read_data, read_resp, read_aborted);
                        if (read_data != 0 || read_resp != OKAY)
                            fail($sformatf("STATUS read across a core reset returned %08h/%0d, expected 0", read_data, read_resp));
                    end
                    begin
                        axi_aw_w(ADDR_CTRL, model_ctrl, 4'hF, axi_slack, rst_low_edge + 6, beside, write_aborted);
                        axi_b(write_resp, write_aborted);
                        axi_aw_w(ADDR_ERRORS, 32'h0, 4'hF, 100, rst_high_edge, after, write_aborted);
                        axi_b(write_resp, write_aborted);
                    end
                join
            end else begin
                fork
                    begin
                        axi_aw_w(ADDR_ERRORS, 32'h7, 4'hF, 100, rst_low_edge + 6, accept, write_aborted);
                        axi_b(write_resp, write_aborted);
                        if (write_resp != OKAY)
                            fail($sformatf("ERRORS write across a core reset answered %0d", write_resp));
                    end
                    begin
                        axi_ar(ADDR_CTRL, axi_slack, rst_low_edge + 6, beside, read_aborted);
                        axi_r(read_data, read_resp, read_aborted);
                        if (read_data != model_ctrl)
                            fail($sformatf("CTRL read during a core reset returned %08h, expected %08h", read_data, model_ctrl));
                        axi_ar(ADDR_FRAMES, 100, rst_high_edge, after, read_aborted);
                        axi_r(read_data, read_resp, read_aborted);
                        if (read_data != 0 || read_resp != OKAY)
                            fail($sformatf("FRAMES read after a core reset returned %08h/%0d, expected 0", read_data, read_resp));
                    end
                join
            end
            if (accept <= rst_high_edge + 1 || accept > rst_high_edge + 12)
                fail($sformatf("core-domain access accepted at cycle %0d, the core reset pin was low from %0d to %0d",
                               accept, rst_low_edge, rst_high_edge - 1));
            if (beside > rst_high_edge + 1)
                fail($sformatf("CTRL access during a core reset accepted at cycle %0d, after the reset", beside));
            if (after <= rst_high_edge + 1 || after > rst_high_edge + 12)
                fail($sformatf("core-domain access presented at cycle %0d after a core reset accepted at cycle %0d",
                               rst_high_edge, after));
        end else begin
            axi_ar(ADDR_CTRL, 4, rst_high_edge, after, read_aborted);
            axi_r(read_data, read_resp, read_aborted);
            if (read_data != CTRL_RESET || read_resp != OKAY)
                fail($sformatf("CTRL read after an AXI reset returned %08h/%0d", read_data, read_resp));
        end
        while (pulse_busy)
            @(posedge clk);
        traffic_stop = 1;
        core_wait(8);
        if (core && (reset_item_t == 0 || reset_item_t > rst_high_edge + 4))
            fail($sformatf("chain transfer presented at cycle %0d after a core reset was not accepted by cycle %0d",
                           rst_high_edge, rst_high_edge + 4));
        llr_ready_mode = READY_ALWAYS;
        dec_ready_mode = READY_ALWAYS;
        drain();

        expect_idle(core ? "after a core reset" : "after an AXI reset");
        expect_counters(0);
        if (axi)
            configure(K256_I1, 2'd1, 1);
        else
            expect_reg(ADDR_CTRL, 32'h11, " (CTRL kept through a core reset)");
        send_frame(K256_I1, 2'd1);
        wait_frames(own_done + 1);
        opened_model++;
        drain();
        expect_idle("after a frame that followed a reset");
        expect_counters(0);
    endtask

    task automatic run_resets();
        int n;
        load_case(K256_I1);
        strict_llr = 0;
        configure(K256_I1, 2'd1, 1);
        n = 0;
        for (int kind = 0; kind < 3; kind++)
            for (int parity = 0; parity < 2; parity++)
                for (int traffic = 0; traffic < 2; traffic++) begin
                    reset_event(kind, parity, traffic == 0, n);
                    n++;
                end
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    initial begin
        rst_n         = 1'b0;
        s_axi_aresetn = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_awaddr  = '0;
        s_axi_wvalid  = 1'b0;
        s_axi_wdata   = '0;
        s_axi_wstrb   = '0;
        s_axi_bready  = 1'b0;
        s_axi_arvalid = 1'b0;
        s_axi_araddr  = '0;
        s_axi_rready  = 1'b0;
        llr_in_valid  = 1'b0;
        llr_in_data   = '0;
        llr_in_first  = 1'b0;
        llr_in_tag    = '0;
        llr_out_ready = 1'b1;
        dec_in_valid  = 1'b0;
        dec_in_data   = '0;
        dec_in_first  = 1'b0;
        dec_in_last   = 1'b0;
        dec_in_tag    = '0;
        dec_out_ready = 1'b1;
        test_mode     = 1'b0;
        scan_en       = 1'b0;
        scan_in       = '0;
        case_name     = '{"workload_a", "workload_b", "r9_a", "r9_b", "k256_i1", "k256_i16", "k960", "k1024_i1", "noisy", "k448"};
        foreach (case_loaded[i])
            case_loaded[i] = 0;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        rng = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B);
        if (rng == 0)
            rng = 1;

        repeat (10)
            @(posedge clk);
        rst_n         <= #1 1'b1;
        s_axi_aresetn <= #1 1'b1;
        core_wait(8);
        if (!checks_on)
            fail("the initial reset was not seen");

        case (test_name)
            "workload",
            "r9":          watchdog_limit = 120000;
            "sizes",
            "malformed":   watchdog_limit = 80000;
            default:       watchdog_limit = 50000;
        endcase
        case (test_name)
            "workload":    run_workload();
            "r9":          run_r9();
            "passthrough": run_passthrough();
            "stall":       run_stall();
            "registers":   run_registers();
            "malformed":   run_malformed();
            "sizes":       run_sizes();
            "midframe":    run_midframe();
            "resets":      run_resets();
            "noisy":       run_noisy();
            default:       fail($sformatf("unknown test %s", test_name));
        endcase
        $display("INFO run %s: %0d core cycles, %0d frames decoded, %0d LLR transfers and %0d bytes passed",
                 test_name, cycle, own_done, llr_passed, dec_passed);
        finish_run();
    end
endmodule
