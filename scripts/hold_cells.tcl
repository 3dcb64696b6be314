# ==============================================================================
# hold_cells.tcl
# Hold delay cells by the pin they serve, and their surplus
# ==============================================================================

# Environment: ODB and PARASITICS (a SPEF prefix with _slow and _fast files)
# and SDC_FILE. A delay cell is surplus when the hold slack through its
# output, less its own delay, still keeps the flow's hold margin at every
# corner, so that the path would meet hold without it.

source flow/load.tcl

read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $timing_corners {
    read_spef -corner $corner $::env(PARASITICS)_$corner.spef
}

set hold_margin 0.05
set kinds   {}
set surplus {}
set total   0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
    incr total
    set name   [$inst getName]
    set input  [get_pins $name/A]
    set output [get_pins $name/X]

    # Pin that the chain of delay cells ends at
    set net [[$inst findITerm X] getNet]
    set load "unloaded"
    while {$net ne "NULL"} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_dlygate* [$master getName]]} {
                set next [[[$iterm getInst] findITerm X] getNet]
                continue
            }
            set load "[regsub {_[0-9]+$} [$master getName] {}]/[[$iterm getMTerm] getName]"
        }
        set net $next
    }
    dict incr kinds $load

    # A cell on no timed path shows an infinite slack and counts as surplus
    set slack [get_property $output slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        dict incr surplus $load
        continue
    }
    set delay [expr {[get_property $output arrival_min_rise] - [get_property $input arrival_min_rise]}]
    if {$slack - $delay >= $hold_margin} {
        dict incr surplus $load
    }
}

puts [format "%-32s %8s %8s" "Load pin" Cells Surplus]
foreach load [lsort [dict keys $kinds]] {
    set spare [expr {[dict exists $surplus $load] ? [dict get $surplus $load] : 0}]
    puts [format "%-32s %8d %8d" $load [dict get $kinds $load] $spare]
}
puts "$total delay cells"
