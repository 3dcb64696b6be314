// =============================================================================
// dropped_change.v
// STATUS.DROPPED and ID.VERSION on release 1.3's spares
// =============================================================================

// Each port names its net in release 1.3's final database, and each gate
// is a spare kind pinned to its cluster, so that the change fits the
// spares that lie by the loader and the read-data registers.
//
// The drop event is the loader's first take with a frame open, registered
// in status_drop before it is counted. The first take is read at the
// output of hold5065, a hold delay cell on its way to the loader, since
// its own driver (_50563_) lies on the worst setup path of the base, and no
// configuration register may gain a load. Its late arrival then ends at
// status_drop, and the count starts from a register.
//
// The count's carry into each bit is the drop ANDed with the bits below,
// so that the drop reaches every bit in at most four gates.

module dropped_change (
    (* base = "register s_axi_arready$_SDFF_PP0_ Q" *)
    input  wire         read_accept,
    (* base = "register u_axi_regs.read_index[%d]$_DFF_P_ Q" *)
    input  wire [2:0]   read_index,
    (* base = "driver _39087_ Y" *)
    input  wire         index_status,
    (* base = "driver _38967_ Y" *)
    input  wire         index_high_n,
    (* base = "driver net_tree_1604 X" *)
    input  wire         axi_reset,
    (* base = "driver hold5065 X" *)
    input  wire         first_take,
    (* base = "register frame_open$_SDFFE_PP0P_ Q" *)
    input  wire         frame_open,
    (* base = "driver reset_tree_139 X" *)
    input  wire         core_reset,
    (* base = "register u_axi_regs.status_drop$_SDFF_PP0_ Q" *)
    input  wire         drop,
    (* base = "register u_axi_regs.dropped[%d]$_SDFFE_PP0P_ Q" *)
    input  wire [7:0]   dropped,
    (* base = "d_net s_axi_rdata[%d]$_SDFFE_PP0P_" *)
    input  wire [9:8]   version_present,
    (* base = "d_net s_axi_rdata[%d]$_SDFFE_PP0P_" *)
    input  wire [23:16] status_present,

    (* base = "register u_axi_regs.status_drop$_SDFF_PP0_" *)
    output wire         drop_next,
    (* base = "register u_axi_regs.dropped[%d]$_SDFFE_PP0P_" *)
    output wire [7:0]   dropped_next,
    (* base = "register s_axi_rdata[%d]$_SDFFE_PP0P_" *)
    output wire [9:8]   version_next,
    (* base = "register s_axi_rdata[%d]$_SDFFE_PP0P_" *)
    output wire [23:16] status_next
);

    wire event_n;
    wire drop_n;
    wire [7:0] toggle_n;
    wire [7:1] carry;
    wire [7:1] carry_n;
    wire below_2;
    wire below_3_n;
    wire below_4;
    wire bit_3_n;
    wire bit_7_n;
    wire status_select_n;
    wire status_select;
    wire [23:16] status_term_n;
    wire low_zero;
    wire high_zero;
    wire id_select_n;
    wire version_9_n;

    // ==========================================================================
    // Count
    // ==========================================================================

    // Drop event, cluster 07
    (* cluster = "07" *) sg13g2_nand2_1  event_gate_n (.A(first_take), .B(frame_open), .Y(event_n));
    (* cluster = "07" *) sg13g2_nor2_1   event_gate   (.A(core_reset), .B(event_n), .Y(drop_next));
    (* cluster = "07" *) sg13g2_inv_1    drop_gate_n  (.A(drop), .Y(drop_n));

    // Bits 0 and 1, cluster 07
    (* cluster = "07" *) sg13g2_xnor2_1  toggle_0    (.A(dropped[0]), .B(drop), .Y(toggle_n[0]));
    (* cluster = "07" *) sg13g2_nor2_1   next_0      (.A(core_reset), .B(toggle_n[0]), .Y(dropped_next[0]));
    (* cluster = "07" *) sg13g2_nand2_1  carry_1     (.A(drop), .B(dropped[0]), .Y(carry_n[1]));
    (* cluster = "07" *) sg13g2_xor2_1   toggle_1    (.A(dropped[1]), .B(carry_n[1]), .X(toggle_n[1]));
    (* cluster = "07" *) sg13g2_o21ai_1  next_1      (.A1(core_reset), .A2(toggle_n[1]), .B1(1'b1), .Y(dropped_next[1]));

    // Bits 2 and 3, cluster 08
    (* cluster = "08" *) sg13g2_and2_1   below_2_gate   (.A(dropped[0]), .B(dropped[1]), .X(below_2));
    (* cluster = "08" *) sg13g2_nand2_1  carry_2        (.A(drop), .B(below_2), .Y(carry_n[2]));
    (* cluster = "08" *) sg13g2_inv_1    carry_2_p      (.A(carry_n[2]), .Y(carry[2]));
    (* cluster = "08" *) sg13g2_xnor2_1  toggle_2       (.A(dropped[2]), .B(carry[2]), .Y(toggle_n[2]));
    (* cluster = "08" *) sg13g2_nor2_1   next_2         (.A(core_reset), .B(toggle_n[2]), .Y(dropped_next[2]));
    (* cluster = "08" *) sg13g2_nand3_1  below_3_gate   (.A(dropped[0]), .B(dropped[1]), .C(dropped[2]), .Y(below_3_n));
    (* cluster = "08" *) sg13g2_nor2_1   carry_3        (.A(drop_n), .B(below_3_n), .Y(carry[3]));
    (* cluster = "08" *) sg13g2_inv_1    carry_3_n      (.A(carry[3]), .Y(carry_n[3]));
    (* cluster = "08" *) sg13g2_inv_4    bit_3_gate_n   (.A(dropped[3]), .Y(bit_3_n));
    (* cluster = "08" *) sg13g2_a22oi_1  toggle_3       (.A1(dropped[3]), .A2(carry_n[3]), .B1(bit_3_n), .B2(carry[3]), .Y(toggle_n[3]));
    (* cluster = "08" *) sg13g2_o21ai_1  next_3         (.A1(core_reset), .A2(toggle_n[3]), .B1(1'b1), .Y(dropped_next[3]));
    (* cluster = "08" *) sg13g2_a21oi_1  below_4_gate   (.A1(below_3_n), .A2(1'b1), .B1(bit_3_n), .Y(below_4));

    // Bits 4 and 5, cluster 02
    (* cluster = "02" *) sg13g2_nand2_1  carry_4     (.A(drop), .B(below_4), .Y(carry_n[4]));
    (* cluster = "02" *) sg13g2_xor2_1   toggle_4    (.A(dropped[4]), .B(carry_n[4]), .X(toggle_n[4]));
    (* cluster = "02" *) sg13g2_nor2_1   next_4      (.A(core_reset), .B(toggle_n[4]), .Y(dropped_next[4]));
    (* cluster = "02" *) sg13g2_nand3_1  carry_5     (.A(drop), .B(below_4), .C(dropped[4]), .Y(carry_n[5]));
    (* cluster = "02" *) sg13g2_inv_4    carry_5_p   (.A(carry_n[5]), .Y(carry[5]));
    (* cluster = "02" *) sg13g2_xnor2_1  toggle_5    (.A(dropped[5]), .B(carry[5]), .Y(toggle_n[5]));
    (* cluster = "02" *) sg13g2_o21ai_1  next_5      (.A1(core_reset), .A2(toggle_n[5]), .B1(1'b1), .Y(dropped_next[5]));

    // Bit 6, cluster 03
    (* cluster = "03" *) sg13g2_nand2_1  carry_6     (.A(carry[5]), .B(dropped[5]), .Y(carry_n[6]));
    (* cluster = "03" *) sg13g2_xor2_1   toggle_6    (.A(dropped[6]), .B(carry_n[6]), .X(toggle_n[6]));
    (* cluster = "03" *) sg13g2_a22oi_1  next_6      (.A1(core_reset), .A2(1'b1), .B1(toggle_n[6]), .B2(1'b1), .Y(dropped_next[6]));

    // Bit 7, cluster 07. The multiplexer stands in for an XOR, since both of
    // the cluster's are taken.
    (* cluster = "07" *) sg13g2_nand3_1  carry_7     (.A(carry[5]), .B(dropped[5]), .C(dropped[6]), .Y(carry_n[7]));
    (* cluster = "07" *) sg13g2_inv_1    bit_7_gate_n (.A(dropped[7]), .Y(bit_7_n));
    (* cluster = "07" *) sg13g2_mux2_1   toggle_7    (.A0(dropped[7]), .A1(bit_7_n), .S(carry_n[7]), .X(toggle_n[7]));
    (* cluster = "07" *) sg13g2_a21oi_1  next_7      (.A1(toggle_n[7]), .A2(1'b1), .B1(core_reset), .Y(dropped_next[7]));

    // ==========================================================================
    // Read data
    // ==========================================================================

    // STATUS select, cluster 02
    (* cluster = "02" *) sg13g2_nand2_1  status_gate_n (.A(read_accept), .B(index_status), .Y(status_select_n));
    (* cluster = "02" *) sg13g2_nor2_1   status_gate   (.A(axi_reset), .B(status_select_n), .Y(status_select));

    // STATUS bits 23:16. The present D is 0 on a STATUS read, so each bit
    // is the count's bit ORed with it.
    (* cluster = "01" *) sg13g2_mux2_1   status_16     (.A0(status_present[16]), .A1(dropped[0]), .S(status_select), .X(status_next[16]));
    (* cluster = "01" *) sg13g2_a21oi_1  status_17_n   (.A1(status_select), .A2(dropped[1]), .B1(status_present[17]), .Y(status_term_n[17]));
    (* cluster = "01" *) sg13g2_inv_1    status_17     (.A(status_term_n[17]), .Y(status_next[17]));
    (* cluster = "01" *) sg13g2_a22oi_1  status_18_n   (.A1(status_select), .A2(dropped[2]), .B1(status_present[18]), .B2(1'b1), .Y(status_term_n[18]));
    (* cluster = "01" *) sg13g2_inv_1    status_18     (.A(status_term_n[18]), .Y(status_next[18]));
    (* cluster = "02" *) sg13g2_mux2_1   status_19     (.A0(status_present[19]), .A1(dropped[3]), .S(status_select), .X(status_next[19]));
    (* cluster = "02" *) sg13g2_a21oi_1  status_20_n   (.A1(status_select), .A2(dropped[4]), .B1(status_present[20]), .Y(status_term_n[20]));
    (* cluster = "02" *) sg13g2_inv_1    status_20     (.A(status_term_n[20]), .Y(status_next[20]));
    (* cluster = "02" *) sg13g2_a22oi_1  status_21_n   (.A1(status_select), .A2(dropped[5]), .B1(status_present[21]), .B2(1'b1), .Y(status_term_n[21]));
    (* cluster = "02" *) sg13g2_inv_1    status_21     (.A(status_term_n[21]), .Y(status_next[21]));
    (* cluster = "03" *) sg13g2_mux2_1   status_22     (.A0(status_present[22]), .A1(dropped[6]), .S(status_select), .X(status_next[22]));
    (* cluster = "03" *) sg13g2_a21oi_1  status_23_n   (.A1(status_select), .A2(dropped[7]), .B1(status_present[23]), .Y(status_term_n[23]));
    (* cluster = "03" *) sg13g2_inv_1    status_23     (.A(status_term_n[23]), .Y(status_next[23]));

    // ID select and VERSION bits 9:8, cluster 03. Bit 8 needs no reset term,
    // since its present D is 0 in an AXI reset.
    (* cluster = "03" *) sg13g2_nor2_1   low_zero_gate  (.A(read_index[1]), .B(read_index[2]), .Y(low_zero));
    (* cluster = "03" *) sg13g2_nor2_1   high_zero_gate (.A(read_index[0]), .B(index_high_n), .Y(high_zero));
    (* cluster = "03" *) sg13g2_nand3_1  id_gate_n      (.A(read_accept), .B(low_zero), .C(high_zero), .Y(id_select_n));
    (* cluster = "03" *) sg13g2_and2_1   version_8      (.A(version_present[8]), .B(id_select_n), .X(version_next[8]));
    (* cluster = "03" *) sg13g2_inv_1    version_9_gate_n (.A(version_present[9]), .Y(version_9_n));
    (* cluster = "03" *) sg13g2_o21ai_1  version_9      (.A1(axi_reset), .A2(id_select_n), .B1(version_9_n), .Y(version_next[9]));

endmodule
