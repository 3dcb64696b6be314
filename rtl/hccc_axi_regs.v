// ============================================================================
// hccc_axi_regs.v
// AXI4-Lite registers and core-domain status
// ============================================================================

module hccc_axi_regs #(
    parameter WINDOW = 12
) (
    // AXI domain
    input  wire        s_axi_aclk,
    input  wire        axi_reset,
    input  wire        s_axi_awvalid,
    output wire        s_axi_awready,
    input  wire [7:0]  s_axi_awaddr,
    input  wire        s_axi_wvalid,
    output wire        s_axi_wready,
    input  wire [31:0] s_axi_wdata,
    input  wire [3:0]  s_axi_wstrb,
    output reg         s_axi_bvalid,
    input  wire        s_axi_bready,
    output reg  [1:0]  s_axi_bresp,
    input  wire        s_axi_arvalid,
    output reg         s_axi_arready,
    input  wire [7:0]  s_axi_araddr,
    output reg         s_axi_rvalid,
    input  wire        s_axi_rready,
    output reg  [31:0] s_axi_rdata,
    output reg  [1:0]  s_axi_rresp,

    // Committed configuration
    output reg         cfg_enable,
    output reg  [1:0]  cfg_tag,
    output reg  [4:0]  cfg_kblocks,
    output reg  [4:0]  cfg_iterations,
    output reg  [10:0] cfg_pi1_f1,
    output reg  [10:0] cfg_pi1_f2,
    output reg  [10:0] cfg_pi2_f1,
    output reg  [10:0] cfg_pi2_f2,

    // Core domain
    input  wire        clk,
    input  wire        reset,
    input  wire        frame_open,
    input  wire        decoding,
    input  wire [1:0]  full_buffers,
    input  wire        frame_opened,
    input  wire        frame_done,
    input  wire        error_restart,
    input  wire        error_orphan,
    input  wire        error_retag
);

    localparam [5:0] ID     = 6'd0;
    localparam [5:0] CTRL   = 6'd1;
    localparam [5:0] FRAME  = 6'd2;
    localparam [5:0] PI1    = 6'd3;
    localparam [5:0] PI2    = 6'd4;
    localparam [5:0] APPLY  = 6'd5;
    localparam [5:0] STATUS = 6'd6;
    localparam [5:0] FRAMES = 6'd7;
    localparam [5:0] ERRORS = 6'd8;

    localparam [1:0] OKAY   = 2'b00;
    localparam [1:0] SLVERR = 2'b10;

    localparam [7:0] WINDOW_ID = WINDOW;

    // =========================================================================
    // AXI domain
    // =========================================================================

    reg        write_ready;
    reg [5:0]  write_index;
    reg [31:0] write_data;
    reg [3:0]  write_strobe;
    reg [5:0]  read_index;
    reg        stage_enable;
    reg [1:0]  stage_tag;
    reg [4:0]  stage_kblocks;
    reg [4:0]  stage_iterations;
    reg [10:0] stage_pi1_f1;
    reg [10:0] stage_pi1_f2;
    reg [10:0] stage_pi2_f1;
    reg [10:0] stage_pi2_f2;
    reg [4:0]  divides_pi1_f1;
    reg [4:0]  divides_pi1_f2;
    reg [4:0]  divides_pi2_f1;
    reg [4:0]  divides_pi2_f2;
    reg        apply_legal;
    reg        clear_toggle;
    reg [2:0]  clear_mask;
    reg        write_error;
    reg        read_mapped;
    reg [31:0] read_value;

    // Core-domain registers
    reg        status_frame_open;
    reg        status_decoding;
    reg [1:0]  status_full_buffers;
    reg [7:0]  opened;
    reg [31:0] frames;
    reg [2:0]  errors;
    reg        clear_seen;

    wire       write_core;
    wire       read_core;
    wire       write_accept;
    wire       read_accept;
    wire [4:0] wdata_f1_divides;
    wire [4:0] wdata_f2_divides;
    wire       kblocks_ok;
    wire       iterations_ok;
    wire [4:0] kblocks_primes;
    wire       pi1_legal;
    wire       pi2_legal;

    // Request acceptance. Only the valids and the core-register decode of the
    // address reach ready from the ports. A request is taken at the edge after
    // its ready rises, with the address and data registered at the edge that
    // raised ready, because AXI holds them until the handshake.
    assign write_core = (s_axi_awaddr[7:2] == STATUS) | (s_axi_awaddr[7:2] == FRAMES) | (s_axi_awaddr[7:2] == ERRORS);
    assign read_core  = (s_axi_araddr[7:2] == STATUS) | (s_axi_araddr[7:2] == FRAMES) | (s_axi_araddr[7:2] == ERRORS);

    always @(posedge s_axi_aclk) begin
        if (axi_reset) begin
            write_ready   <= 1'b0;
            s_axi_arready <= 1'b0;
        end else begin
            write_ready   <= s_axi_awvalid & s_axi_wvalid & ~write_ready & ~s_axi_bvalid & ~(write_core & reset);
            s_axi_arready <= s_axi_arvalid & ~s_axi_arready & ~s_axi_rvalid & ~(read_core & reset);
        end
    end

    assign s_axi_awready = write_ready;
    assign s_axi_wready  = write_ready;
    assign write_accept  = write_ready;
    assign read_accept   = s_axi_arready;

    // Request registers
    always @(posedge s_axi_aclk) begin
        write_index  <= s_axi_awaddr[7:2];
        write_data   <= s_axi_wdata;
        write_strobe <= s_axi_wstrb;
        read_index   <= s_axi_araddr[7:2];
    end

    // Write checks
    assign kblocks_ok    = (write_data[4:0] >= 5'd4) & (write_data[4:0] <= 5'd16);
    assign iterations_ok = (write_data[12:8] >= 5'd1) & (write_data[12:8] <= 5'd16);

    always @(*) begin
        case (write_index)
            CTRL:    write_error = 1'b0;
            FRAME:   write_error = ~(kblocks_ok & iterations_ok);
            PI1:     write_error = 1'b0;
            PI2:     write_error = 1'b0;
            APPLY:   write_error = ~apply_legal;
            ERRORS:  write_error = 1'b0;
            default: write_error = 1'b1;
        endcase
        if (write_strobe != 4'b1111)
            write_error = 1'b1;
    end

    // Coefficient factors, kept with the staged values
    hccc_odd_divisors u_f1_divisors (
        .value     (write_data[10:0]),
        .divisible (wdata_f1_divides)
    );

    hccc_odd_divisors u_f2_divisors (
        .value     (write_data[26:16]),
        .divisible (wdata_f2_divides)
    );

    // Staged set
    always @(posedge s_axi_aclk) begin
        if (axi_reset) begin
            stage_enable     <= 1'b0;
            stage_tag        <= 2'd0;
            stage_kblocks    <= 5'd16;
            stage_iterations <= 5'd8;
            stage_pi1_f1     <= 11'd31;
            stage_pi1_f2     <= 11'd64;
            stage_pi2_f1     <= 11'd31;
            stage_pi2_f2     <= 11'd64;
            divides_pi1_f1   <= 5'd0;
            divides_pi1_f2   <= 5'd0;
            divides_pi2_f1   <= 5'd0;
            divides_pi2_f2   <= 5'd0;
        end else if (write_accept && !write_error) begin
            if (write_index == CTRL) begin
                stage_enable <= write_data[0];
                stage_tag    <= write_data[5:4];
            end
            if (write_index == FRAME) begin
                stage_kblocks    <= write_data[4:0];
                stage_iterations <= write_data[12:8];
            end
            if (write_index == PI1) begin
                stage_pi1_f1   <= write_data[10:0];
                stage_pi1_f2   <= write_data[26:16];
                divides_pi1_f1 <= wdata_f1_divides;
                divides_pi1_f2 <= wdata_f2_divides;
            end
            if (write_index == PI2) begin
                stage_pi2_f1   <= write_data[10:0];
                stage_pi2_f2   <= write_data[26:16];
                divides_pi2_f1 <= wdata_f1_divides;
                divides_pi2_f2 <= wdata_f2_divides;
            end
        end
    end

    // Permutation check, odd primes of KBLOCKS in the order 3, 5, 7, 11, 13
    assign kblocks_primes[0] = (stage_kblocks == 5'd6) | (stage_kblocks == 5'd9) | (stage_kblocks == 5'd12) | (stage_kblocks == 5'd15);
    assign kblocks_primes[1] = (stage_kblocks == 5'd5) | (stage_kblocks == 5'd10) | (stage_kblocks == 5'd15);
    assign kblocks_primes[2] = (stage_kblocks == 5'd7) | (stage_kblocks == 5'd14);
    assign kblocks_primes[3] = (stage_kblocks == 5'd11);
    assign kblocks_primes[4] = (stage_kblocks == 5'd13);

    assign pi1_legal = stage_pi1_f1[0] & ~stage_pi1_f2[0]
                     & (stage_pi1_f1[10:6] < stage_kblocks) & (stage_pi1_f2[10:6] < stage_kblocks)
                     & ((kblocks_primes & divides_pi1_f1) == 5'd0)
                     & ((kblocks_primes & ~divides_pi1_f2) == 5'd0);

    assign pi2_legal = stage_pi2_f1[0] & ~stage_pi2_f2[0]
                     & ({1'b0, stage_pi2_f1[10:7]} < stage_kblocks) & ({1'b0, stage_pi2_f2[10:7]} < stage_kblocks)
                     & ((kblocks_primes & divides_pi2_f1) == 5'd0)
                     & ((kblocks_primes & ~divides_pi2_f2) == 5'd0);

    always @(posedge s_axi_aclk) begin
        if (axi_reset)
            apply_legal <= 1'b1;
        else
            apply_legal <= pi1_legal & pi2_legal;
    end

    // Committed set
    always @(posedge s_axi_aclk) begin
        if (axi_reset) begin
            cfg_enable     <= 1'b0;
            cfg_tag        <= 2'd0;
            cfg_kblocks    <= 5'd16;
            cfg_iterations <= 5'd8;
            cfg_pi1_f1     <= 11'd31;
            cfg_pi1_f2     <= 11'd64;
            cfg_pi2_f1     <= 11'd31;
            cfg_pi2_f2     <= 11'd64;
        end else if (write_accept && !write_error && write_index == APPLY) begin
            cfg_enable     <= stage_enable;
            cfg_tag        <= stage_tag;
            cfg_kblocks    <= stage_kblocks;
            cfg_iterations <= stage_iterations;
            cfg_pi1_f1     <= stage_pi1_f1;
            cfg_pi1_f2     <= stage_pi1_f2;
            cfg_pi2_f1     <= stage_pi2_f1;
            cfg_pi2_f2     <= stage_pi2_f2;
        end
    end

    // ERRORS clear, sent to the core as a toggle
    always @(posedge s_axi_aclk) begin
        if (axi_reset) begin
            clear_toggle <= 1'b0;
            clear_mask   <= 3'd0;
        end else if (write_accept && !write_error && write_index == ERRORS) begin
            clear_toggle <= ~clear_toggle;
            clear_mask   <= write_data[2:0];
        end
    end

    // Write response
    always @(posedge s_axi_aclk) begin
        if (axi_reset) begin
            s_axi_bvalid <= 1'b0;
            s_axi_bresp  <= OKAY;
        end else if (write_accept) begin
            s_axi_bvalid <= 1'b1;
            s_axi_bresp  <= write_error ? SLVERR : OKAY;
        end else if (s_axi_bready) begin
            s_axi_bvalid <= 1'b0;
        end
    end

    // Read data
    always @(*) begin
        read_mapped = 1'b1;
        case (read_index)
            ID:      read_value = {16'h4843, 8'h01, WINDOW_ID};
            CTRL:    read_value = {26'd0, stage_tag, 3'd0, stage_enable};
            FRAME:   read_value = {19'd0, stage_iterations, 3'd0, stage_kblocks};
            PI1:     read_value = {5'd0, stage_pi1_f2, 5'd0, stage_pi1_f1};
            PI2:     read_value = {5'd0, stage_pi2_f2, 5'd0, stage_pi2_f1};
            APPLY:   read_value = 32'd0;
            STATUS:  read_value = {16'd0, opened, 4'd0, status_full_buffers, status_decoding, status_frame_open};
            FRAMES:  read_value = frames;
            ERRORS:  read_value = {29'd0, errors};
            default: begin
                read_value  = 32'd0;
                read_mapped = 1'b0;
            end
        endcase
    end

    always @(posedge s_axi_aclk) begin
        if (axi_reset) begin
            s_axi_rvalid <= 1'b0;
            s_axi_rresp  <= OKAY;
            s_axi_rdata  <= 32'd0;
        end else if (read_accept) begin
            s_axi_rvalid <= 1'b1;
            s_axi_rresp  <= read_mapped ? OKAY : SLVERR;
            s_axi_rdata  <= read_value;
        end else if (s_axi_rready) begin
            s_axi_rvalid <= 1'b0;
        end
    end

    // =========================================================================
    // Core domain
    // =========================================================================

    always @(posedge clk) begin
        if (reset) begin
            status_frame_open   <= 1'b0;
            status_decoding     <= 1'b0;
            status_full_buffers <= 2'd0;
            opened              <= 8'd0;
            frames              <= 32'd0;
        end else begin
            status_frame_open   <= frame_open;
            status_decoding     <= decoding;
            status_full_buffers <= full_buffers;
            if (frame_opened)
                opened <= opened + 8'd1;
            if (frame_done)
                frames <= frames + 32'd1;
        end
    end

    // The copy follows the toggle in either reset, so the toggle that an AXI
    // reset returns to 0 is not taken for a clear.
    always @(posedge clk) begin
        clear_seen <= clear_toggle;
    end

    always @(posedge clk) begin
        if (reset)
            errors <= 3'd0;
        else if ((clear_toggle != clear_seen) && !axi_reset)
            errors <= (errors & ~clear_mask) | {error_retag, error_orphan, error_restart};
        else
            errors <= errors | {error_retag, error_orphan, error_restart};
    end

endmodule
