// ============================================================================
// hccc_dec_chain.v
// Decoded-byte chain registers and own-byte merge
// ============================================================================

module hccc_dec_chain (
    input  wire       clk,
    input  wire       reset,

    // West edge
    input  wire       in_valid,
    output reg        in_ready,
    input  wire [7:0] in_data,
    input  wire       in_first,
    input  wire       in_last,
    input  wire [1:0] in_tag,

    // East edge
    output reg        out_valid,
    input  wire       out_ready,
    output reg  [7:0] out_data,
    output reg        out_first,
    output reg        out_last,
    output reg  [1:0] out_tag,

    // Own bytes from the hard-output FIFO
    input  wire       own_valid,
    output wire       own_take,
    input  wire [7:0] own_data,
    input  wire       own_first,
    input  wire       own_last,
    input  wire [1:0] own_tag,
    output wire       own_last_sent
);

    reg       west_valid;
    reg [7:0] west_data;
    reg       west_first;
    reg       west_last;
    reg [1:0] west_tag;

    reg       west_skid_valid;
    reg [7:0] west_skid_data;
    reg       west_skid_first;
    reg       west_skid_last;
    reg [1:0] west_skid_tag;

    reg       east_skid_valid;
    reg [7:0] east_skid_data;
    reg       east_skid_first;
    reg       east_skid_last;
    reg [1:0] east_skid_tag;

    reg       out_own;

    // =========================================================================
    // West stage
    // =========================================================================

    wire in_transfer;
    wire pass;
    wire west_refill;
    wire west_skid_next;
    wire east_load;

    // Handshakes, passing bytes first. A passing byte enters the east stage
    // while its skid register is empty, so out_ready never reaches the west
    // stage in the same cycle. An own byte enters only a free east register
    // and never the skid register, so that it can't hold up a passing byte
    // accepted while the east port is stalled.
    assign in_transfer    = in_valid & in_ready;
    assign pass           = west_valid & ~east_skid_valid;
    assign own_take       = own_valid & ~west_valid & ~east_skid_valid & east_load;
    assign west_refill    = ~west_valid | pass;
    assign west_skid_next = west_skid_valid ? ~west_refill : (in_transfer & ~west_refill);

    // West register
    always @(posedge clk) begin
        if (reset)
            west_valid <= 1'b0;
        else if (west_refill)
            west_valid <= west_skid_valid | in_transfer;
    end

    always @(posedge clk) begin
        if (west_refill & (west_skid_valid | in_transfer)) begin
            if (west_skid_valid) begin
                west_data  <= west_skid_data;
                west_first <= west_skid_first;
                west_last  <= west_skid_last;
                west_tag   <= west_skid_tag;
            end else begin
                west_data  <= in_data;
                west_first <= in_first;
                west_last  <= in_last;
                west_tag   <= in_tag;
            end
        end
    end

    // West skid register
    always @(posedge clk) begin
        if (reset)
            west_skid_valid <= 1'b0;
        else
            west_skid_valid <= west_skid_next;
    end

    always @(posedge clk) begin
        if (in_transfer & ~west_skid_valid) begin
            west_skid_data  <= in_data;
            west_skid_first <= in_first;
            west_skid_last  <= in_last;
            west_skid_tag   <= in_tag;
        end
    end

    always @(posedge clk) begin
        if (reset)
            in_ready <= 1'b0;
        else
            in_ready <= ~west_skid_next;
    end

    // =========================================================================
    // East stage
    // =========================================================================

    wire       enter;
    wire       east_skid_next;
    wire [7:0] enter_data;
    wire       enter_first;
    wire       enter_last;
    wire [1:0] enter_tag;

    // Handshakes
    assign east_load      = out_ready | ~out_valid;
    assign enter          = pass | own_take;
    assign east_skid_next = ~east_load & (east_skid_valid | enter);

    // Byte entering from the west register or the FIFO
    assign enter_data  = west_valid ? west_data : own_data;
    assign enter_first = west_valid ? west_first : own_first;
    assign enter_last  = west_valid ? west_last : own_last;
    assign enter_tag   = west_valid ? west_tag : own_tag;

    // East register
    always @(posedge clk) begin
        if (reset)
            out_valid <= 1'b0;
        else if (east_load)
            out_valid <= east_skid_valid | enter;
    end

    // Data registers load only with a byte, so the east outputs hold their
    // last byte while valid is low
    always @(posedge clk) begin
        if (reset) begin
            out_data  <= 8'd0;
            out_first <= 1'b0;
            out_last  <= 1'b0;
            out_tag   <= 2'd0;
            out_own   <= 1'b0;
        end else if (east_load & (east_skid_valid | enter)) begin
            if (east_skid_valid) begin
                out_data  <= east_skid_data;
                out_first <= east_skid_first;
                out_last  <= east_skid_last;
                out_tag   <= east_skid_tag;
                out_own   <= 1'b0;
            end else begin
                out_data  <= enter_data;
                out_first <= enter_first;
                out_last  <= enter_last;
                out_tag   <= enter_tag;
                out_own   <= ~west_valid;
            end
        end
    end

    // East skid register
    always @(posedge clk) begin
        if (reset)
            east_skid_valid <= 1'b0;
        else
            east_skid_valid <= east_skid_next;
    end

    // The skid data load with every byte that enters. They are read only
    // while east_skid_valid is 1.
    always @(posedge clk) begin
        if (enter) begin
            east_skid_data  <= enter_data;
            east_skid_first <= enter_first;
            east_skid_last  <= enter_last;
            east_skid_tag   <= enter_tag;
        end
    end

    // Own frame complete once its last byte has left the east edge
    assign own_last_sent = out_valid & out_ready & out_own & out_last;

endmodule
