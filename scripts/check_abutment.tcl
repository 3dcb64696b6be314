# ==============================================================================
# check_abutment.tcl
# Chain timing between two abutted instances at one corner
# ==============================================================================

set corner $::env(ABUTMENT_CORNER)

read_liberty $::env(ABUTMENT_MODEL)
read_verilog $::env(ABUTMENT_TOP)
link_design abutment_top

# ------------------------------------------------------------------------------
# Top clocks
# ------------------------------------------------------------------------------

# The top balances its tree to both instances' clock pins, and the
# uncertainty holds the top's skew. The clocks are propagated, because with
# ideal clocks the timer takes each model's own clock tree out of its arcs,
# and the two instances' tree spreads then no longer cancel.
# Periods of the grade that sign-off judges, in the order of design.json
set channel [open design.json]
set periods [lmap {match value} [regexp -all -inline {"period_ns":\s*([0-9.]+)} [read $channel]] { set value }]
close $channel
lassign $periods core_period axi_period
if {$axi_period eq ""} { error "design.json gives no period for both clocks" }

create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold  0.05 [get_clocks clk]
set_propagated_clock [get_clocks clk]

# s_axi_aclk is clk divided by two, each rising edge within 0.5 ns of the
# coincident clk edge at the pins.
create_clock -name s_axi_aclk -period $axi_period [get_ports s_axi_aclk]
set_clock_uncertainty -setup 0.25 [get_clocks s_axi_aclk]
set_clock_uncertainty -hold  0.05 [get_clocks s_axi_aclk]
set_clock_latency -source -early -0.5 [get_clocks s_axi_aclk]
set_clock_latency -source -late   0.5 [get_clocks s_axi_aclk]
set_propagated_clock [get_clocks s_axi_aclk]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ------------------------------------------------------------------------------
# Paths across the shared edge
# ------------------------------------------------------------------------------

set east_inputs [get_pins -filter "direction == input" {u_east/llr_in_* u_east/dec_in_*}]
set west_inputs [get_pins {u_west/llr_out_ready u_west/dec_out_ready}]
set endpoints   [concat $east_inputs $west_inputs]
puts "INFO  $corner: [llength $east_inputs] chain inputs of the east instance, [llength $west_inputs] ready inputs of the west instance"

set failures 0
foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -to $endpoints -path_delay $side -group_path_count 1000 -endpoint_path_count 1]
    if {[llength $paths] != [llength $endpoints]} {
        puts "FAIL  $corner $check: [llength $paths] of [llength $endpoints] crossing pins are timed"
        incr failures
    }
    if {![llength $paths]} continue
    set worst [lindex $paths 0]
    foreach path $paths {
        if {[get_property $path slack] < [get_property $worst slack]} { set worst $path }
    }
    set slack [get_property $worst slack]
    set pin   [get_full_name [get_property $worst endpoint]]
    set verdict [expr {$slack >= 0 ? "PASS" : "FAIL"}]
    puts [format "%s  %s %s: worst slack %.3f ns at %s over %d paths" $verdict $corner $check $slack $pin [llength $paths]]
    if {$slack < 0} { incr failures }
    report_checks -to [get_property $worst endpoint] -path_delay $side -format full_clock_expanded -digits 3
}

if {$failures} {
    puts "FAIL  check-abutment at $corner"
    exit 1
}
puts "PASS  check-abutment at $corner"
