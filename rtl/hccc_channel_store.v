// ============================================================================
// hccc_channel_store.v
// Channel LLR buffers and the A and inner streams
// ============================================================================

module hccc_channel_store (
    input  wire        clk,
    input  wire        reset,

    input  wire        load_write,
    input  wire        load_buffer,
    input  wire [8:0]  load_addr,
    input  wire [59:0] load_data,

    input  wire        start,
    input  wire        decode_buffer,
    input  wire [10:0] k_length,

    output wire        a_valid,
    output wire [5:0]  a_sys,
    output wire [5:0]  a_par,
    input  wire        a_take,

    output wire        inner_valid,
    output wire [5:0]  inner_llr,
    input  wire        inner_take,

    output reg         idle
);

    localparam WORD_DEPTH_LOG2 = 1;
    localparam WORD_DEPTH      = 1 << WORD_DEPTH_LOG2;
    localparam A_FIELDS        = 5;
    localparam INNER_FIELDS    = 10;

    reg         buffer;
    reg         prefer_inner;

    reg  [7:0]  a_word;
    reg  [10:0] a_issue_left;
    reg         a_issue_more;
    reg  [1:0]  a_outstanding;
    reg  [1:0]  a_outstanding_next;
    reg         a_room;
    reg  [10:0] a_left;
    reg  [2:0]  a_field;

    reg  [7:0]  inner_word;
    reg  [11:0] inner_issue_left;
    reg         inner_issue_more;
    reg  [1:0]  inner_outstanding;
    reg  [1:0]  inner_outstanding_next;
    reg         inner_room;
    reg  [11:0] inner_left;
    reg  [3:0]  inner_field;

    reg  [1:0]  pin_enable;
    reg  [1:0]  pin_write;
    reg  [8:0]  pin_addr0;
    reg  [8:0]  pin_addr1;
    reg  [59:0] pin_data;
    reg  [59:0] capture0;
    reg  [59:0] capture1;

    reg         tag1_valid;
    reg         tag1_inner;
    reg         tag2_valid;
    reg         tag2_inner;
    reg         tag3_valid;
    reg         tag3_inner;
    reg         tag1_buffer;
    reg         tag2_buffer;
    reg         tag3_buffer;

    wire        load_hit0;
    wire        load_hit1;
    wire        collision;
    wire        a_request;
    wire        inner_request;
    wire        grant_a;
    wire        grant_inner;
    wire        grant;
    wire [8:0]  read_addr;
    wire [63:0] sram_data0;
    wire [63:0] sram_data1;
    wire [59:0] returned_word;

    wire        a_fifo_push;
    wire        a_fifo_nonempty;
    wire [59:0] a_fifo_head;
    wire        a_pop;
    wire        inner_fifo_push;
    wire        inner_fifo_nonempty;
    wire [59:0] inner_fifo_head;
    wire        inner_pop;

    // ------------------------------------------------------------------------
    // Read arbitration
    // ------------------------------------------------------------------------

    // A read never shares a cycle with a load write to the same buffer
    assign load_hit0     = load_write & ~load_buffer;
    assign load_hit1     = load_write & load_buffer;
    assign collision     = load_write & (load_buffer == buffer);
    assign a_request     = a_issue_more & a_room & ~collision;
    assign inner_request = inner_issue_more & inner_room & ~collision;
    assign grant_inner   = inner_request & (prefer_inner | ~a_request);
    assign grant_a       = a_request & ~grant_inner;
    assign grant         = grant_a | grant_inner;
    assign read_addr     = grant_inner ? {1'b1, inner_word} : {1'b0, a_word};

    always @(posedge clk) begin
        if (reset)
            prefer_inner <= 1'b0;
        else if (grant)
            prefer_inner <= grant_a;
    end

    // ------------------------------------------------------------------------
    // Stream counters
    // ------------------------------------------------------------------------

    // Words granted and not yet popped
    always @(*) begin
        a_outstanding_next = a_outstanding;
        if (grant_a && !a_pop)
            a_outstanding_next = a_outstanding + 1'b1;
        if (a_pop && !grant_a)
            a_outstanding_next = a_outstanding - 1'b1;
        inner_outstanding_next = inner_outstanding;
        if (grant_inner && !inner_pop)
            inner_outstanding_next = inner_outstanding + 1'b1;
        if (inner_pop && !grant_inner)
            inner_outstanding_next = inner_outstanding - 1'b1;
    end

    // A word holds five (u, pA) pairs or ten y values
    always @(posedge clk) begin
        if (reset) begin
            buffer            <= 1'b0;
            a_word            <= 8'd0;
            a_issue_left      <= 11'd0;
            a_issue_more      <= 1'b0;
            a_outstanding     <= 2'd0;
            a_room            <= 1'b0;
            inner_word        <= 8'd0;
            inner_issue_left  <= 12'd0;
            inner_issue_more  <= 1'b0;
            inner_outstanding <= 2'd0;
            inner_room        <= 1'b0;
        end else if (start) begin
            buffer            <= decode_buffer;
            a_word            <= 8'd0;
            a_issue_left      <= k_length;
            a_issue_more      <= 1'b1;
            a_outstanding     <= 2'd0;
            a_room            <= 1'b1;
            inner_word        <= 8'd0;
            inner_issue_left  <= {k_length, 1'b0};
            inner_issue_more  <= 1'b1;
            inner_outstanding <= 2'd0;
            inner_room        <= 1'b1;
        end else begin
            if (grant_a) begin
                a_word       <= a_word + 1'b1;
                a_issue_left <= a_issue_left - 11'd5;
                a_issue_more <= (a_issue_left > 11'd5);
            end
            if (grant_inner) begin
                inner_word       <= inner_word + 1'b1;
                inner_issue_left <= inner_issue_left - 12'd10;
                inner_issue_more <= (inner_issue_left > 12'd10);
            end
            a_outstanding     <= a_outstanding_next;
            a_room            <= (a_outstanding_next < WORD_DEPTH);
            inner_outstanding <= inner_outstanding_next;
            inner_room        <= (inner_outstanding_next < WORD_DEPTH);
        end
    end

    // ------------------------------------------------------------------------
    // Pin registers and buffers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            pin_enable <= 2'b00;
            pin_write  <= 2'b00;
        end else begin
            pin_enable[0] <= load_hit0 | (grant & ~buffer);
            pin_enable[1] <= load_hit1 | (grant & buffer);
            pin_write[0]  <= load_hit0;
            pin_write[1]  <= load_hit1;
        end
    end

    always @(posedge clk) begin
        pin_addr0 <= load_hit0 ? load_addr : read_addr;
        pin_addr1 <= load_hit1 ? load_addr : read_addr;
        pin_data  <= load_data;
    end

    hccc_sram_1p u_c0 (
        .clk          (clk),
        .enable       (pin_enable[0]),
        .write_enable (pin_write[0]),
        .addr         (pin_addr0),
        .write_data   ({4'd0, pin_data}),
        .read_data    (sram_data0)
    );

    hccc_sram_1p u_c1 (
        .clk          (clk),
        .enable       (pin_enable[1]),
        .write_enable (pin_write[1]),
        .addr         (pin_addr1),
        .write_data   ({4'd0, pin_data}),
        .read_data    (sram_data1)
    );

    // DOUT is taken on every edge with no gate in front
    always @(posedge clk) begin
        capture0 <= sram_data0[59:0];
        capture1 <= sram_data1[59:0];
    end

    // ------------------------------------------------------------------------
    // Return path
    // ------------------------------------------------------------------------

    // Grant, pin register, macro, DOUT capture, then the word FIFO
    always @(posedge clk) begin
        if (reset) begin
            tag1_valid <= 1'b0;
            tag1_inner <= 1'b0;
            tag2_valid <= 1'b0;
            tag2_inner <= 1'b0;
            tag3_valid <= 1'b0;
            tag3_inner <= 1'b0;
            tag1_buffer <= 1'b0;
            tag2_buffer <= 1'b0;
            tag3_buffer <= 1'b0;
        end else begin
            tag1_valid <= grant;
            tag1_inner <= grant_inner;
            tag2_valid <= tag1_valid;
            tag2_inner <= tag1_inner;
            tag3_valid <= tag2_valid;
            tag3_inner <= tag2_inner;
            tag1_buffer <= buffer;
            tag2_buffer <= tag1_buffer;
            tag3_buffer <= tag2_buffer;
        end
    end

    // The word's own buffer travels with its tag, so that the select register
    // sits at the capture registers and the arbiter's copy keeps a small load.
    assign returned_word   = tag3_buffer ? capture1 : capture0;
    assign a_fifo_push     = tag3_valid & ~tag3_inner;
    assign inner_fifo_push = tag3_valid & tag3_inner;

    hccc_fifo #(
        .WIDTH      (60),
        .DEPTH_LOG2 (WORD_DEPTH_LOG2)
    ) u_a_words (
        .clk       (clk),
        .reset     (reset),
        .push      (a_fifo_push),
        .push_data (returned_word),
        .pop       (a_pop),
        .head      (a_fifo_head),
        .nonempty  (a_fifo_nonempty),
        .full      ()
    );

    hccc_fifo #(
        .WIDTH      (60),
        .DEPTH_LOG2 (WORD_DEPTH_LOG2)
    ) u_inner_words (
        .clk       (clk),
        .reset     (reset),
        .push      (inner_fifo_push),
        .push_data (returned_word),
        .pop       (inner_pop),
        .head      (inner_fifo_head),
        .nonempty  (inner_fifo_nonempty),
        .full      ()
    );

    // ------------------------------------------------------------------------
    // Stream heads
    // ------------------------------------------------------------------------

    // The head word is popped after its last field or the frame's last value
    assign a_pop     = a_take & ((a_field == A_FIELDS - 1) | (a_left == 11'd1));
    assign inner_pop = inner_take & ((inner_field == INNER_FIELDS - 1) | (inner_left == 12'd1));

    always @(posedge clk) begin
        if (reset) begin
            a_left      <= 11'd0;
            a_field     <= 3'd0;
            inner_left  <= 12'd0;
            inner_field <= 4'd0;
        end else if (start) begin
            a_left      <= k_length;
            a_field     <= 3'd0;
            inner_left  <= {k_length, 1'b0};
            inner_field <= 4'd0;
        end else begin
            if (a_take)
                a_left <= a_left - 1'b1;
            if (a_pop)
                a_field <= 3'd0;
            else if (a_take)
                a_field <= a_field + 1'b1;
            if (inner_take)
                inner_left <= inner_left - 1'b1;
            if (inner_pop)
                inner_field <= 4'd0;
            else if (inner_take)
                inner_field <= inner_field + 1'b1;
        end
    end

    assign a_valid     = a_fifo_nonempty;
    assign a_sys       = a_fifo_head[12 * a_field +: 6];
    assign a_par       = a_fifo_head[12 * a_field + 6 +: 6];
    assign inner_valid = inner_fifo_nonempty;
    assign inner_llr   = inner_fifo_head[6 * inner_field +: 6];

    // ------------------------------------------------------------------------
    // Idle
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset)
            idle <= 1'b1;
        else if (start)
            idle <= 1'b0;
        else
            idle <= (a_left == 11'd0) & (inner_left == 12'd0) & ~tag1_valid & ~tag2_valid & ~tag3_valid;
    end

endmodule
