# ==============================================================================
# detail_route.tcl
# Detailed routing, antenna repair and routed timing
# ==============================================================================

source flow/load.tcl
source $::env(FLOORPLAN_SETTINGS)
source flow/common.tcl
source flow/report.tcl

load_stage $::env(STAGE_DIR)/5_1_grt.odb
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers
if {![grt::have_routes]} {
    error "the database holds no global routes"
}

set drc_report $::env(REPORT_DIR)/route_drc.rpt
set antenna_rounds 3

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

# The router takes its layers from set_routing_layers and runs on THREADS
# threads (see load.tcl).
proc route {} {
    global drc_report
    detailed_route \
        -output_drc           $drc_report \
        -output_maze          $::env(STAGE_DIR)/maze.log \
        -drc_report_iter_step 10 \
        -verbose              1
}

route

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# Each round of repair reroutes the nets that got a diode.
set round 0
while {[check_antennas] > 0 && $round < $antenna_rounds} {
    repair_antennas
    check_placement
    route
    incr round
}
check_antennas -report_file $::env(REPORT_DIR)/route_antennas.log
set antennas [check_antennas]

if {![design_is_routed]} {
    error "nets are left unrouted"
}
global_connect

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db  $::env(STAGE_DIR)/5_2_route.odb
write_def $::env(STAGE_DIR)/5_2_route.def

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set_propagated_clock [all_clocks]
extract_rc $::env(STAGE_DIR)/5_2_route
read_corner_spefs $::env(STAGE_DIR)/5_2_route
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set report  $::env(REPORT_DIR)/route.rpt
set channel [open $report w]
puts $channel "Router violations [marker_count $drc_report]"
puts $channel "Antenna violations $antennas after $round repair rounds\n"
puts $channel "Clock arrival at the registers\n[clock_latencies]\n"
puts $channel "SRAM clock pins\n[macro_clock_advances clk]\n"
puts $channel "Slack\n[corner_slacks]\n"
puts $channel "Peak memory [peak_memory]"
close $channel
report_check_types -max_slew -max_capacitance -max_fanout -violators        >> $report
report_checks -scenes slow -path_delay max -group_path_count 5 -digits 3    >> $report
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 3    >> $report
report_design_area                                                          >> $report
puts [read [set channel [open $report]]]
close $channel
