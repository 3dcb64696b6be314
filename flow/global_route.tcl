# ==============================================================================
# global_route.tcl
# Global routing, repair on its parasitics and antenna repair
# ==============================================================================

source flow/load.tcl
source $::env(FLOORPLAN_SETTINGS)
source flow/common.tcl
source flow/report.tcl
source flow/spares.tcl

load_stage $::env(CTS_ODB)
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Constraints against the built trees
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# ------------------------------------------------------------------------------
# Global routing
# ------------------------------------------------------------------------------

# Tracks follow the cell grid (see the floorplan), and each layer keeps the
# share of its tracks for the detailed router that the settings give.
dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set congestion $::env(REPORT_DIR)/congestion.rpt
file delete -force $congestion
pin_access
global_route -congestion_iterations 30 -congestion_report_file $congestion -allow_congestion -verbose

# Stage report
proc write_report {overflow} {
    set report  $::env(REPORT_DIR)/global_route.rpt
    set channel [open $report w]
    puts $channel "Overflowing edges $overflow\n"
    puts $channel "Clock arrival at the registers\n[clock_latencies]\n"
    puts $channel "SRAM clock pins\n[macro_clock_advances clk]\n"
    puts $channel "Slack\n[corner_slacks]\n"
    puts $channel "Peak memory [peak_memory]"
    close $channel
    report_checks -scenes slow -path_delay max -group_path_count 5 -digits 3 >> $report
    report_checks -scenes fast -path_delay min -group_path_count 5 -digits 3 >> $report
    report_design_area                                                      >> $report
    puts [read [set channel [open $report]]]
    close $channel
}

# With congestion allowed, the router finishes and lists every overflowing
# edge in its report.
estimate_parasitics -global_routing
set overflow [marker_count $congestion]
puts "After global routing"
puts [corner_slacks]

# ------------------------------------------------------------------------------
# Repair on global-route parasitics
# ------------------------------------------------------------------------------

# Routed nets run longer than their placement estimates, and weak drivers
# on long nets lose up to 1.9 ns here. Each round of design and setup repair
# is followed by an incremental route. Repair sizes the nets that it creates
# on placement estimates, which the new routes then undo in part: in the
# trial of this stage one round went from -1.84 to -0.64 ns and a second to
# +0.21 ns. Setup repair aims past the ECO's margin, so that the routed
# database starts inside the ECO's reach. Hold is left to the clock-tree
# stage and the ECO.
# Slew and capacitance keep a margin, because sign-off's extraction read
# routed loads up to half again above the estimates (448 fF on a 300 fF
# limit).

# Repair aims at the ECO's setup margin of 0.1 ns plus the drift that
# remains from this stage to the routed database: release 1.0's global
# routes read 0.07 ns better with the fitted wire values than its routed
# extraction did.
set eco_setup_margin 0.1
set routing_drift    0.07
set setup_threshold  [expr {$eco_setup_margin + $routing_drift}]
set repair_rounds    3

# Detailed routing is worth starting only without overflow and with setup
# inside the ECO stage's reach, since it cannot recover either. The ECO's
# rounds on the routed extraction reach further than repair here: in the
# trial of release 1.5 the rounds here stopped at -0.360 ns, detailed
# routing read -0.888 ns, and the ECO's second round gave +0.288 ns. The
# gate lies at -0.5 ns, about half of that recovery.
set routing_gate -0.5

# Antenna diodes load the nets that they guard, and in the trial they took
# the worst slack from +0.206 to +0.034 ns after repair. Repair after
# antenna repair stops with EST-0104 (inconsistent parasitics state), so the
# rounds aim past the ECO's margin by the settings' allowance for the diodes, and
# antenna repair follows them once.

for {set round 1} {$round <= $repair_rounds} {incr round} {
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin [expr {$setup_threshold + $antenna_allowance + 0.05}] \
        -repair_tns 100 -verbose
    restore_spares
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $congestion
    estimate_parasitics -global_routing
    puts "After repair round $round"
    puts [corner_slacks]
    if {[sta::worst_slack -scene slow -max] >= $setup_threshold + $antenna_allowance} break
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

repair_antennas -iterations 5 -ratio_margin 20
check_placement -verbose
check_antennas -report_file $::env(REPORT_DIR)/global_route_antennas.log
global_connect

# ------------------------------------------------------------------------------
# Verdict and save
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
set overflow [marker_count $congestion]
set setup    [sta::worst_slack -scene slow -max]
write_report $overflow

# Gate
if {$overflow > 0 || $setup < $routing_gate} {
    write_db $::env(STAGE_DIR)/5_1_grt_failed.odb
    error "global routing leaves $overflow overflowing edges and [format %.3f $setup] ns of setup slack"
}
write_db $::env(STAGE_DIR)/5_1_grt.odb
