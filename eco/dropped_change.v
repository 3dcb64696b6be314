// =============================================================================
// dropped_change.v
// STATUS.DROPPED and ID.VERSION on release 1.3's nets
// =============================================================================

// Each port names its net in release 1.3's final database. The drop event
// is the loader's first take with a frame open. The first take is read at
// the output of hold5065, a hold delay cell on its way to ERRORS, since its
// own driver (_50563_) lies on the worst setup path of the base and no
// configuration register may gain a load. The read-data registers keep
// their present D and add the new term.

module dropped_change (
    (* base = "register s_axi_arready$_SDFF_PP0_ Q" *)
    input  wire        read_accept,
    (* base = "register u_axi_regs.read_index[%d]$_DFF_P_ Q" *)
    input  wire [5:0]  read_index,
    (* base = "driver hold5065 X" *)
    input  wire        first_take,
    (* base = "register frame_open$_SDFFE_PP0P_ Q" *)
    input  wire        frame_open,
    (* base = "driver reset_tree_139 X" *)
    input  wire        core_reset,
    (* base = "driver net_tree_1604 X" *)
    input  wire        axi_reset,
    (* base = "register u_axi_regs.dropped[%d]$_SDFFE_PP0P_ Q" *)
    input  wire [7:0]  dropped,
    (* base = "d_net s_axi_rdata[%d]$_SDFFE_PP0P_" *)
    input  wire [9:8]  version_present,
    (* base = "d_net s_axi_rdata[%d]$_SDFFE_PP0P_" *)
    input  wire [23:16] status_present,

    (* base = "register u_axi_regs.dropped[%d]$_SDFFE_PP0P_" *)
    output wire [7:0]  dropped_next,
    (* base = "register s_axi_rdata[%d]$_SDFFE_PP0P_" *)
    output wire [9:8]  version_next,
    (* base = "register s_axi_rdata[%d]$_SDFFE_PP0P_" *)
    output wire [23:16] status_next
);

    // Read selects
    wire read_taken;
    wire read_id;
    wire read_status;

    assign read_taken  = read_accept & ~axi_reset;
    assign read_id     = read_taken & (read_index == 6'd0);
    assign read_status = read_taken & (read_index == 6'd6);

    // Count
    assign dropped_next = core_reset ? 8'd0 : dropped + {7'd0, first_take & frame_open};

    // Read data. STATUS bits 23:16 and ID bits 9:8 read 0 in the base.
    assign status_next     = read_status ? dropped : status_present;
    assign version_next[8] = version_present[8] & ~read_id;
    assign version_next[9] = version_present[9] | read_id;

endmodule
