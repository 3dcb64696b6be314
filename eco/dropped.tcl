# ==============================================================================
# dropped.tcl
# Settings of the STATUS.DROPPED change
# ==============================================================================

# New registers, the register, place (x y in um) or cluster that each
# stands beside, and the spare kind that it takes. Each bit of the count
# takes a flip-flop of the cluster that holds its gates in the change
# netlist, and the registered drop event the one left in cluster 02.
set eco_copies {
    {u_axi_regs.status_drop$_SDFF_PP0_}   {cluster 02}  flop
    {u_axi_regs.dropped[0]$_SDFFE_PP0P_}  {cluster 07}  flop
    {u_axi_regs.dropped[1]$_SDFFE_PP0P_}  {cluster 07}  flop
    {u_axi_regs.dropped[2]$_SDFFE_PP0P_}  {cluster 08}  flop
    {u_axi_regs.dropped[3]$_SDFFE_PP0P_}  {cluster 08}  flop
    {u_axi_regs.dropped[4]$_SDFFE_PP0P_}  {cluster 02}  flop
    {u_axi_regs.dropped[5]$_SDFFE_PP0P_}  {cluster 02}  flop
    {u_axi_regs.dropped[6]$_SDFFE_PP0P_}  {cluster 03}  flop
    {u_axi_regs.dropped[7]$_SDFFE_PP0P_}  {cluster 07}  flop
}
set eco_farthest {}
