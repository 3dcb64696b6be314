// ============================================================================
// hccc_scheduler.v
// Channel buffers, frame descriptors and decoding phases
// ============================================================================

module hccc_scheduler (
    input  wire        clk,
    input  wire        reset,

    // Committed configuration
    input  wire [1:0]  cfg_tag,
    input  wire [4:0]  cfg_kblocks,
    input  wire [4:0]  cfg_iterations,
    input  wire [10:0] cfg_pi1_f1,
    input  wire [10:0] cfg_pi1_f2,
    input  wire [10:0] cfg_pi2_f1,
    input  wire [10:0] cfg_pi2_f2,

    // Loader
    input  wire        open,
    input  wire        open_buffer,
    input  wire        abandon,
    input  wire        close,
    input  wire        close_buffer,
    output reg         buffer_free,
    output reg         free_buffer,

    // Phase control
    output reg         siso_a_start,
    output reg         siso_inner_start,
    output reg         siso_b_start,
    input  wire        siso_a_busy,
    input  wire        siso_inner_busy,
    input  wire        siso_b_busy,
    output reg         ext_start,
    output reg         store_start,
    input  wire        ext_idle,
    input  wire        store_idle,
    output reg         phase,
    output reg         zero_apriori,
    output reg         decode_buffer,
    output wire [10:0] k_length,
    output wire [10:0] pi1_f1,
    output wire [10:0] pi1_f2,
    output wire [10:0] pi2_f1,
    output wire [10:0] pi2_f2,

    // Hard output
    output reg         hard_start,
    output wire [4:0]  hard_kblocks,
    output wire [1:0]  hard_tag,
    input  wire        last_sent,

    // Status
    output wire        decoding,
    output wire [1:0]  full_buffers,
    output reg         frame_done
);

    localparam FREE     = 2'd0;
    localparam LOADING  = 2'd1;
    localparam FULL     = 2'd2;
    localparam DECODING = 2'd3;

    reg [1:0]  state [0:1];
    reg        older;

    reg [1:0]  frame_tag        [0:1];
    reg [4:0]  frame_kblocks    [0:1];
    reg [4:0]  frame_iterations [0:1];
    reg [10:0] frame_pi1_f1     [0:1];
    reg [10:0] frame_pi1_f2     [0:1];
    reg [10:0] frame_pi2_f1     [0:1];
    reg [10:0] frame_pi2_f2     [0:1];

    reg        active;
    reg [4:0]  iteration;
    reg [1:0]  settle;
    reg        running;
    reg        pending;

    wire       full_0;
    wire       full_1;
    wire       decoding_0;
    wire       decoding_1;
    wire       pick;
    wire       frame_start;
    wire       phase_end;
    wire       last_phase_1;
    wire [4:0] iterations;

    // Buffer states
    genvar b;
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_buffer
            always @(posedge clk) begin
                if (reset)
                    state[b] <= FREE;
                else if (open && open_buffer == b)
                    state[b] <= LOADING;
                else if (abandon && open_buffer == b)
                    state[b] <= FREE;
                else if (close && close_buffer == b)
                    state[b] <= FULL;
                else if (frame_start && pick == b)
                    state[b] <= DECODING;
                else if (phase_end && last_phase_1 && decode_buffer == b)
                    state[b] <= FREE;
            end

            // Descriptor taken with the frame's first transfer
            always @(posedge clk) begin
                if (open && open_buffer == b) begin
                    frame_tag[b]        <= cfg_tag;
                    frame_kblocks[b]    <= cfg_kblocks;
                    frame_iterations[b] <= cfg_iterations;
                    frame_pi1_f1[b]     <= cfg_pi1_f1;
                    frame_pi1_f2[b]     <= cfg_pi1_f2;
                    frame_pi2_f1[b]     <= cfg_pi2_f1;
                    frame_pi2_f2[b]     <= cfg_pi2_f2;
                end
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (reset) begin
            buffer_free <= 1'b0;
            free_buffer <= 1'b0;
        end else begin
            buffer_free <= (state[0] == FREE) | (state[1] == FREE);
            free_buffer <= (state[0] != FREE);
        end
    end

    // Decoding order
    assign full_0       = (state[0] == FULL);
    assign full_1       = (state[1] == FULL);
    assign pick         = (full_0 & full_1) ? older : full_1;
    assign frame_start  = ~active & (full_0 | full_1);

    always @(posedge clk) begin
        if (reset)
            older <= 1'b0;
        else if (close)
            older <= (state[~close_buffer] == FULL) ? ~close_buffer : close_buffer;
    end

    // Running descriptor
    assign k_length     = {frame_kblocks[decode_buffer], 6'd0};
    assign iterations   = frame_iterations[decode_buffer];
    assign pi1_f1       = frame_pi1_f1[decode_buffer];
    assign pi1_f2       = frame_pi1_f2[decode_buffer];
    assign pi2_f1       = frame_pi2_f1[decode_buffer];
    assign pi2_f2       = frame_pi2_f2[decode_buffer];
    assign hard_kblocks = frame_kblocks[decode_buffer];
    assign hard_tag     = frame_tag[decode_buffer];

    // Phase sequence
    assign phase_end    = running & (settle == 2'd0) & ~siso_a_busy & ~siso_inner_busy & ~siso_b_busy & ext_idle & store_idle;
    assign last_phase_1 = ~phase & (iteration == iterations);

    always @(posedge clk) begin
        if (reset) begin
            active           <= 1'b0;
            pending          <= 1'b0;
            running          <= 1'b0;
            settle           <= 2'd0;
            decode_buffer    <= 1'b0;
            phase            <= 1'b0;
            zero_apriori     <= 1'b0;
            iteration        <= 5'd0;
            siso_a_start     <= 1'b0;
            siso_inner_start <= 1'b0;
            siso_b_start     <= 1'b0;
            ext_start        <= 1'b0;
            store_start      <= 1'b0;
            hard_start       <= 1'b0;
        end else begin
            siso_a_start     <= 1'b0;
            siso_inner_start <= 1'b0;
            siso_b_start     <= 1'b0;
            ext_start        <= 1'b0;
            store_start      <= 1'b0;
            hard_start       <= 1'b0;

            if (settle != 2'd0)
                settle <= settle - 2'd1;

            if (~active) begin
                if (frame_start) begin
                    active        <= 1'b1;
                    pending       <= 1'b1;
                    decode_buffer <= pick;
                    phase         <= 1'b0;
                    zero_apriori  <= 1'b1;
                    iteration     <= 5'd1;
                end
            end else if (pending) begin
                pending          <= 1'b0;
                running          <= 1'b1;
                settle           <= 2'd3;
                siso_a_start     <= ~phase;
                siso_inner_start <= ~phase;
                siso_b_start     <= phase;
                ext_start        <= 1'b1;
                store_start      <= ~phase;
                hard_start       <= last_phase_1;
            end else if (phase_end) begin
                running <= 1'b0;
                if (last_phase_1) begin
                    active <= 1'b0;
                end else begin
                    pending      <= 1'b1;
                    phase        <= ~phase;
                    zero_apriori <= 1'b0;
                    if (phase)
                        iteration <= iteration + 5'd1;
                end
            end
        end
    end

    // Status
    always @(posedge clk) begin
        if (reset)
            frame_done <= 1'b0;
        else
            frame_done <= last_sent;
    end

    assign decoding_0   = (state[0] == DECODING);
    assign decoding_1   = (state[1] == DECODING);
    assign decoding     = decoding_0 | decoding_1;
    assign full_buffers = {1'b0, full_0 | decoding_0} + {1'b0, full_1 | decoding_1};

endmodule
