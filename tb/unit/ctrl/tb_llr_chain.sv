// ============================================================================
// tb_llr_chain.sv
// Unit testbench of the LLR chain registers and tag filter
// ============================================================================

module tb_llr_chain;

    reg         clk = 1'b0;
    reg         reset = 1'b1;
    reg         in_valid = 1'b0;
    wire        in_ready;
    reg  [23:0] in_data = 24'd0;
    reg         in_first = 1'b0;
    reg  [1:0]  in_tag = 2'd0;
    wire        out_valid;
    reg         out_ready = 1'b0;
    wire [23:0] out_data;
    wire        out_first;
    wire [1:0]  out_tag;
    reg         enable = 1'b0;
    reg  [1:0]  tag = 2'd0;
    reg         frame_open = 1'b0;
    reg  [1:0]  open_tag = 2'd0;
    wire        own_valid;
    reg         own_take = 1'b0;
    wire [23:0] own_data;
    wire        own_first;
    wire [1:0]  own_tag;

    hccc_llr_chain dut (
        .clk        (clk),
        .reset      (reset),
        .in_valid   (in_valid),
        .in_ready   (in_ready),
        .in_data    (in_data),
        .in_first   (in_first),
        .in_tag     (in_tag),
        .out_valid  (out_valid),
        .out_ready  (out_ready),
        .out_data   (out_data),
        .out_first  (out_first),
        .out_tag    (out_tag),
        .enable     (enable),
        .tag        (tag),
        .frame_open (frame_open),
        .open_tag   (open_tag),
        .own_valid  (own_valid),
        .own_take   (own_take),
        .own_data   (own_data),
        .own_first  (own_first),
        .own_tag    (own_tag)
    );

    always #5 clk = ~clk;

    // Reference queues: accepted transfers not yet judged, and passed ones
    // not yet taken at the east edge. Each entry is {cycle, first, tag, data}.
    reg [63:0] waiting [$];
    reg [63:0] passed [$];
    integer    cycle = 0;
    integer    errors = 0;
    integer    sent = 0;
    integer    own_count = 0;
    integer    east_count = 0;
    integer    latency_min = 1000;
    integer    latency_max = 0;
    integer    next_id = 0;
    integer    mode = 0;
    integer    accepted_cycles = 0;
    integer    run_cycles = 0;
    reg        reset_seen = 1'b0;
    reg [31:0] east_held = 32'd0;

    function automatic bit filter(input [1:0] t);
        filter = (frame_open && t == open_tag) || (enable && t == tag);
    endfunction

    // Scoreboard at every edge
    always @(posedge clk) begin
        reg [63:0] head;
        reg        expected_own;
        reg        east_room;
        cycle = cycle + 1;
        if (reset) begin
            // Synchronous reset, so the outputs fall one edge after it rises
            if (reset_seen && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
                $display("ERROR cycle %0d: ready or valid high in reset", cycle);
                errors = errors + 1;
            end
            waiting.delete();
            passed.delete();
            if (reset_seen && {out_first, out_tag, out_data} !== 0) begin
                $display("ERROR cycle %0d: east data not 0 in reset", cycle);
                errors = errors + 1;
            end
            east_held = 32'd0;
            reset_seen = 1'b1;
        end else begin
            // East outputs hold the last transfer while valid is low
            if (!out_valid && {out_first, out_tag, out_data} !== east_held) begin
                $display("ERROR cycle %0d: east data changed while valid is low", cycle);
                errors = errors + 1;
            end
            if (out_valid && out_ready)
                east_held = {out_first, out_tag, out_data};
            reset_seen = 1'b0;

            // The east stage holds two transfers, and takes one while its
            // skid register is empty
            east_room = (passed.size() < 2);

            // East edge
            if (out_valid && out_ready) begin
                if (passed.size() == 0) begin
                    $display("ERROR cycle %0d: east transfer with none expected", cycle);
                    errors = errors + 1;
                end else begin
                    head = passed.pop_front();
                    if (out_data !== head[23:0] || out_tag !== head[25:24] || out_first !== head[26]) begin
                        $display("ERROR cycle %0d: east %h expected %h", cycle, out_data, head[23:0]);
                        errors = errors + 1;
                    end
                    if (mode == 0) begin
                        if (cycle - head[63:32] < latency_min)
                            latency_min = cycle - head[63:32];
                        if (cycle - head[63:32] > latency_max)
                            latency_max = cycle - head[63:32];
                    end
                    east_count = east_count + 1;
                end
            end

            // West register judged
            if (waiting.size() != 0) begin
                head = waiting[0];
                expected_own = filter(head[25:24]);
                if (own_valid !== expected_own) begin
                    $display("ERROR cycle %0d: own_valid %b expected %b", cycle, own_valid, expected_own);
                    errors = errors + 1;
                end
                if (expected_own) begin
                    if (own_data !== head[23:0] || own_first !== head[26] || own_tag !== head[25:24]) begin
                        $display("ERROR cycle %0d: own %h expected %h", cycle, own_data, head[23:0]);
                        errors = errors + 1;
                    end
                    if (own_take) begin
                        void'(waiting.pop_front());
                        own_count = own_count + 1;
                    end
                end else if (east_room) begin
                    void'(waiting.pop_front());
                    passed.push_back(head);
                end
            end else if (own_valid) begin
                $display("ERROR cycle %0d: own_valid with an empty west register", cycle);
                errors = errors + 1;
            end

            // West edge
            if (in_valid && in_ready) begin
                waiting.push_back({cycle[31:0], 5'd0, in_first, in_tag, in_data});
                sent = sent + 1;
                accepted_cycles = accepted_cycles + 1;
            end
            run_cycles = run_cycles + 1;
        end
    end

    // Stimulus on the falling edge
    task automatic drive(input integer cycles, input integer valid_pct, input integer ready_pct,
                         input integer take_pct, input bit vary_filter);
        integer i;
        for (i = 0; i < cycles; i = i + 1) begin
            @(negedge clk);
            if (!in_valid || in_ready) begin
                in_valid = ($urandom_range(99) < valid_pct);
                in_data  = next_id[23:0];
                in_first = $urandom_range(1);
                in_tag   = $urandom_range(3);
                if (in_valid)
                    next_id = next_id + 1;
            end
            out_ready = ($urandom_range(99) < ready_pct);
            own_take  = ($urandom_range(99) < take_pct);
            if (vary_filter && $urandom_range(15) == 0) begin
                enable     = $urandom_range(1);
                tag        = $urandom_range(3);
                frame_open = $urandom_range(1);
                open_tag   = $urandom_range(3);
            end
        end
    endtask

    task automatic drain;
        integer i;
        @(negedge clk);
        in_valid  = 1'b0;
        out_ready = 1'b1;
        own_take  = 1'b1;
        for (i = 0; i < 20; i = i + 1)
            @(negedge clk);
    endtask

    initial begin
        repeat (4) @(negedge clk);
        reset = 1'b0;

        // Full rate with ready held high, latency of foreign transfers
        mode = 0;
        enable = 1'b1;
        tag = 2'd1;
        frame_open = 1'b1;
        open_tag = 2'd2;
        run_cycles = 0;
        accepted_cycles = 0;
        drive(2000, 100, 100, 100, 1'b0);
        drain();
        if (accepted_cycles < 1999) begin
            $display("ERROR: %0d transfers in 2000 cycles at full rate", accepted_cycles);
            errors = errors + 1;
        end
        if (latency_min != 2 || latency_max != 2) begin
            $display("ERROR: pass-through latency %0d to %0d cycles", latency_min, latency_max);
            errors = errors + 1;
        end
        $display("full rate: %0d transfers accepted in 2000 cycles, latency %0d to %0d",
                 accepted_cycles, latency_min, latency_max);

        // Random ready on both sides and a refusing loader
        mode = 1;
        drive(20000, 70, 60, 50, 1'b1);
        drain();

        // Reset in mid-traffic
        drive(300, 90, 70, 70, 1'b1);
        @(negedge clk);
        reset = 1'b1;
        repeat (8) @(negedge clk);
        reset = 1'b0;
        drive(3000, 80, 80, 80, 1'b1);
        drain();

        if (waiting.size() != 0 || passed.size() != 0) begin
            $display("ERROR: %0d transfers never left", waiting.size() + passed.size());
            errors = errors + 1;
        end
        $display("sent %0d, own %0d, east %0d", sent, own_count, east_count);
        if (errors == 0)
            $display("PASS tb_llr_chain");
        else
            $display("FAIL tb_llr_chain: %0d errors", errors);
        $finish;
    end

endmodule
