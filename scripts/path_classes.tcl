# ==============================================================================
# path_classes.tcl
# Worst slack by path class on one stage database
# ==============================================================================

# Environment: ODB, PARASITICS (placement, global_routing or a SPEF prefix
# whose _slow.spef and _fast.spef exist), CLOCKS (ideal or propagated),
# SDC_FILE and, optionally, ESTIMATES=platform for the platform's wire
# values in place of the fitted ones. The report goes to standard output.

source flow/load.tcl
source $::env(FLOORPLAN_SETTINGS)

read_db $::env(ODB)
if {$::env(CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::platform_dir/setRC.tcl
if {[info exists ::env(ESTIMATES)] && $::env(ESTIMATES) eq "platform"} {
    puts "Estimates with the platform's wire values"
} else {
    scale_estimates
}
if {$::env(CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}

switch -- $::env(PARASITICS) {
    placement      { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    default {
        foreach corner $timing_corners {
            read_spef -corner $corner $::env(PARASITICS)_$corner.spef
        }
    }
}

# Port budgets count from a register at the tree's mean arrival, which the
# constraints look up when they are read, so they are read again with the
# wires in place.
if {$::env(CLOCKS) eq "propagated"} {
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

# A path that ends at a clock gate's enable is of class gate. Otherwise the
# first pattern that matches a path's start or end point names its class.
# Start and end are flat instance or port names.
set classes {
    reset      {start {u_core_reset_sync.stage2* u_axi_reset_sync.stage2* rst_n s_axi_aresetn} end {}}
    chain      {start {llr_* dec_*} end {llr_* dec_*}}
    axi        {start {s_axi_*} end {s_axi_*}}
    sram_out   {start {*u_macro*} end {}}
    sram_in    {start {} end {*u_macro*}}
    acs        {start {u_siso_*.u_core.alpha* u_siso_*.u_core.*beta* u_siso_*.u_core.u_valid_acs*} \
                end   {u_siso_*.u_core.alpha* u_siso_*.u_core.*beta* u_siso_*.u_core.u_valid_acs*}}
    ext_access {start {u_ext_access.* u_e?.*} end {u_ext_access.* u_e?.*}}
    siso       {start {u_siso_*} end {u_siso_*}}
}

proc point_name {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] >= 0} {
        set name [string range $name 0 [expr {[string last / $name] - 1}]]
    }
    return [string map {\\ ""} $name]
}

proc path_class {start end end_pin} {
    if {![$end_pin is_top_level_port]
            && [string match *lgcp* [get_property [get_cells -of_objects $end_pin] ref_name]]} {
        return gate
    }
    foreach {class rule} $::classes {
        foreach pattern [dict get $rule start] {
            if {[string match $pattern $start]} { return $class }
        }
        foreach pattern [dict get $rule end] {
            if {[string match $pattern $end]} { return $class }
        }
    }
    return other
}

# Worst path of every endpoint within a window of slack
proc class_table {scene kind window} {
    set paths [find_timing_paths -scenes $scene -path_delay $kind -slack_max $window \
        -group_path_count 200000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst {}
    set count {}
    set failing {}
    set example {}
    foreach path_end $paths {
        set start [point_name [get_property $path_end startpoint]]
        set end   [point_name [get_property $path_end endpoint]]
        set slack [$path_end slack]
        set class [path_class $start $end [get_property $path_end endpoint]]
        dict incr count $class
        if {$slack < 0} { dict incr failing $class }
        if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
            dict set worst $class $slack
            dict set example $class "$start -> $end"
        }
    }
    set lines {}
    foreach class [lsort [dict keys $worst]] {
        set fails [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}]
        lappend lines [format "  %-10s  WNS %7.3f ns  %6d endpoints within %.2f ns, %6d failing  (%s)" \
            $class [expr {1e9 * [dict get $worst $class]}] [dict get $count $class] $window $fails \
            [dict get $example $class]]
    }
    return [join $lines "\n"]
}

puts "Database $::env(ODB), parasitics $::env(PARASITICS), clocks $::env(CLOCKS)"
puts "clk period [get_property [get_clocks clk] period] ns"
foreach corner {slow fast} {
    puts [format "%-4s  setup WNS %7.3f TNS %9.3f   hold WNS %7.3f TNS %9.3f ns" $corner \
        [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
        [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
puts "Setup at slow by class"
puts [class_table slow max 2.0]
puts "Hold at fast by class"
puts [class_table fast min 0.1]
