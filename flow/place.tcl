# ==============================================================================
# place.tcl
# Global placement, scan stitching, repair and detailed placement
# ==============================================================================

source flow/load.tcl
source $::env(FLOORPLAN_SETTINGS)
source flow/common.tcl
source flow/scan_chains.tcl
source flow/spares.tcl

load_stage $::env(STAGE_DIR)/2_2_pdn.odb
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# ------------------------------------------------------------------------------
# Pin-side registers
# ------------------------------------------------------------------------------

# Every flip-flop that captures an output of one macro starts in front of
# its pins, just outside the halo, and holds that place through global
# placement. One that serves both channel buffers starts in the middle of
# their channel. The detailed placer then puts each on the nearest free
# site. Flip-flops that serve other sets of macros are left to the placer,
# and so are those that drive macro inputs, whose paths to the pins have
# most of a cycle while the logic in front of them has little.
set units      [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set halo       [expr {round($macro_halo * $units)}]
set pins       {}
set owners     {}
dict for {name plan} $macro_plan {
    set macro [find_inst $block [dict get $plan inst]]
    foreach pin [$macro getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [[$pin getMTerm] getSigType] ne "SIGNAL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
                dict lappend pins $inst [[$pin getBBox] xCenter]
                dict set owners $inst $name 1
            }
        }
    }
}

set channel_low    [[[find_inst $block [dict get $macro_plan c1 inst]] getBBox] yMax]
set channel_high   [[[find_inst $block [dict get $macro_plan c0 inst]] getBBox] yMin]
set channel_middle [expr {($channel_low + $channel_high - $row_height) / 2}]

set pin_side {}
dict for {inst points} $pins {
    set served [lsort [dict keys [dict get $owners $inst]]]
    if {$served eq {c0 c1}} {
        set y $channel_middle
    } elseif {[llength $served] == 1} {
        set plan [dict get $macro_plan $served]
        set box  [[find_inst $block [dict get $plan inst]] getBBox]
        if {[dict get $plan orient] eq "MX"} {
            set y [expr {[$box yMax] + $halo}]
        } else {
            set y [expr {[$box yMin] - $halo - $row_height}]
        }
    } else {
        continue
    }
    set x 0
    foreach pin_x $points {
        incr x $pin_x
    }
    $inst setLocation [expr {$x / [llength $points]}] $y
    $inst setPlacementStatus FIRM
    lappend pin_side $inst
}
puts "[llength $pin_side] pin-side registers, [expr {[dict size $pins] - [llength $pin_side]}] left to the placer"

# Port-side registers
# Every flip-flop that takes a chain input through at most one gate, or that
# drives a chain output, starts at its pin and holds that place through
# global placement. The chains then cross the block only between registers.
set core [$block getCoreArea]
set port_side 0
foreach bterm [$block getBTerms] {
    if {![regexp {^(llr|dec)_(in|out)_} [$bterm getName]]} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set flops {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[is_flop $inst]} {
            lappend flops $inst
            continue
        }
        if {[$bterm getIoType] ne "INPUT"} continue
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
                if {[is_flop [$load getInst]] && [[$load getMTerm] getName] eq "D"} { lappend flops [$load getInst] }
            }
        }
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    foreach flop [lsort -unique $flops] {
        if {[$flop getPlacementStatus] eq "FIRM"} continue
        if {[$pin xMin] < [$core xMin]} {
            set x [$core xMin]
        } else {
            set x [expr {[$core xMax] - [[$flop getMaster] getWidth]}]
        }
        $flop setLocation $x [$pin yMin]
        $flop setPlacementStatus FIRM
        lappend pin_side $flop
        incr port_side
    }
}
puts "$port_side port-side registers"

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

# The clusters stand at their planned sites before global placement, fixed,
# so that the placer and legalization work round them. Spare gates, their
# ties and tie nets are dont_touch, so that repair neither uses nor sizes
# them. The spare flip-flops are not: they join the scan chains below, their
# chain inputs take hold buffers like any other, and the tree builder stops
# on a dont_touch sink (ODB-0370).
insert_spares

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# At 0.50 the logic spreads over most of the open core. Denser, the block's
# middle runs out of vertical tracks in global routing.
global_placement -timing_driven -density $placement_density -skip_io
foreach inst $pin_side {
    $inst setPlacementStatus PLACED
}

# The channel's soft blockage has kept the other cells out. The detailed
# placer would treat it as a hard one and push the pin-side registers out.
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { odb::dbBlockage_destroy $blockage }
}

# The global placer can leave a cell deep inside the notch, beyond the
# detailed placer's search. Such a cell moves to the nearest notch edge.
if {$outline_kind eq "notched"} {
    set die [$block getDieArea]
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} { set notch $box }
    }
    foreach inst [$block getInsts] {
        if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] x y
        set into_x [expr {$x + [[$inst getMaster] getWidth] - [$notch xMin]}]
        set into_y [expr {$y + [[$inst getMaster] getHeight] - [$notch yMin]}]
        if {$into_x <= 0 || $into_y <= 0} continue
        if {$into_x < $into_y} {
            $inst setLocation [expr {$x - $into_x}] $y
        } else {
            $inst setLocation $x [expr {$y - $into_y}]
        }
        puts "[$inst getName] moved out of the notch"
    }
}

stitch_scan_chains $scan_chains $axi_scan_chain

# ------------------------------------------------------------------------------
# Trees for wide nets
# ------------------------------------------------------------------------------

# Every signal net with more than 8 loads gets a planned buffer tree. Its
# loads are split by position into groups of at most 8, each behind a buffer
# at the group's centre, level by level, and the buffer's size follows the
# span of its group. Left to repair_design, such nets became chains of small
# buffers, each driving seven loads and the next buffer, so that the core
# reset crossed 13 buffers and 6.2 ns. Its gain-based buffering put its
# buffers near the driver instead and made the routed wire 32% longer.
set max_fanout 8

proc net_loads {net} {
    return [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }]
}

proc build_tree {net prefix} {
    set name  [$net getName]
    set level 0
    while {[llength [set loads [net_loads $net]]] > $::max_fanout} {
        incr level
        foreach group [load_groups $loads $::max_fanout] {
            set xs [lmap pin $group { lindex [pin_location $pin] 0 }]
            set ys [lmap pin $group { lindex [pin_location $pin] 1 }]
            set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
            set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            set centre [list [expr {[tcl::mathfunc::min {*}$xs] + $width / 2}] \
                             [expr {[tcl::mathfunc::min {*}$ys] + $height / 2}]]
            set span   [expr {$width + $height}]
            set master [expr {$span > 400 ? "sg13g2_buf_16" : ($span > 100 ? "sg13g2_buf_8" : "sg13g2_buf_4")}]
            insert_buffer -buffer_cell $master -net $name -load_pins $group -location $centre \
                -buffer_name ${prefix}_$level -net_name ${prefix}_${level}_net
        }
    }
    return $level
}

# Nets that a port or a tie cell drives are left to buffer_ports and the tie
# stage below, and nets to clock pins to the clock tree.
proc wide_net {net} {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} { return 0 }
    if {[llength [$net getITerms]] <= $::max_fanout + 1} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 0 }
        if {[string match *CLK [[$iterm getMTerm] getName]]} { return 0 }
    }
    return 1
}

# Core reset
# The reset net is the widest net within three gates of the synchronizer.
# A strong buffer at the test-mode multiplexer drives its top level across
# the die.
set sync [lindex [lmap inst [$block getInsts] {
    if {![string match u_core_reset_sync.stage2* [$inst getName]]} continue
    set inst
}] 0]
set reset_net [[$sync findITerm Q] getNet]
set frontier  [list $reset_net]
for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $frontier {
        if {[llength [$net getITerms]] > [llength [$reset_net getITerms]]} { set reset_net $net }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [is_flop [$iterm getInst]]} continue
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
        }
    }
    set frontier $next
}
puts "Core reset net [$reset_net getName] with [llength [net_loads $reset_net]] loads"
puts "Core reset tree of [build_tree $reset_net reset_tree] levels"
set driver [lindex [lmap iterm [$reset_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set iterm
}] 0]
insert_buffer -buffer_cell sg13g2_buf_16 -net [$reset_net getName] \
    -location [list [to_um [[$driver getBBox] xCenter]] [to_um [[$driver getBBox] yCenter]]] \
    -buffer_name reset_tree_root -net_name reset_tree_root_net

# Other wide nets
set wide_nets [lmap net [$block getNets] {
    if {![wide_net $net]} continue
    set net
}]
foreach net $wide_nets {
    build_tree $net net_tree
}
puts "Buffer trees on [llength $wide_nets] more nets of over $max_fanout loads"

write_db $::env(STAGE_DIR)/3_1_place_gp.odb

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Ties
# Synthesis leaves one tie cell of each kind for the whole design, and the
# kit's flip-flops need a tied reset pin. Each group of eight neighbouring
# loads gets its own tie cell instead. The spares keep their cluster's ties.
proc share_ties {master_name port group_size} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set band   [expr {20 * [$block getDbUnitsPerMicron]}]
    set ties {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] eq $master && ![string match spare_* [$inst getName]]} { lappend ties $inst }
    }
    set count 0
    foreach tie $ties {
        set net [[$tie findITerm $port] getNet]
        if {$net eq "NULL"} continue
        set keyed {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set box [$iterm getBBox]
            lappend keyed [list [expr {[$box yCenter] / $band}] [$box xCenter] $iterm]
        }
        set loads [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
        for {set first 0} {$first < [llength $loads]} {incr first $group_size} {
            set group [lrange $loads $first [expr {$first + $group_size - 1}]]
            set name "tie_[incr count]_[$master getName]"
            set new_tie [odb::dbInst_create $block $master $name]
            set new_net [odb::dbNet_create $block "${name}_net"]
            [$new_tie findITerm $port] connect $new_net
            foreach iterm $group {
                $iterm disconnect
                $iterm connect $new_net
            }
            set box [[lindex $group 0] getBBox]
            $new_tie setLocation [$box xCenter] [$box yCenter]
            $new_tie setPlacementStatus PLACED
        }
        if {[llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
        }
    }
    puts "[$master getName]: $count tie cells"
}

share_ties sg13g2_tielo L_LO 8
share_ties sg13g2_tiehi L_HI 8

estimate_parasitics -placement
buffer_ports
repair_design -slew_margin 20 -cap_margin 20
report_tns -digits 3
report_wns -digits 3

# Setup repair against ideal clocks
repair_timing -setup -skip_last_gasp
restore_spares

write_db $::env(STAGE_DIR)/3_2_place_repair.odb

# ------------------------------------------------------------------------------
# Detailed placement
# ------------------------------------------------------------------------------

detail_place_fresh place
check_placement -verbose
global_connect

write_db  $::env(STAGE_DIR)/3_3_place_detail.odb
write_def $::env(STAGE_DIR)/3_3_place_detail.def

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set report $::env(REPORT_DIR)/place_timing.rpt
report_tns -digits 3                                                   >  $report
report_wns -digits 3                                                   >> $report
report_checks -scenes slow -path_delay max -group_path_count 5 \
    -fields {slew cap fanout} -digits 3                                >> $report
report_checks -scenes fast -path_delay min -group_path_count 3 -digits 3 >> $report
report_design_area                                                     >> $report
