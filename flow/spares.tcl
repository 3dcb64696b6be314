# ==============================================================================
# spares.tcl
# Spare cell clusters for metal-only changes
# ==============================================================================

# Cells of each cluster by kind, counted from release 1.2's routed netlist
# (see the specification). The south clusters between the bank pairs also
# hold flip-flops on the AXI clock, next to the register file.
set spare_cells {
    flop             sg13g2_sdfrbpq_1     3
    inverter         sg13g2_inv_1         2
    strong_inverter  sg13g2_inv_4         1
    buffer           sg13g2_buf_4         4
    strong_buffer    sg13g2_buf_8         1
    delay            sg13g2_dlygate4sd3_1 3
    nand2            sg13g2_nand2_1       2
    nor2             sg13g2_nor2_1        2
    and2             sg13g2_and2_1        1
    nand3            sg13g2_nand3_1       1
    a21oi            sg13g2_a21oi_1       1
    o21ai            sg13g2_o21ai_1       1
    a22oi            sg13g2_a22oi_1       1
    xor2             sg13g2_xor2_1        1
    xnor2            sg13g2_xnor2_1       1
    mux2             sg13g2_mux2_1        1
    diode            sg13g2_antennanp     2
}
set spare_axi_cells {
    axi_flop         sg13g2_sdfrbpq_1     3
}

# Spare clock gates
# Where the settings ask for them, each cluster's spare flip-flops of one
# domain take their clock through a gate whose enable and test enable are
# both on scan_en. Shift and the flow's constraints clock them, and the
# functional mode's case analysis stops their clock. A change that uses one
# moves its gate's enable to the cluster's tie-high cell.
if {![info exists spare_clock_gates]} { set spare_clock_gates 0 }
set spare_gate_master sg13g2_slgcp_1

# Planned sites
# A grid of 7 by 6 sites covers the core. A site whose cluster would meet a
# macro's halo or the notch moves by the least distance within its grid cell
# that clears them by two rows, so that the pin-side registers in front of
# the macros keep their rows, and is dropped where no such place exists.
set spare_columns      7
set spare_rows         6
set spare_cluster_rows 3
set spare_clearance    7.56
set spare_search_step  5.0
set spare_tie_loads    8

# Every input of a spare is tied low, except the flip-flops' reset, which is
# tied high so that a flip-flop used by an ECO takes its reset by a new
# connection. Each cluster holds its own tie cells.
proc spare_tie_pin {master_name pin_name} {
    if {[string match sg13g2_sdf* $master_name]} {
        return [dict get {D low RESET_B high} $pin_name]
    }
    return low
}

proc spare_keepouts {block} {
    set halo [lindex [to_dbu [expr {$::macro_halo + $::spare_clearance}]] 0]
    set clearance [lindex [to_dbu $::spare_clearance] 0]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                            [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
    return $boxes
}

proc box_clear {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} { return 0 }
    }
    return 1
}

proc row_at {block x y} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && [$box xMax] > $x} { return $row }
    }
    return NULL
}

# Cells of one cluster, packed left to right into its rows from the
# lower-left corner at x, y (database units on the site grid)
proc place_cluster {block cluster x y cells} {
    set masters {}
    dict for {kind entry} $cells {
        lassign $entry master_name count
        for {set index 1} {$index <= $count} {incr index} {
            lappend masters [list $kind $index [[ord::get_db] findMaster $master_name]]
        }
    }
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set widths [lrepeat $::spare_cluster_rows 0]
    set placed {}
    foreach entry $masters {
        lassign $entry kind index master
        set row [lindex [lsort -integer -indices $widths] 0]
        set cell_x [expr {$x + [lindex $widths $row]}]
        set cell_y [expr {$y + $row * $row_height}]
        set site_row [row_at $block $cell_x $cell_y]
        if {$site_row eq "NULL" || [[$site_row getBBox] xMax] < $cell_x + [$master getWidth]} {
            error "spare cluster $cluster leaves the rows at [to_um $cell_x] [to_um $cell_y]"
        }
        set inst [odb::dbInst_create $block $master [format "spare_%s_%02d_%d" $kind $cluster $index]]
        $inst setOrient [$site_row getOrient]
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus FIRM
        lset widths $row [expr {[lindex $widths $row] + [$master getWidth]}]
        lappend placed $inst
    }
    return $placed
}

# Tied inputs of one cell, by level
proc spare_tied_pins {master} {
    set pins {}
    if {[$master getName] eq $::spare_gate_master} { return $pins }
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
        set pin [$mterm getName]
        if {[string match sg13g2_sdf* [$master getName]] && $pin in {CLK SCD SCE}} continue
        lappend pins $pin [spare_tie_pin [$master getName] $pin]
    }
    return $pins
}

# Tie cells of a cluster, enough for eight loads each
proc spare_ties {cells} {
    set loads {low 0 high 0}
    dict for {kind entry} $cells {
        lassign $entry master_name count
        foreach {pin level} [spare_tied_pins [[ord::get_db] findMaster $master_name]] {
            dict incr loads $level $count
        }
    }
    set ties {}
    foreach {level master_name} {low sg13g2_tielo high sg13g2_tiehi} {
        set count [expr {int(ceil([dict get $loads $level] / double($::spare_tie_loads)))}]
        if {$count > 0} { dict set ties tie_$level [list $master_name $count] }
    }
    return $ties
}

proc connect_cluster {block insts} {
    set scan_enable [[$block findBTerm scan_en] getNet]
    set clock       [[$block findBTerm clk] getNet]
    set axi_clock   [[$block findBTerm s_axi_aclk] getNet]
    set loads {low {} high {}}
    set ties  {low {} high {}}
    set gated_clocks {}
    foreach inst $insts {
        set name [$inst getName]
        if {[regexp {^spare_(axi_)?clock_gate_(\d\d)_} $name -> axi cluster]} {
            set gated [odb::dbNet_create $block ${name}_net]
            [$inst findITerm CLK]  connect [expr {$axi ne "" ? $axi_clock : $clock}]
            [$inst findITerm GATE] connect $scan_enable
            [$inst findITerm SCE]  connect $scan_enable
            [$inst findITerm GCLK] connect $gated
            dict set gated_clocks [expr {$axi ne "" ? "axi" : "core"}] $gated
        }
    }
    foreach inst $insts {
        set name [$inst getName]
        if {[regexp {^spare_tie_(low|high)_} $name -> level]} {
            set port [expr {$level eq "low" ? "L_LO" : "L_HI"}]
            set net  [odb::dbNet_create $block ${name}_net]
            [$inst findITerm $port] connect $net
            dict lappend ties $level $net
            continue
        }
        if {[string match spare_*clock_gate_* $name]} continue
        if {[is_scan_flop $inst]} {
            set axi [string match spare_axi_flop* $name]
            [$inst findITerm SCE] connect $scan_enable
            if {$::spare_clock_gates} {
                [$inst findITerm CLK] connect [dict get $gated_clocks [expr {$axi ? "axi" : "core"}]]
            } else {
                [$inst findITerm CLK] connect [expr {$axi ? $axi_clock : $clock}]
            }
        }
        foreach {pin level} [spare_tied_pins [$inst getMaster]] {
            dict lappend loads $level [$inst findITerm $pin]
        }
    }
    foreach level {low high} {
        set nets [dict get $ties $level]
        set index 0
        foreach iterm [dict get $loads $level] {
            $iterm connect [lindex $nets [expr {$index / $::spare_tie_loads}]]
            incr index
        }
        foreach net $nets {
            $net setDoNotTouch 1
        }
    }
}

proc cluster_cells {axi} {
    set cells {}
    set kinds [expr {$axi ? [concat $::spare_cells $::spare_axi_cells] : $::spare_cells}]
    foreach {kind master_name count} $kinds {
        dict set cells $kind [list $master_name $count]
    }
    set cells [dict merge $cells [spare_ties $cells]]
    if {$::spare_clock_gates} {
        dict set cells clock_gate [list $::spare_gate_master 1]
        if {$axi} { dict set cells axi_clock_gate [list $::spare_gate_master 1] }
    }
    return $cells
}

proc insert_spares {} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set units [$block getDbUnitsPerMicron]
    set site  [[lindex [$block getRows] 0] getSite]
    set row_height [$site getHeight]
    set site_width [$site getWidth]
    set keepouts [spare_keepouts $block]
    set south_top [lindex [to_dbu [macro_edge $block ymax {u_e2.u_sram.u_macro u_e3.u_sram.u_macro}]] 0]

    # Cluster size from the larger kind, with room for the widest cell on
    # top of an even share of each row
    set width 0
    set widest 0
    dict for {kind entry} [cluster_cells 1] {
        lassign $entry master_name count
        set master_width [[[ord::get_db] findMaster $master_name] getWidth]
        incr width [expr {$count * $master_width}]
        set widest [expr {max($widest, $master_width)}]
    }
    set cluster_width [expr {$site_width * int(ceil(double($width) / $::spare_cluster_rows / $site_width)) + $widest}]
    set cluster_height [expr {$::spare_cluster_rows * $row_height}]

    set pitch_x [expr {double([$core dx]) / $::spare_columns}]
    set pitch_y [expr {double([$core dy]) / $::spare_rows}]
    set step    [expr {$::spare_search_step * $units}]
    set offsets {}
    for {set dx [expr {-$pitch_x / 2}]} {$dx <= $pitch_x / 2} {set dx [expr {$dx + $step}]} {
        for {set dy [expr {-$pitch_y / 2}]} {$dy <= $pitch_y / 2} {set dy [expr {$dy + $step}]} {
            lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
        }
    }
    set offsets [lsort -real -index 0 $offsets]

    set cluster 0
    set dropped 0
    set totals {}
    set dont_touch {}
    for {set row 0} {$row < $::spare_rows} {incr row} {
        for {set column 0} {$column < $::spare_columns} {incr column} {
            set centre_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
            set centre_y [expr {[$core yMin] + ($row + 0.5) * $pitch_y}]
            set found 0
            foreach offset $offsets {
                lassign $offset distance dx dy
                set x [expr {[$core xMin] + $site_width * round(($centre_x + $dx - $cluster_width / 2 - [$core xMin]) / $site_width)}]
                set y [expr {[$core yMin] + $row_height * round(($centre_y + $dy - $cluster_height / 2 - [$core yMin]) / $row_height)}]
                set box [list $x $y [expr {$x + $cluster_width}] [expr {$y + $cluster_height}]]
                if {$x < [$core xMin] || $y < [$core yMin] || [lindex $box 2] > [$core xMax] || [lindex $box 3] > [$core yMax]} continue
                if {![box_clear $box $keepouts]} continue
                set inside 1
                for {set line 0} {$line < $::spare_cluster_rows} {incr line} {
                    set site_row [row_at $block $x [expr {$y + $line * $row_height}]]
                    if {$site_row eq "NULL" || [[$site_row getBBox] xMax] < [lindex $box 2]} { set inside 0 }
                }
                if {!$inside} continue
                set found 1
                break
            }
            if {!$found} {
                incr dropped
                continue
            }
            incr cluster
            if {[info exists ::spare_axi_rows]} {
                set axi [expr {$row < $::spare_axi_rows}]
            } else {
                set axi [expr {$y < $south_top}]
            }
            set insts [place_cluster $block $cluster $x $y [cluster_cells $axi]]
            connect_cluster $block $insts
            lappend dont_touch {*}[lmap inst $insts {
                if {[is_scan_flop $inst] || [[$inst getMaster] getName] eq $::spare_gate_master} continue
                set inst
            }]
            puts [format "Spare cluster %02d at %.2f %.2f um: %d cells%s" $cluster [to_um $x] [to_um $y] \
                [llength $insts] [expr {$axi ? ", AXI flip-flops among them" : ""}]]
            foreach inst $insts { dict incr totals [[$inst getMaster] getName] }
        }
    }
    # global_connect skips dont_touch cells, so the supplies come first.
    global_connect
    foreach inst $dont_touch {
        $inst setDoNotTouch 1
    }
    puts "Spare clusters: $cluster placed, $dropped grid sites dropped"
    dict for {master count} $totals { puts [format "  %-22s %4d" $master $count] }
}

# Repair may size a spare flip-flop, which is not dont_touch, and a fixed
# cell that grows overlaps its neighbours (DPL-0033 in the first trial's
# global routing). Every spare gets its planned cell back after each repair.
proc restore_spares {} {
    set planned [list tie_low sg13g2_tielo tie_high sg13g2_tiehi clock_gate $::spare_gate_master \
        axi_clock_gate $::spare_gate_master]
    foreach {kind master_name count} [concat $::spare_cells $::spare_axi_cells] {
        dict set planned $kind $master_name
    }
    set restored {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^spare_([a-z0-9_]+)_\d\d_\d+$} [$inst getName] -> kind]} continue
        set master_name [dict get $planned $kind]
        if {[[$inst getMaster] getName] eq $master_name} continue
        $inst swapMaster [[ord::get_db] findMaster $master_name]
        lappend restored [$inst getName]
    }
    puts "Spares given their planned cells back: [llength $restored] $restored"
}

