# ==============================================================================
# path_drift.tcl
# Stage delays along the worst paths, for comparison between stages
# ==============================================================================

# Environment: ODB, PARASITICS (global_routing or a SPEF prefix), SDC_FILE,
# PINS (a file of pin names to read, or empty to write the worst paths'
# pins) and OUTPUT. Each line of OUTPUT holds a pin, its worst arrival and
# slew at slow, the wire length and layers of its net.

source flow/load.tcl

read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::platform_dir/setRC.tcl
scale_estimates
set_propagated_clock [all_clocks]
if {$::env(PARASITICS) eq "global_routing"} {
    estimate_parasitics -global_routing
} else {
    foreach corner $timing_corners {
        read_spef -corner $corner $::env(PARASITICS)_$corner.spef
    }
}

# Pins of the worst path to each of the worst endpoints
if {$::env(PINS) eq ""} {
    set names {}
    foreach path_end [find_timing_paths -scenes slow -path_delay max -group_path_count 400 \
                          -endpoint_path_count 1 -slack_max 1.0] {
        lappend names "# [get_full_name [$path_end pin]] [format %.3f [expr {1e9 * [$path_end slack]}]]"
        foreach pin [[$path_end path] pins] {
            lappend names [get_full_name $pin]
        }
    }
} else {
    set channel [open $::env(PINS)]
    set names [split [string trim [read $channel]] "\n"]
    close $channel
}

proc pin_value {pin property} {
    return [expr {max([get_property $pin ${property}_max_rise], [get_property $pin ${property}_max_fall])}]
}

set output [open $::env(OUTPUT) w]
foreach name $names {
    if {[string match "#*" $name]} {
        puts $output $name
        continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
        set net_name [expr {$net eq "" ? "-" : [get_full_name $net]}]
    } elseif {[get_ports -quiet $name] ne ""} {
        puts $output "$name port"
        continue
    } else {
        puts $output "$name missing"
        continue
    }
    puts $output [format "%s %.3f %.3f %s" $name [pin_value $pin arrival] [pin_value $pin slew] $net_name]
}
close $output
