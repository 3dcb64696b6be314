# ==============================================================================
# compact_settings.tcl
# Floorplan and scan targets of the compact derivative
# ==============================================================================

# Outline
# A plain rectangle sized from the scan-replaced netlist of the patched RTL
# at 58% utilization with a 1.3 aspect, on the site and row grid.
set outline_kind       rectangle
set die_width          1915.20
set die_height         1481.76
set target_utilization 0.58
set outline_aspect     1.3
set core_margin_x      10.08
set core_margin_y      11.34

# Placement
# The cells fill 47% of the open core at the start, under the density at
# which the notched macro routed. Its growth from placement to routing was
# 2.2 points of this core, and twice that below the 68% that routes gives
# the bound after placement.
set placement_density       0.50
set placed_utilization_max  63.5

# Macros
# The arrangement of the notched macro without the notch. The banks take
# the south corners and the north edge, their pin edges facing the core.
# The channel buffers face each other across a channel on the east edge,
# midway between the south and north banks.
set macro_halo         40.0
set buffer_channel     160.0
set macro_plan {
    e2 {inst u_e2.u_sram.u_macro            place south_west  orient MX}
    e3 {inst u_e3.u_sram.u_macro            place south_east  orient MX}
    e0 {inst u_e0.u_sram.u_macro            place north_west  orient R0}
    e1 {inst u_e1.u_sram.u_macro            place north_inner orient R0}
    c1 {inst u_channel_store.u_c1.u_macro   place east_lower  orient MX}
    c0 {inst u_channel_store.u_c0.u_macro   place east_upper  orient R0}
}

# Pins
set chain_pin_layer    Metal3
set south_pin_layer    Metal2
set chain_pin_tracks   7
set south_pin_tracks   7
set pin_depth          1.0

# Layers
# At this density the global router used 60% of Metal2 and 65% of Metal3
# with the notched macro's shares and routed around the rest, so Metal2 and
# Metal3 keep smaller shares for the detailed router.
set rail_width         0.44
set routing_adjustments {Metal2 0.30 Metal3 0.25 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}

# Setup that global routing's repair keeps for the antenna diodes. The
# first build's 363 diodes took the worst slack from +0.450 to +0.045 ns.
set antenna_allowance  0.45
set signal_layers      Metal2-TopMetal1
set top_layer          TopMetal1

# Spares
# The spare flip-flops of each cluster take their clock through a gate of
# their own. Only one grid site lies between the narrower core's south
# banks, so the clusters of the two lowest grid rows hold AXI flip-flops.
set spare_clock_gates  1
set spare_axi_rows     2

# Scan
set scan_chains        8
set axi_scan_chain     7
set reset_ports        {rst_n s_axi_aresetn}
