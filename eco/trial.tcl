# ==============================================================================
# trial.tcl
# Settings of the rehearsal ECO
# ==============================================================================

# New registers, the register that each copies or stands beside, and the
# spare kind that it takes
set eco_copies {
    {u_axi_regs.status_decoding_copy$_SDFF_PP0_}  {u_axi_regs.status_decoding$_SDFF_PP0_}  flop
    {u_axi_regs.read_index_copy$_DFF_P_}          {u_axi_regs.read_index[0]$_DFF_P_}      axi_flop
    {u_axi_regs.status_decoding_sample$_DFF_P_}   {u_axi_regs.read_index[0]$_DFF_P_}      axi_flop
}

# The core copy takes the farthest free spare flip-flop within the plan's
# reach, so that the rehearsal routes the longest connection that the plan
# allows.
set eco_farthest {u_axi_regs.status_decoding_copy$_SDFF_PP0_}
