# ==============================================================================
# scan_chains.tcl
# Scan chain stitching by placement
# ==============================================================================

# Clock port behind a clock pin
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver "NULL"
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set next [$inst findITerm CLK]
        if {$next eq "NULL"} { set next [$inst findITerm A] }
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    error "no clock port reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Flip-flop fed by this one alone
proc shift_successor {flop} {
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return "" }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} { return "" }
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] ne "D" || ![is_scan_flop [$load getInst]]} { return "" }
    return [$load getInst]
}

# Serpentine order through bands
proc serpentine {runs band} {
    set keyed {}
    foreach run $runs {
        lassign [[lindex $run 0] getLocation] x y
        set row [expr {int($y / $band)}]
        lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $run]
    }
    set flops {}
    foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
        lappend flops {*}[lindex $item 2]
    }
    return $flops
}

proc stitch_scan_chains {chains axi_chain} {
    set block [ord::get_db_block]

    # Domains and shift runs
    # A flip-flop that is the only load of another (a synchronizer's second
    # stage, a shift register) follows it in the chain, so that no chain
    # ends on a synchronizer's first stage and no run is broken.
    set flops {}
    set predecessor {}
    foreach inst [$block getInsts] {
        if {![is_scan_flop $inst]} continue
        lappend flops $inst
        dict set domain $inst [clock_source [$inst findITerm CLK]]
        set next [shift_successor $inst]
        if {$next ne "" && ![dict exists $predecessor $next]} {
            dict set successor $inst $next
            dict set predecessor $next $inst
        }
    }

    set heads {}
    foreach flop $flops {
        if {![dict exists $predecessor $flop]} { lappend heads $flop }
    }
    set runs {}
    set placed {}
    foreach start [concat $heads $flops] {
        if {[dict exists $placed $start]} continue
        set run {}
        set flop $start
        while {$flop ne "" && ![dict exists $placed $flop]} {
            lappend run $flop
            dict set placed $flop 1
            set flop [expr {[dict exists $successor $flop] ? [dict get $successor $flop] : ""}]
        }
        lappend runs $run
    }

    # Chains
    set core_runs {}
    set axi_runs {}
    foreach run $runs {
        set source [dict get $domain [lindex $run 0]]
        if {$source eq "clk"} {
            lappend core_runs $run
        } elseif {$source eq "s_axi_aclk"} {
            lappend axi_runs $run
        } else {
            error "flip-flop [[lindex $run 0] getName] is clocked from $source"
        }
    }

    # Core-domain chains take vertical stripes of equal flip-flop count. A
    # run that crosses a stripe's end is split there when it is longer than
    # a synchronizer, and otherwise goes to the stripe that takes more of it.
    set core_count 0
    set keyed {}
    foreach run $core_runs {
        incr core_count [llength $run]
        lappend keyed [list [lindex [[lindex $run 0] getLocation] 0] $run]
    }
    set core_chains [expr {$chains - 1}]
    set filled 0
    set index 0
    set band [expr {30 * [$block getDbUnitsPerMicron]}]
    set longest_whole_run 3
    foreach item [lsort -integer -index 0 $keyed] {
        set run [lindex $item 1]
        while {$index < $core_chains - 1 && $filled + [llength $run] > ($index + 1) * $core_count / double($core_chains)} {
            set room [expr {int(round(($index + 1) * $core_count / double($core_chains) - $filled))}]
            if {[llength $run] > $longest_whole_run} {
                set part [lrange $run 0 [expr {$room - 1}]]
                set run  [lrange $run $room end]
            } elseif {$room > [llength $run] / 2.0} {
                set part $run
                set run  {}
            } else {
                set part {}
            }
            if {[llength $part]} {
                dict lappend stripes $index $part
                incr filled [llength $part]
            }
            incr index
        }
        if {[llength $run]} {
            dict lappend stripes $index $run
            incr filled [llength $run]
        }
    }

    set chain_flops {}
    set stripe 0
    for {set i 0} {$i < $chains} {incr i} {
        if {$i == $axi_chain} {
            dict set chain_flops $i [serpentine $axi_runs $band]
        } else {
            dict set chain_flops $i [serpentine [dict get $stripes $stripe] $band]
            incr stripe
        }
    }

    # Connections
    dict for {i members} $chain_flops {
        set scan_in [$block findBTerm "scan_in\[$i\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$i\]"]
            $scan_in connect $net
        }
        foreach flop $members {
            set scan_data [$flop findITerm SCD]
            $scan_data disconnect
            $scan_data connect $net
            set output [$flop findITerm Q]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "scan_[$flop getName]"]
                $output connect $net
            }
        }
        set scan_out [$block findBTerm "scan_out\[$i\]"]
        set old [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $net
        if {$old ne "NULL" && [llength [$old getITerms]] + [llength [$old getBTerms]] <= 1} {
            foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
            odb::dbNet_destroy $old
        } elseif {$old ne "NULL"} {
            # Synthesis ties constant outputs to one net, which can carry the
            # scan_out name. It is renamed, or the netlist writer would join
            # the other constant outputs to the chain through the port name.
            $old rename "scan_out_${i}_constant"
        }
        puts [format "Scan chain %d: %d flip-flops" $i [llength $members]]
    }
}
