# ==============================================================================
# eco_finish.tcl
# Database and timing of the metal-only change
# ==============================================================================

source flow/load.tcl
source $::env(FLOORPLAN_SETTINGS)
source flow/common.tcl
source flow/report.tcl

set work $::env(ECO_WORK)
read_def $work/final.def
read_sdc $::env(SDC_FILE)
source $::platform_dir/setRC.tcl
scale_estimates
set block [ord::get_db_block]

# A block read from DEF takes its core from the rows, which the north macros
# and the notch cut short, so the frozen core is set again.
lassign [to_dbu [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] \
    [expr {$die_height - $core_margin_y}]]] x0 y0 x1 y1
$block setCoreArea [odb::new_Rect $x0 $y0 $x1 $y1]

# The DEF carries no dont_touch, which the spares that are still free and
# their tie nets get back, as in the base.
proc tie_driven {net} {
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match spare_tie_* [[$iterm getInst] getName]]} { return 1 }
    }
    return 0
}

set free 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [is_scan_flop $inst]} continue
    set tied 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![tie_driven [$iterm getNet]]} { set tied 0 }
        if {[$iterm isOutputSignal] && [string match spare_tie_* [$inst getName]]} { [$iterm getNet] setDoNotTouch 1 }
    }
    if {$tied} {
        $inst setDoNotTouch 1
        incr free
    }
}
puts "Spare gates and ties left free: $free"

write_db $::env(ECO_ODB)

# ------------------------------------------------------------------------------
# Routed timing
# ------------------------------------------------------------------------------

set_propagated_clock [all_clocks]
extract_rc $work/eco
read_corner_spefs $work/eco
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set channel [open $work/changed_registers.txt]
set registers [split [string trim [read $channel]] \n]
close $channel

set report  $work/eco.rpt
set channel [open $report w]
puts $channel "Slack\n[corner_slacks]\n"
puts $channel "Changed registers"
foreach name $registers {
    set pin [get_pins $name/D]
    puts $channel [format "  %-48s setup %7.3f ns  hold %7.3f ns" $name \
        [get_property $pin slack_max] [get_property $pin slack_min]]
}
puts $channel "\nAntenna violations [check_antennas]"
puts $channel "\nClock arrival at the registers\n[clock_latencies]\n"
puts $channel "SRAM clock pins\n[macro_clock_advances clk]\n"
close $channel
report_checks -scenes slow -path_delay max -group_path_count 5 -digits 3 >> $report
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 3 >> $report
puts [read [set channel [open $report]]]
close $channel
