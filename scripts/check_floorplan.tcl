# ==============================================================================
# check_floorplan.tcl
# Floorplan and scan targets of the placed decoder
# ==============================================================================

source $::env(FLOORPLAN_SETTINGS)

set failures 0

proc verdict {passed message} {
    global failures
    if {$passed} {
        puts "PASS  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_um {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Cell and macro areas
proc areas {block} {
    set units [$block getDbUnitsPerMicron]
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
        if {[$master isBlock]} {
            set macros [expr {$macros + $area}]
        } else {
            set cells [expr {$cells + $area}]
        }
    }
    return [list $cells $macros]
}

# ------------------------------------------------------------------------------
# Outline and notch
# ------------------------------------------------------------------------------

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(FLOORPLAN_ODB)
lassign [areas [[$start_db getChip] getBlock]] start_cells start_macros

read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

lassign [box_um [$block getDieArea]]  die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set die_width  [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]
set aspect     [expr {$die_width / $die_height}]
verdict [expr {abs($aspect - $outline_aspect) < 0.05}] \
    [format "outline %.2f x %.2f um, aspect %.3f (%.2f planned)" $die_width $die_height $aspect $outline_aspect]

# A plain rectangle has no blockage at all, and its notch is empty.
if {$outline_kind eq "rectangle"} {
    set blockages [llength [$block getBlockages]]
    verdict [expr {$blockages == 0}] "plain rectangle, no placement blockage ($blockages found)"
    set notch [list $die_x1 $die_y1 $die_x1 $die_y1]
    set planned $notch
    lassign $notch notch_x0 notch_y0
} else {
    # The planned notch is 30% of the width by 35% of the height at the
    # north-east corner. The built one covers it and exceeds it by less than one
    # site and one row, and the gap that its routing blockages keep to the rails.
    set planned [list [expr {$die_x1 - $notch_width_part * $die_width}] [expr {$die_y1 - $notch_height_part * $die_height}] $die_x1 $die_y1]
    set notch ""
    foreach blockage [$block getBlockages] {
        set box [box_um [$blockage getBBox]]
        if {[lindex $box 2] >= $die_x1 && [lindex $box 3] >= $die_y1} { set notch $box }
    }
    verdict [expr {$notch ne ""}] "notch has a placement blockage"
    if {$notch eq ""} { set notch $planned }
    lassign $notch notch_x0 notch_y0
    set grown_x [expr {[lindex $planned 0] - $notch_x0}]
    set grown_y [expr {[lindex $planned 1] - $notch_y0}]
    set gap [expr {$rail_width / 2 + 0.6}]
    verdict [expr {$grown_x >= $gap - 0.001 && $grown_x < 0.48 + $gap && $grown_y >= $gap - 0.001 && $grown_y < 3.78 + $gap}] \
        [format "notch %.2f %.2f %.2f %.2f um covers the planned %.0f%% x %.0f%%" {*}$notch \
            [expr {100 * $notch_width_part}] [expr {100 * $notch_height_part}]]

    set blocked {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[box_um $box] eq $notch || ([um [$box xMin]] <= [lindex $planned 0] && [um [$box yMin]] <= [lindex $planned 1]
                && [um [$box xMax]] >= $die_x1 && [um [$box yMax]] >= $die_y1)} {
            dict set blocked [[$box getTechLayer] getName] 1
        }
    }
    set open_layers {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] eq "ROUTING" && ![dict exists $blocked [$layer getName]]} { lappend open_layers [$layer getName] }
    }
    verdict [expr {![llength $open_layers]}] "notch blocked on every routing layer [join $open_layers { }]"
}

# ------------------------------------------------------------------------------
# Utilization
# ------------------------------------------------------------------------------

set core_area  [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set notch_core [expr {max(0, $core_x1 - $notch_x0) * max(0, $core_y1 - $notch_y0)}]
set free_area  [expr {$core_area - $notch_core}]

# The outline is solved for the target and then rounded to whole sites and
# rows, which moves the figure by well under half a point. A wider miss means
# the outline was sized for another netlist.
set start_utilization [expr {100 * ($start_cells + $start_macros) / $free_area}]
verdict [expr {abs($start_utilization - 100 * $target_utilization) <= 1.0}] \
    [format "utilization at the start of placement %.2f%% (%.0f%% +- 1)" $start_utilization [expr {100 * $target_utilization}]]

# Repair, the clock tree and hold buffers add to the cells up to routing,
# and the routed block must stay below its routing bound. The bound after
# placement leaves that room (floorplan settings).
lassign [areas $block] placed_cells placed_macros
set placed_utilization [expr {100 * ($placed_cells + $placed_macros) / $free_area}]
verdict [expr {$placed_utilization <= $placed_utilization_max}] [format "utilization after placement %.2f%% (%.1f%% at most)" \
    $placed_utilization $placed_utilization_max]

# ------------------------------------------------------------------------------
# Notch contents
# ------------------------------------------------------------------------------

if {$outline_kind eq "notched"} {
    set intruders {}
    foreach inst [$block getInsts] {
        if {[overlaps [box_um [$inst getBBox]] $planned]} { lappend intruders [$inst getName] }
    }
    verdict [expr {![llength $intruders]}] "no cell in the notch [lrange $intruders 0 4]"

    set intruders {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[overlaps [box_um $box] $planned]} { lappend intruders [$bterm getName] }
            }
        }
    }
    verdict [expr {![llength $intruders]}] "no pin in the notch [lrange $intruders 0 4]"

    set intruders {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[overlaps [box_um $box] $planned]} { lappend intruders [$net getName] }
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL" && [overlaps [box_um [$wire getBBox]] $planned]} { lappend intruders [$net getName] }
    }
    verdict [expr {![llength $intruders]}] "no wire in the notch [lrange [lsort -unique $intruders] 0 4]"

    set intruders {}
    foreach row [$block getRows] {
        if {[overlaps [box_um [$row getBBox]] $planned]} { lappend intruders [$row getName] }
    }
    verdict [expr {![llength $intruders]}] "no row in the notch [lrange $intruders 0 4]"
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc macro {block name} {
    foreach inst [$block getInsts] {
        if {[string map {/ .} [$inst getName]] eq [string map {/ .} $name]} { return $inst }
    }
    return ""
}

# Pin edge of a placed macro
proc pin_edge {inst} {
    set master [$inst getMaster]
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    set low 0
    set high 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$y < [$master getHeight] / 2} { incr low } else { incr high }
            }
        }
    }
    set bottom [expr {$low > $high}]
    if {[$inst getOrient] eq "MX"} { set bottom [expr {!$bottom}] }
    return [expr {$bottom ? "south" : "north"}]
}

# Each macro is flush with the core edges that its place names, in the
# planned orientation, and its pin edge faces the core or, for the channel
# buffers, the channel between them.
set macro_boxes {}
set boxes {}
dict for {name plan} $macro_plan {
    set macro [macro $block [dict get $plan inst]]
    if {$macro eq ""} {
        verdict 0 "$name: macro [dict get $plan inst] found"
        continue
    }
    set box [box_um [$macro getBBox]]
    lassign $box x0 y0 x1 y1
    lappend macro_boxes $box
    dict set boxes $name $box

    set orient [dict get $plan orient]
    verdict [expr {[$macro getOrient] eq $orient}] "$name: orientation [$macro getOrient] ($orient planned)"

    set place [dict get $plan place]
    set facing [dict get {south_west north south_east north north_west south north_notch south
        north_inner south east_lower north east_upper south} $place]
    verdict [expr {[pin_edge $macro] eq $facing}] "$name: pin edge faces $facing"

    set flush_edges [expr {[string match *west $place] ? abs($x0 - $core_x0) < 0.01 : 1}]
    if {[string match south* $place]} { set flush_edges [expr {$flush_edges && abs($y0 - $core_y0) < 0.01}] }
    if {[string match north* $place]} { set flush_edges [expr {$flush_edges && abs($y1 - $core_y1) < 0.01}] }
    if {[string match *east* $place]} { set flush_edges [expr {$flush_edges && abs($x1 - $core_x1) < 0.01}] }
    if {$place eq "east_upper" && $outline_kind eq "notched"} { set flush_edges [expr {$flush_edges && abs($y1 - $notch_y0) < 0.01}] }
    if {$place eq "north_inner"} {
        set flush_edges [expr {$flush_edges && abs($x0 - $core_x0 - 0.48 * ceil(($x1 - $x0 + 2 * $macro_halo) / 0.48)) < 0.01}]
    }
    if {$place eq "north_notch"}      { set flush_edges [expr {$flush_edges && $x1 <= $notch_x0 - $macro_halo && $x1 > $notch_x0 - $macro_halo - 0.48}] }
    verdict $flush_edges [format "%s: %s at %.2f %.2f %.2f %.2f um" $name $place {*}$box]
}

if {[dict exists $boxes c0] && [dict exists $boxes c1]} {
    set gap [expr {[lindex [dict get $boxes c0] 1] - [lindex [dict get $boxes c1] 3]}]
    verdict [expr {abs($gap - $buffer_channel) < 0.01}] [format "channel between the channel buffers %.2f um (%.0f)" $gap $buffer_channel]
}

# Halos
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [box_um [$inst getBBox]]
    foreach macro_box $macro_boxes {
        lassign $macro_box x0 y0 x1 y1
        set halo [list [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]]
        if {[overlaps $box $halo]} { lappend intruders [$inst getName] }
    }
}
verdict [expr {![llength $intruders]}] "no cell within the $macro_halo um halos [lrange $intruders 0 4]"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

proc pin_of {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || ![llength [$bterm getBPins]]} { return "" }
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    lassign [box_um $box] x0 y0 x1 y1
    return [list [[$box getTechLayer] getName] [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $x0 $y0 $x1 $y1]
}

set misplaced {}
set offsets {}
set south_pins {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pin [pin_of $block $name]
    if {$pin eq ""} {
        lappend misplaced "$name unplaced"
        continue
    }
    lassign $pin layer x y x0 y0 x1 y1
    if {[regexp {^(llr|dec)_in_(.*)$} $name -> chain field]} {
        set side west
        set wanted_layer $chain_pin_layer
        set east [pin_of $block ${chain}_out_$field]
        if {$east eq "" || [lindex $east 0] ne $layer || abs([lindex $east 2] - $y) > 0.001} {
            lappend offsets $name
        }
    } elseif {[regexp {^(llr|dec)_out_} $name]} {
        set side east
        set wanted_layer $chain_pin_layer
    } else {
        set side south
        set wanted_layer $south_pin_layer
        lappend south_pins [list $name $x]
    }
    set on [dict create west [expr {$x0 <= $die_x0}] east [expr {$x1 >= $die_x1}] south [expr {$y0 <= $die_y0}]]
    if {![dict get $on $side] || $layer ne $wanted_layer} {
        lappend misplaced "$name ($layer at [format %.2f,%.2f $x $y], $side on $wanted_layer planned)"
    } elseif {$side ne "south" && $y1 > $notch_y0} {
        lappend misplaced "$name above the notch's lower edge"
    }
}
verdict [expr {![llength $misplaced]}] "chain pins west and east on $chain_pin_layer below the notch, others south on $south_pin_layer [lrange $misplaced 0 4]"
verdict [expr {![llength $offsets]}] "each chain input at the offset and layer of its output [lrange $offsets 0 4]"

set west_banks [macro $block [dict get $macro_plan e2 inst]]
set east_banks [macro $block [dict get $macro_plan e3 inst]]
set band_x0 [um [[$west_banks getBBox] xMax]]
set band_x1 [um [[$east_banks getBBox] xMin]]
set outside {}
foreach pin $south_pins {
    lassign $pin name x
    if {$x < $band_x0 || $x > $band_x1} { lappend outside $name }
}
verdict [expr {![llength $outside]}] [format "south pins between the south banks (%.1f to %.1f um) %s" $band_x0 $band_x1 [lrange $outside 0 4]]

set middle [expr {($band_x0 + $band_x1) / 2}]
set off_middle {}
foreach clock {clk s_axi_aclk} {
    set x [lindex [pin_of $block $clock] 1]
    if {abs($x - $middle) > 0.1 * ($band_x1 - $band_x0)} { lappend off_middle [format "%s at %.1f" $clock $x] }
}
verdict [expr {![llength $off_middle]}] [format "clock pins within 10%% of the band from its middle at %.1f um %s" $middle $off_middle]

# ------------------------------------------------------------------------------
# Layers
# ------------------------------------------------------------------------------

set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set above {}
proc check_layer {layer owner} {
    upvar above above top_level top_level
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} { lappend above "$owner on [$layer getName]" }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                check_layer [$via getTopLayer] [$net getName]
            } else {
                check_layer [$box getTechLayer] [$net getName]
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] { check_layer [$box getTechLayer] [$bterm getName] }
    }
}
verdict [expr {![llength $above]}] "nothing above $top_layer [lrange [lsort -unique $above] 0 4]"

set supply_pins {}
foreach name {VDD VSS} {
    set bterm [$block findBTerm $name]
    set layers {}
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] { dict set layers [[$box getTechLayer] getName] 1 }
        }
    }
    if {[dict keys $layers] ne $top_layer} { lappend supply_pins "$name on [dict keys $layers]" }
}
verdict [expr {![llength $supply_pins]}] "VDD and VSS pins on $top_layer alone $supply_pins"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

proc is_flop {inst} { return [string match sg13g2_*df* [[$inst getMaster] getName]] }
proc is_scan {inst} { return [string match sg13g2_sdf* [[$inst getMaster] getName]] }

# Driver of a net
proc driver_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list inst [$iterm getInst]] }
    }
    return {none ""}
}

# Driver behind buffers and inverters
proc driver_behind {net} {
    lassign [driver_of $net] kind driver
    while {$kind eq "inst" && ![is_flop $driver] && [llength [inputs_of $driver]] == 1} {
        set net [[lindex [inputs_of $driver] 0] getNet]
        if {$net eq "NULL"} break
        lassign [driver_of $net] kind driver
    }
    return [list $kind $driver]
}

proc inputs_of {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    return $inputs
}

# Input port behind a pin
proc source_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        lassign [driver_behind $net] kind driver
        if {$kind eq "port"} { return $driver }
        if {$kind ne "inst" || [$driver findITerm GCLK] eq "NULL"} break
        set net [[$driver findITerm CLK] getNet]
    }
    return ""
}

set plain {}
set loose {}
set flops {}
foreach inst [$block getInsts] {
    set gate [expr {[$inst findITerm GCLK] ne "NULL"}]
    if {($gate || [is_scan $inst]) && [source_port [$inst findITerm SCE]] ne "scan_en"} { lappend loose [$inst getName] }
    if {![is_flop $inst]} continue
    if {[is_scan $inst]} {
        dict set flops $inst 1
    } else {
        lappend plain [$inst getName]
    }
}
verdict [expr {![llength $plain]}] "every flip-flop is a scan flip-flop ([dict size $flops]) [lrange $plain 0 4]"
verdict [expr {![llength $loose]}] "every scan enable and clock-gate test enable on scan_en [lrange $loose 0 4]"

# Chains traced back from scan outputs
set chained {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set wanted_clock [expr {$chain == $axi_scan_chain ? "s_axi_aclk" : "clk"}]
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    lassign [driver_behind [$bterm getNet]] kind driver
    set length 0
    set clocks {}
    set last ""
    while {$kind eq "inst" && [dict exists $flops $driver] && ![dict exists $chained $driver]} {
        if {$last eq ""} { set last $driver }
        dict set chained $driver 1
        incr length
        dict set clocks [source_port [$driver findITerm CLK]] 1
        set scan_data [[$driver findITerm SCD] getNet]
        if {$scan_data eq "NULL"} break
        lassign [driver_behind $scan_data] kind driver
    }
    set reaches_input [expr {$kind eq "port" && $driver eq "scan_in\[$chain\]"}]
    verdict [expr {$length > 0 && $reaches_input && [dict keys $clocks] eq $wanted_clock}] \
        "scan chain $chain: $length flip-flops from scan_in\[$chain\] on [dict keys $clocks] ($wanted_clock planned)"

    # A synchronizer's first stage takes a reset port at its D pin
    if {$last ne ""} {
        set first_stage [expr {[source_port [$last findITerm D]] in $reset_ports}]
        verdict [expr {!$first_stage}] "scan chain $chain ends on [$last getName], no synchronizer's first stage"
    }
}
set missing [expr {[dict size $flops] - [dict size $chained]}]
verdict [expr {$missing == 0}] "every scan flip-flop is in a chain ($missing left out)"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
    puts "check_floorplan: $failures failures"
    exit 1
}
puts "check_floorplan: passed"
