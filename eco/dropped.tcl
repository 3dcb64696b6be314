# ==============================================================================
# dropped.tcl
# Settings of the STATUS.DROPPED change
# ==============================================================================

# New registers, the register or place (x y in um) that each stands beside,
# and the spare kind that it takes. The count stands between the loader's
# drop event (1,172 by 287 um) and the read-data bits of STATUS (908 by
# 140 um), by clusters 02 and 07.
set eco_copies {
    {u_axi_regs.dropped[0]$_SDFFE_PP0P_}  {1056 280}  flop
    {u_axi_regs.dropped[1]$_SDFFE_PP0P_}  {1056 280}  flop
    {u_axi_regs.dropped[2]$_SDFFE_PP0P_}  {1056 280}  flop
    {u_axi_regs.dropped[3]$_SDFFE_PP0P_}  {1056 280}  flop
    {u_axi_regs.dropped[4]$_SDFFE_PP0P_}  {1056 280}  flop
    {u_axi_regs.dropped[5]$_SDFFE_PP0P_}  {1056 280}  flop
    {u_axi_regs.dropped[6]$_SDFFE_PP0P_}  {1056 280}  flop
    {u_axi_regs.dropped[7]$_SDFFE_PP0P_}  {1056 280}  flop
}
set eco_farthest {}
