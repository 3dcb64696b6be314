# Changed registers of the rehearsal patch, each with the spare kinds that
# its cone is mapped on (all gate kinds where none are given). The kinds are
# chosen so that the rehearsal uses every spare kind.
u_axi_regs.status_decoding_copy$_SDFF_PP0_=a22oi,nand2,nor2,inverter
u_axi_regs.read_index_copy$_DFF_P_=buffer
u_axi_regs.status_decoding_sample$_DFF_P_=buffer
s_axi_rdata[1]$_SDFFE_PP0P_
s_axi_rresp[1]$_SDFFE_PP0P_=mux2,nor2,nand2,strong_inverter
u_axi_regs.frames[1]$_SDFFE_PP0P_=xor2,and2,nor2,inverter
u_axi_regs.frames[2]$_SDFFE_PP0P_=xnor2,and2,nor2,inverter
