// ============================================================================
// hccc_llr_chain.v
// LLR chain registers and tag filter
// ============================================================================

module hccc_llr_chain (
    input  wire        clk,
    input  wire        reset,

    // West edge
    input  wire        in_valid,
    output reg         in_ready,
    input  wire [23:0] in_data,
    input  wire        in_first,
    input  wire [1:0]  in_tag,

    // East edge
    output reg         out_valid,
    input  wire        out_ready,
    output reg  [23:0] out_data,
    output reg         out_first,
    output reg  [1:0]  out_tag,

    // Tag filter
    input  wire        enable,
    input  wire [1:0]  tag,
    input  wire        frame_open,
    input  wire [1:0]  open_tag,

    // Own transfers to the loader
    output wire        own_valid,
    input  wire        own_take,
    output wire [23:0] own_data,
    output wire        own_first,
    output wire [1:0]  own_tag
);

    reg        west_valid;
    reg [23:0] west_data;
    reg        west_first;
    reg [1:0]  west_tag;

    reg        west_skid_valid;
    reg [23:0] west_skid_data;
    reg        west_skid_first;
    reg [1:0]  west_skid_tag;

    reg        east_skid_valid;
    reg [23:0] east_skid_data;
    reg        east_skid_first;
    reg [1:0]  east_skid_tag;

    // =========================================================================
    // West stage
    // =========================================================================

    wire in_transfer;
    wire own_open;
    wire own_committed;
    wire pass;
    wire west_leave;
    wire west_refill;
    wire west_skid_next;

    // Tag filter
    assign own_open      = frame_open & (west_tag == open_tag);
    assign own_committed = enable & (west_tag == tag);
    assign own_valid     = west_valid & (own_open | own_committed);
    assign own_data      = west_data;
    assign own_first     = west_first;
    assign own_tag       = west_tag;

    // Handshakes. A transfer passes only while the east skid register is
    // empty, so out_ready never reaches the west stage in the same cycle.
    assign in_transfer    = in_valid & in_ready;
    assign pass           = west_valid & ~own_valid & ~east_skid_valid;
    assign west_leave     = pass | (own_valid & own_take);
    assign west_refill    = ~west_valid | west_leave;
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
                west_tag   <= west_skid_tag;
            end else begin
                west_data  <= in_data;
                west_first <= in_first;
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

    wire east_load;
    wire east_skid_next;

    // Handshakes
    assign east_load      = out_ready | ~out_valid;
    assign east_skid_next = ~east_load & (east_skid_valid | pass);

    // East register
    always @(posedge clk) begin
        if (reset)
            out_valid <= 1'b0;
        else if (east_load)
            out_valid <= east_skid_valid | pass;
    end

    // Data registers load only with a transfer, so the east outputs hold
    // their last transfer while valid is low
    always @(posedge clk) begin
        if (reset) begin
            out_data  <= 24'd0;
            out_first <= 1'b0;
            out_tag   <= 2'd0;
        end else if (east_load & (east_skid_valid | pass)) begin
            if (east_skid_valid) begin
                out_data  <= east_skid_data;
                out_first <= east_skid_first;
                out_tag   <= east_skid_tag;
            end else begin
                out_data  <= west_data;
                out_first <= west_first;
                out_tag   <= west_tag;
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

    // The skid data load with every transfer that enters, to keep out_ready
    // off their enables. They are read only while east_skid_valid is 1.
    always @(posedge clk) begin
        if (pass) begin
            east_skid_data  <= west_data;
            east_skid_first <= west_first;
            east_skid_tag   <= west_tag;
        end
    end

endmodule
