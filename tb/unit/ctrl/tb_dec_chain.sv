// ============================================================================
// tb_dec_chain.sv
// Unit testbench of the decoded-byte chain
// ============================================================================

module tb_dec_chain;

    reg        clk = 1'b0;
    reg        reset = 1'b1;
    reg        in_valid = 1'b0;
    wire       in_ready;
    reg  [7:0] in_data = 8'd0;
    reg        in_first = 1'b0;
    reg        in_last = 1'b0;
    reg  [1:0] in_tag = 2'd0;
    wire       out_valid;
    reg        out_ready = 1'b0;
    wire [7:0] out_data;
    wire       out_first;
    wire       out_last;
    wire [1:0] out_tag;
    wire       own_valid;
    wire       own_take;
    wire [7:0] own_data;
    wire       own_first;
    wire       own_last;
    wire [1:0] own_tag;
    wire       own_last_sent;

    hccc_dec_chain dut (
        .clk           (clk),
        .reset         (reset),
        .in_valid      (in_valid),
        .in_ready      (in_ready),
        .in_data       (in_data),
        .in_first      (in_first),
        .in_last       (in_last),
        .in_tag        (in_tag),
        .out_valid     (out_valid),
        .out_ready     (out_ready),
        .out_data      (out_data),
        .out_first     (out_first),
        .out_last      (out_last),
        .out_tag       (out_tag),
        .own_valid     (own_valid),
        .own_take      (own_take),
        .own_data      (own_data),
        .own_first     (own_first),
        .own_last      (own_last),
        .own_tag       (own_tag),
        .own_last_sent (own_last_sent)
    );

    always #5 clk = ~clk;

    // Own bytes come from a queue that the testbench fills. Passing bytes
    // carry tag 0 to 2 and own bytes tag 3, so the east stream tells them
    // apart. Entries are {cycle, tag, last, first, data}.
    reg [43:0] own_queue [$];
    reg [43:0] waiting [$];
    reg [43:0] passed_east [$];
    reg [7:0]  own_expected_data = 8'd0;
    integer    cycle = 0;
    integer    errors = 0;
    integer    own_sent = 0;
    integer    pass_sent = 0;
    integer    own_seen = 0;
    integer    pass_seen = 0;
    integer    latency_min = 1000;
    integer    latency_max = 0;
    integer    mode = 0;
    integer    accepted_cycles = 0;
    integer    next_id = 0;
    integer    own_pct = 0;
    reg        reset_seen = 1'b0;
    reg [31:0] east_held = 32'd0;
    reg        own_popped = 1'b0;

    assign own_valid = (own_queue.size() != 0);
    assign own_data  = own_valid ? own_queue[0][7:0] : 8'd0;
    assign own_first = own_valid ? own_queue[0][8] : 1'b0;
    assign own_last  = own_valid ? own_queue[0][9] : 1'b0;
    assign own_tag   = own_valid ? own_queue[0][11:10] : 2'd0;

    always @(posedge clk) begin
        reg [43:0] head;
        reg        east_room;
        cycle = cycle + 1;
        if (reset) begin
            if (reset_seen && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
                $display("ERROR cycle %0d: ready or valid high in reset", cycle);
                errors = errors + 1;
            end
            waiting.delete();
            passed_east.delete();
            if (reset_seen && {out_last, out_first, out_tag, out_data} !== 0) begin
                $display("ERROR cycle %0d: east data not 0 in reset", cycle);
                errors = errors + 1;
            end
            east_held = 32'd0;
            reset_seen = 1'b1;
        end else begin
            // East outputs hold the last transfer while valid is low
            if (!out_valid && {out_last, out_first, out_tag, out_data} !== east_held) begin
                $display("ERROR cycle %0d: east data changed while valid is low", cycle);
                errors = errors + 1;
            end
            if (out_valid && out_ready)
                east_held = {out_last, out_first, out_tag, out_data};
            reset_seen = 1'b0;

            // The east stage holds two bytes, and takes one while its skid
            // register is empty
            east_room = (passed_east.size() < 2);

            // Own last byte leaving the east edge
            if (own_last_sent !== (out_valid && out_ready && out_tag == 2'd3 && out_last)) begin
                $display("ERROR cycle %0d: own_last_sent %b", cycle, own_last_sent);
                errors = errors + 1;
            end

            // East edge
            if (out_valid && out_ready) begin
                if (passed_east.size() == 0) begin
                    $display("ERROR cycle %0d: east byte with none expected", cycle);
                    errors = errors + 1;
                end else begin
                    head = passed_east.pop_front();
                    if ({out_tag, out_last, out_first, out_data} !== head[11:0]) begin
                        $display("ERROR cycle %0d: east %h expected %h", cycle,
                                 {out_tag, out_last, out_first, out_data}, head[11:0]);
                        errors = errors + 1;
                    end
                    if (head[11:10] == 2'd3) begin
                        own_seen = own_seen + 1;
                    end else begin
                        pass_seen = pass_seen + 1;
                        if (mode == 0) begin
                            if (cycle - head[43:12] < latency_min)
                                latency_min = cycle - head[43:12];
                            if (cycle - head[43:12] > latency_max)
                                latency_max = cycle - head[43:12];
                        end
                    end
                end
            end

            // Merge, passing bytes first
            if (waiting.size() != 0 && east_room) begin
                passed_east.push_back(waiting.pop_front());
                if (own_take) begin
                    $display("ERROR cycle %0d: own byte taken beside a passing byte", cycle);
                    errors = errors + 1;
                end
            end else if (own_valid && east_room) begin
                if (!own_take) begin
                    $display("ERROR cycle %0d: own byte not taken into a free east register", cycle);
                    errors = errors + 1;
                end
            end else if (own_take) begin
                $display("ERROR cycle %0d: own byte taken with no room", cycle);
                errors = errors + 1;
            end
            if (own_take && own_valid) begin
                passed_east.push_back(own_queue[0]);
                own_popped = 1'b1;
            end

            // West edge
            if (in_valid && in_ready) begin
                waiting.push_back({cycle[31:0], in_tag, in_last, in_first, in_data});
                accepted_cycles = accepted_cycles + 1;
                pass_sent = pass_sent + 1;
            end
        end

    end

    // The own queue changes between edges, away from the sampling edge
    always @(negedge clk) begin
        if (own_popped)
            void'(own_queue.pop_front());
        own_popped = 1'b0;
        if (reset)
            own_queue.delete();
        if (!reset && $urandom_range(99) < own_pct && own_queue.size() < 16) begin
            own_queue.push_back({32'd0, 2'd3, own_expected_data[0], own_expected_data[1], own_expected_data});
            own_expected_data = own_expected_data + 8'd1;
            own_sent = own_sent + 1;
        end
    end

    task automatic drive(input integer cycles, input integer valid_pct, input integer ready_pct);
        integer i;
        for (i = 0; i < cycles; i = i + 1) begin
            @(negedge clk);
            if (!in_valid || in_ready) begin
                in_valid = ($urandom_range(99) < valid_pct);
                in_data  = next_id[7:0];
                in_first = $urandom_range(1);
                in_last  = $urandom_range(1);
                in_tag   = $urandom_range(2);
                if (in_valid)
                    next_id = next_id + 1;
            end
            out_ready = ($urandom_range(99) < ready_pct);
        end
    endtask

    task automatic drain;
        @(negedge clk);
        in_valid  = 1'b0;
        out_ready = 1'b1;
        own_pct   = 0;
        repeat (40) @(negedge clk);
    endtask

    initial begin
        repeat (4) @(negedge clk);
        reset = 1'b0;

        // Full rate with own bytes waiting, which must not delay a passing byte
        mode = 0;
        own_pct = 30;
        accepted_cycles = 0;
        drive(2000, 100, 100);
        drain();
        if (accepted_cycles < 1999) begin
            $display("ERROR: %0d bytes in 2000 cycles at full rate", accepted_cycles);
            errors = errors + 1;
        end
        if (latency_min != 2 || latency_max != 2) begin
            $display("ERROR: pass-through latency %0d to %0d cycles", latency_min, latency_max);
            errors = errors + 1;
        end
        $display("full rate: %0d bytes in 2000 cycles, latency %0d to %0d",
                 accepted_cycles, latency_min, latency_max);

        // Gaps let own bytes in
        own_pct = 30;
        drive(2000, 50, 100);
        drain();

        // Random ready on both sides
        mode = 1;
        own_pct = 20;
        drive(20000, 60, 60);
        drain();

        // Reset in mid-traffic
        own_pct = 20;
        drive(300, 90, 70);
        @(negedge clk);
        reset = 1'b1;
        repeat (8) @(negedge clk);
        reset = 1'b0;
        drive(3000, 70, 80);
        drain();

        if (waiting.size() != 0 || passed_east.size() != 0 || own_queue.size() != 0) begin
            $display("ERROR: bytes left behind");
            errors = errors + 1;
        end
        $display("passing %0d sent, %0d seen; own %0d sent, %0d seen", pass_sent, pass_seen, own_sent, own_seen);
        if (errors == 0)
            $display("PASS tb_dec_chain");
        else
            $display("FAIL tb_dec_chain: %0d errors", errors);
        $finish;
    end

endmodule
