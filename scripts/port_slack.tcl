# ==============================================================================
# port_slack.tcl
# Worst setup and hold slack of each port group
# ==============================================================================

# Environment: ODB, SPEF (a prefix with _slow and _fast files) and SDC_FILE,
# the sign-off constraints of one mode and grade.

source flow/load.tcl

# The parasitics come first, because the port budgets count from the
# register whose clock arrives at the tree's mean.
read_db $::env(ODB)
foreach corner $timing_corners {
    read_spef -corner $corner $::env(SPEF)_$corner.spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set inputs  [get_ports -filter "direction == input"]
set outputs [get_ports -filter "direction == output"]
proc pick {ports patterns} {
    return [lmap port $ports {
        set name [get_name $port]
        if {![llength [lmap pattern $patterns { if {[string match $pattern $name]} { set pattern } else continue }]]} continue
        if {$name in {s_axi_aclk s_axi_aresetn}} continue
        set port
    }]
}
set groups [list \
    "Chain inputs"      -from [pick $inputs  {llr_* dec_*}] \
    "Chain outputs"     -to   [pick $outputs {llr_* dec_*}] \
    "AXI4-Lite inputs"  -from [pick $inputs  {s_axi_*}] \
    "AXI4-Lite outputs" -to   [pick $outputs {s_axi_*}]]

puts "clk period [get_property [get_clocks clk] period] ns"
puts [format "%-18s %14s %14s" Group "Setup at slow" "Hold at fast"]
foreach {group direction ports} $groups {
    if {[llength $ports] == 0} { error "no port in $group" }
    set slacks {}
    foreach {scene kind} {slow max fast min} {
        set paths [find_timing_paths $direction $ports -scenes $scene -path_delay $kind -group_path_count 1]
        if {[llength $paths] == 0} { error "no timed path for $group at $scene" }
        lappend slacks [format %.3f [expr {1e9 * [[lindex $paths 0] slack]}]]
    }
    puts [format "%-18s %14s %14s" $group {*}$slacks]
}
