# ==============================================================================
# cts.tcl
# Clock trees, SRAM clock branches and post-tree repair
# ==============================================================================

source flow/load.tcl
source $::env(FLOORPLAN_SETTINGS)
source flow/common.tcl
source flow/report.tcl
source flow/spares.tcl
source flow/late_branches.tcl

load_stage $::env(PLACED_ODB)
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ------------------------------------------------------------------------------
# Tie cells
# ------------------------------------------------------------------------------

# The loads of each tie kind are grouped again, eight to a tie cell, in bands
# of 20 um and by x within a band. The placed database groups them by x
# alone, so that each tie net runs up a column of the die and across the SRAM
# pairs, which no vertical route can cross. The spares keep their cluster's
# ties.
proc regroup_ties {master_name port group_size} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set band   [expr {20 * [$block getDbUnitsPerMicron]}]
    set keyed  {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master || [string match spare_* [$inst getName]]} continue
        set net [[$inst findITerm $port] getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set box [$iterm getBBox]
            lappend keyed [list [expr {[$box yCenter] / $band}] [$box xCenter] $iterm]
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }

    # A group ends at eight loads, at the end of a band or 100 um after its
    # first load.
    set reach  [expr {100 * [$block getDbUnitsPerMicron]}]
    set groups {}
    set group  {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lassign $item row x iterm
        if {[llength $group] == $group_size || ($group ne "" && ($row != $group_row || $x - $group_x > $reach))} {
            lappend groups $group
            set group {}
        }
        if {$group eq ""} {
            set group_row $row
            set group_x   $x
        }
        lappend group $iterm
    }
    lappend groups $group

    set count 0
    foreach group $groups {
        set name "tie_group_[incr count]_$master_name"
        set tie  [odb::dbInst_create $block $master $name]
        set net  [odb::dbNet_create $block "${name}_net"]
        [$tie findITerm $port] connect $net
        foreach iterm $group {
            $iterm connect $net
        }
        set box [[lindex $group 0] getBBox]
        $tie setLocation [$box xCenter] [$box yCenter]
        $tie setPlacementStatus PLACED
    }
    puts "$master_name: $count tie cells"
}

regroup_ties sg13g2_tielo L_LO 8
regroup_ties sg13g2_tiehi L_HI 8
detailed_placement

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder would put the SRAMs on the tree of the clock gates and
# clock them at an arbitrary point. Their pins leave the tree here and get a
# branch of their own once the register trees stand.
set clock_net  [[$block findBTerm clk] getNet]
set sram_pins  {}
dict for {name plan} $macro_plan {
    foreach iterm [[find_inst $block [dict get $plan inst]] getITerms] {
        if {[$iterm getNet] ne $clock_net} continue
        dict lappend sram_pins $name $iterm
        $iterm disconnect
    }
}

# ------------------------------------------------------------------------------
# Clock trees
# ------------------------------------------------------------------------------

# Liberty's fanout limit of 8 binds the tree too, so leaf clusters hold at
# most 8 sinks. Repeaters stand 400 um apart, which keeps the insertion delay
# of the deepest gated branch inside the budget. The tree's nets take no
# non-default rule, so that later repair and rerouting can handle them.
#
# A leaf drives 8 clock pins within 100 um, about 45 fF, which sg13g2_buf_4
# drives within the clock slew limit at a quarter of sg13g2_buf_16's
# internal energy. The trunk, the root and the builder's delay buffers take
# sg13g2_buf_8, which halves it again against sg13g2_buf_16 on the branches
# that switch in every cycle. The builder balances the tree with these
# sizes, so the gated branches keep their place against the gates' clock
# pins. The builder's dummy loads, which even out the load of sibling
# nets, are left out, since in release 1.1 their 169 cells drew 0.8 mW.
set repeater_spacing 400.0
clock_tree_synthesis \
    -buf_list                     {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_buffer       sg13g2_buf_4 \
    -root_buf                     sg13g2_buf_8 \
    -sink_clustering_enable \
    -sink_clustering_size         8 \
    -sink_clustering_max_diameter 100 \
    -sink_clustering_levels       2 \
    -distance_between_buffers     $repeater_spacing \
    -apply_ndr                    none \
    -dont_use_dummy_load \
    -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1

# ------------------------------------------------------------------------------
# Fanout limit
# ------------------------------------------------------------------------------

# The tree builder places no buffer on H-tree levels shorter than the
# repeater spacing, so that a root can drive 16 or 32 leaf buffers against
# Liberty's limit of 8. Such loads are split by position into groups of up
# to 8, each behind a buffer of its own at the group's centre. Buffer and
# net names differ, since a SPEF reader takes a net's node that shares an
# instance's name for a pin of that instance.
set max_fanout 8

set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [clock_driver_iterm $net]
    if {$driver eq "" || ![string match clkbuf* [[$driver getInst] getName]]} continue
    set loads [lmap iterm [$net getITerms] {
        if {$iterm eq $driver} continue
        get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
    if {[llength $loads] <= $max_fanout} continue
    set master [[[$driver getInst] getMaster] getName]
    foreach group [load_groups $loads $max_fanout] {
        set xs [lmap pin $group { lindex [pin_location $pin] 0 }]
        set ys [lmap pin $group { lindex [pin_location $pin] 1 }]
        set centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                         [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
        insert_buffer -buffer_cell $master -load_pins $group -location $centre \
            -buffer_name clkbuf_split -net_name clock_split_net
        incr split
    }
}
puts "Clock buffers added to split loads over $max_fanout: $split"
detailed_placement
estimate_parasitics -placement

puts "Register trees as built"
puts [clock_latencies]

# ------------------------------------------------------------------------------
# Latency trim
# ------------------------------------------------------------------------------

# The tree builder pads the shallow branches with delay buffers up to its
# deepest one, and does so coarsely, so that a few branches end well past
# the mean. Each round takes the latest register, walks its clock path back
# towards the port and removes the delay buffer nearest to the register
# whose removal keeps every register below it at or after the earliest
# arrival of the tree and the merged net within the fanout limit. The
# spread of the tree can only shrink. The builder's delay buffers are
# sg13g2_buf_8, slower than its estimate, so the ungated branch ends last,
# and the target of 2.2 ns at slow takes about 20 of them out. The SRAM
# branches and routing add about 0.35 ns up to sign-off, which keeps the
# insertion delay under 2.7 ns.
set trim_target 2.2
set trim_step   0.12

proc clock_sinks {inst} {
    set sinks {}
    set net [[$inst findITerm X] getNet]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set output [expr {[$load findITerm X] ne "NULL" ? [$load findITerm X] : [$load findITerm GCLK]}]
            if {$output ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
                # Dummy loads of the tree builder drive nothing
                if {[$output getNet] ne "NULL"} { lappend queue [$output getNet] }
            } else {
                lappend sinks "[$load getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $sinks
}

proc trim_round {target step} {
    set block [ord::get_db_block]
    lassign [register_arrivals] arrivals latest latest_iterm
    set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
    if {$latest <= $target} { return 0 }

    set iterm $latest_iterm
    while {[set driver [clock_driver $iterm]] ne ""} {
        if {[string match delaybuf* [$driver getName]]} {
            set lowest [tcl::mathfunc::min {*}[lmap sink [clock_sinks $driver] {
                expr {[dict exists $arrivals $sink] ? [dict get $arrivals $sink] : 1e9}
            }]]
            set input  [[$driver findITerm A] getNet]
            set output [[$driver findITerm X] getNet]
            set merged [expr {[llength [$input getITerms]] + [llength [$output getITerms]] - 3}]
            if {$lowest - $step >= $earliest && $merged <= $::max_fanout} {
                foreach load [$output getITerms] {
                    if {[$load getInst] eq $driver} continue
                    $load disconnect
                    $load connect $input
                }
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $output
                return 1
            }
        }
        set iterm [expr {[$driver findITerm A] ne "NULL" ? [$driver findITerm A] : [$driver findITerm CLK]}]
    }
    return 0
}

set trimmed 0
while {[trim_round $trim_target $trim_step]} {
    incr trimmed
    estimate_parasitics -placement
}
puts "Trees after removing $trimmed delay buffers"
puts [clock_latencies]

# Late branches
# The delay buffers of the ungated tree stand at its root, so the trim
# cannot reach a late leaf whose lateness comes from a slow trunk stage. In
# the first build with spare flip-flops, a trunk net behind an sg13g2_buf_8
# spanned 350 um and took 0.28 ns to its leaf, 0.2 ns past the target.
set sized [size_late_branches $trim_target {estimate_parasitics -placement}]
puts "Trees after sizing up [llength $sized] buffers: $sized"
puts [clock_latencies]

# ------------------------------------------------------------------------------
# SRAM clock branches
# ------------------------------------------------------------------------------

# Each macro gets a chain of repeaters from the clock port to its pin edge,
# whose last buffer drives its clock pins. Buffers are then added at the
# pin edge until the pins are clocked sram_advance ahead of the registers'
# mean arrival at the slow corner. The early clock meets the SRAM input hold,
# so no delay cells are needed on the address and data pins. The north
# banks lie 2.1 mm from the port, and only strong repeaters 600 um apart
# reach them in time.
set clock_buffer   sg13g2_buf_8
set branch_buffer  sg13g2_buf_16
set branch_spacing 600.0
set sram_advance   1.0
set sram_tolerance 0.06

proc mean_arrival {clock} {
    return [mean_clock_arrival $clock slow]
}

proc sram_arrival {pins} {
    set arrivals {}
    foreach iterm $pins {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lappend arrivals [pin_clock_arrival $pin clk slow]
    }
    return [tcl::mathfunc::max {*}$arrivals]
}

proc pin_centre {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        incr x [[$iterm getBBox] xCenter]
        incr y [[$iterm getBBox] yCenter]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc place_buffer {name master x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set port_x   [$port_box xCenter]
set port_y   [expr {[$port_box yMax] + [lindex [to_dbu 15.0] 0]}]
set spacing  [lindex [to_dbu $branch_spacing] 0]

dict for {macro pins} $sram_pins {
    lassign [pin_centre $pins] end_x end_y

    # Repeaters up the port's column, then along the pin edge
    set rise   [expr {abs($end_y - $port_y)}]
    set length [expr {$rise + abs($end_x - $port_x)}]
    set count  [expr {max(1, int(ceil(double($length) / $spacing)))}]
    set net    $clock_net
    for {set i 0} {$i <= $count} {incr i} {
        set walked [expr {$length * $i / $count}]
        if {$walked <= $rise} {
            set x $port_x
            set y [expr {$port_y + ($end_y > $port_y ? 1 : -1) * $walked}]
        } else {
            set x [expr {$port_x + ($end_x > $port_x ? 1 : -1) * ($walked - $rise)}]
            set y $end_y
        }
        set name   "sram_clock_${macro}_$i"
        set buffer [place_buffer $name $branch_buffer $x $y]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm X] connect $net
    }
    foreach iterm $pins {
        $iterm connect $net
    }
}

# Delay at the pin edge
# A branch that cannot reach the planned advance is accepted down to the
# least advance, which keeps 20 ps from the 0.8 ns bound.
set least_advance 0.82

proc tune_branches {} {
    global sram_pins sram_advance sram_tolerance least_advance clock_buffer
    dict for {macro pins} $sram_pins {
        lassign [pin_centre $pins] x y
        for {set round 0} {$round < 40} {incr round} {
            set advance [expr {[mean_arrival clk] - [sram_arrival $pins]}]
            set error   [expr {$advance - $sram_advance}]
            if {abs($error) <= $sram_tolerance} break
            if {$error < 0} {
                if {$advance >= $least_advance} break
                error "SRAM clock branch $macro arrives [format %.3f [expr {$least_advance - $advance}]] ns late"
            }
            insert_buffer -buffer_cell $clock_buffer -net [[[lindex $pins 0] getNet] getName] \
                -location [list [to_um $x] [to_um $y]] -buffer_name sram_clock_${macro}_delay
        }
    }
}

estimate_parasitics -placement
tune_branches

# ------------------------------------------------------------------------------
# AXI clock balance
# ------------------------------------------------------------------------------

# s_axi_aclk reaches far fewer registers than clk, and its tree is shallow.
# Buffers at its port delay it to the same mean arrival, so that the two
# synchronous domains meet within the skew of the trees.
set axi_net           [[$block findBTerm s_axi_aclk] getNet]
set axi_box           [[lindex [[$block findBTerm s_axi_aclk] getBPins] 0] getBBox]
set balance_tolerance 0.05

proc balance_axi {} {
    global axi_net axi_box balance_tolerance clock_buffer
    for {set round 0} {$round < 40} {incr round} {
        set error [expr {[mean_arrival clk] - [mean_arrival s_axi_aclk]}]
        if {$error <= $balance_tolerance} break
        insert_buffer -buffer_cell $clock_buffer -net [$axi_net getName] \
            -location [list [to_um [$axi_box xCenter]] [expr {[to_um [$axi_box yMax]] + 15.0}]] \
            -buffer_name axi_clock_delay
    }
}

balance_axi

# ------------------------------------------------------------------------------
# Legalization of the added buffers
# ------------------------------------------------------------------------------

# Legalization moves the added buffers a little, so both adjustments are
# checked once more on the legal placement.
detailed_placement
estimate_parasitics -placement
tune_branches
balance_axi
detailed_placement
estimate_parasitics -placement

puts "Trees with SRAM branches and AXI balance"
puts [clock_latencies]
puts [macro_clock_advances clk]

# ------------------------------------------------------------------------------
# Repair against the built trees
# ------------------------------------------------------------------------------

# Port budgets count from the mean register arrival, so the constraints are
# read again now that the trees stand.
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

puts "Before repair"
puts [corner_slacks]

set hold_margin 0.05
repair_timing -hold_margin $hold_margin -repair_tns 100 -verbose
restore_spares

detail_place_fresh cts
check_placement -verbose
global_connect

write_db  $::env(STAGE_DIR)/4_cts.odb
write_def $::env(STAGE_DIR)/4_cts.def

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set report $::env(REPORT_DIR)/cts.rpt
set channel [open $report w]
puts $channel "Clock arrival at the registers\n[clock_latencies]\n"
puts $channel "SRAM clock pins\n[macro_clock_advances clk]\n"
puts $channel "Slack\n[corner_slacks]\n"
puts $channel "Peak memory [peak_memory]"
close $channel
report_clock_skew -scenes slow -digits 3                                >> $report
report_clock_skew -scenes fast -digits 3                                >> $report
report_checks -scenes slow -path_delay max -group_path_count 5 -digits 3 >> $report
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 3 >> $report
report_design_area                                                      >> $report
puts [read [set channel [open $report]]]
close $channel
