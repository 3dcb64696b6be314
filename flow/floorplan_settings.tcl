# ==============================================================================
# floorplan_settings.tcl
# Floorplan and scan targets of the decoder
# ==============================================================================

# Outline
# A rectangle with a notch at the north-east corner for the top's
# frame-buffer SRAM, frozen with the RTL. The size came from the
# scan-replaced netlist at 52% utilization with a 1.3 aspect, and the
# utilization checks hold later netlists to it.
set outline_kind       notched
set die_width          2138.88
set die_height         1644.30
set target_utilization 0.52
set outline_aspect     1.3
set notch_width_part   0.30
set notch_height_part  0.35
set core_margin_x      10.08
set core_margin_y      11.34

# Placement
# Repair, the clock tree and hold buffers add 7 to 16 points of utilization
# up to routing, and the block must stay below about 68% to route. 60% at
# placement leaves that room.
set placement_density       0.50
set placed_utilization_max  60.0

# Macros
# Every macro is flush with a core edge. The bank pairs take the south and
# north edges with their pin edges facing the core. The channel buffers
# face each other across a channel on the east edge, right under the notch,
# so that no route has a reason to cross them.
set macro_halo         40.0
set buffer_channel     160.0
set macro_plan {
    e2 {inst u_e2.u_sram.u_macro            place south_west  orient MX}
    e3 {inst u_e3.u_sram.u_macro            place south_east  orient MX}
    e0 {inst u_e0.u_sram.u_macro            place north_west  orient R0}
    e1 {inst u_e1.u_sram.u_macro            place north_notch orient R0}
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
# Global routing keeps a share of each layer's tracks for the detailed
# router, the most on Metal2 for pin access.
set rail_width         0.44
set routing_adjustments {Metal2 0.45 Metal3 0.4 Metal4 0.1 Metal5 0.1 TopMetal1 0.1}

# Setup that global routing's repair keeps for the antenna diodes
set antenna_allowance  0.2
set signal_layers      Metal2-TopMetal1
set top_layer          TopMetal1

# Scan
set scan_chains        8
set axi_scan_chain     7
set reset_ports        {rst_n s_axi_aresetn}
