# ==============================================================================
# spare_map.tcl
# Spare cell map and reach of the clusters
# ==============================================================================

source flow/common.tcl
source $::env(FLOORPLAN_SETTINGS)
source flow/scan_chains.tcl
source flow/spares.tcl

set max_reach  300.0
set max_axis   200.0
set failures   0

proc verdict {passed message} {
    global failures
    if {$passed} {
        puts "PASS  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Spares by cluster
# ------------------------------------------------------------------------------

set unnamed  {}
set clusters {}
set spares   {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} continue
    if {![regexp {^spare_([a-z0-9_]+)_(\d\d)_(\d+)$} $name -> kind cluster index]} {
        lappend unnamed $name
        continue
    }
    dict lappend clusters $cluster $inst
    dict set spares $inst [list $kind $cluster]
}
verdict [expr {[dict size $spares] > 0 && ![llength $unnamed]}] \
    "[dict size $spares] spares in [dict size $clusters] clusters, named by kind, cluster and index [lrange $unnamed 0 4]"

# Kinds and masters against the plan
set planned {}
foreach {kind master_name count} [concat $spare_cells $spare_axi_cells] {
    dict set planned $kind $master_name
}
if {$spare_clock_gates} {
    dict set planned clock_gate $spare_gate_master
    dict set planned axi_clock_gate $spare_gate_master
}
set wrong {}
dict for {inst entry} $spares {
    lassign $entry kind cluster
    set master_name [[$inst getMaster] getName]
    if {[string match tie_* $kind]} {
        set expected [dict get {tie_low sg13g2_tielo tie_high sg13g2_tiehi} $kind]
    } elseif {[dict exists $planned $kind]} {
        set expected [dict get $planned $kind]
    } else {
        set expected "a planned kind"
    }
    if {$master_name ne $expected} { lappend wrong "[$inst getName] ($master_name)" }
}
verdict [expr {![llength $wrong]}] "every spare has its planned master [lrange $wrong 0 4]"

set cluster_counts {}
dict for {cluster insts} $clusters {
    set counts {}
    foreach inst $insts {
        dict incr counts [lindex [dict get $spares $inst] 0]
    }
    set short {}
    foreach {kind master_name count} $spare_cells {
        if {![dict exists $counts $kind] || [dict get $counts $kind] != $count} { lappend short $kind }
    }
    if {$spare_clock_gates} {
        if {![dict exists $counts clock_gate] || [dict get $counts clock_gate] != 1} { lappend short clock_gate }
        set axi_gates [expr {[dict exists $counts axi_clock_gate] ? [dict get $counts axi_clock_gate] : 0}]
        if {$axi_gates != [dict exists $counts axi_flop]} { lappend short axi_clock_gate }
    }
    if {[llength $short]} { dict set cluster_counts $cluster $short }
}
verdict [expr {![dict size $cluster_counts]}] "every cluster holds the planned count of each kind $cluster_counts"

# ------------------------------------------------------------------------------
# Connections
# ------------------------------------------------------------------------------

# Gates have every input on a tie cell of their own cluster and no output
# connected. Flip-flops have D and RESET_B on their cluster's ties, a clock,
# the scan enable, and a Q that feeds only scan data inputs, directly or
# through hold cells, and antenna diodes. Ties feed only their cluster.
proc cluster_tie {iterm cluster} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach other [$net getITerms] {
        if {![$other isOutputSignal]} continue
        set name [[$other getInst] getName]
        if {[regexp "^spare_tie_(low|high)_${cluster}_\\d+\$" $name]} { return $name }
    }
    return ""
}

# Input port behind buffers, or none
proc source_port {iterm} {
    if {[catch {clock_source $iterm} port]} { return "" }
    return $port
}

proc chain_only {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {[llength [$net getBTerms]]} {
            foreach bterm [$net getBTerms] {
                if {![string match scan_out* [$bterm getName]]} { return 0 }
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [[$iterm getMTerm] getName]
            set load [$iterm getInst]
            if {$pin eq "SCD" || [[$load getMaster] getName] eq "sg13g2_antennanp"} continue
            if {[$load findITerm X] eq "NULL" || [[$load findITerm X] getNet] eq "NULL"} { return 0 }
            lappend queue [[$load findITerm X] getNet]
        }
    }
    return 1
}

# A spare whose inputs have left its ties is in use by a metal-only change,
# and only its place is judged. A spare clock gate is in use once its
# enable is on its cluster's tie-high.
proc in_use {inst cluster} {
    if {[string match spare_tie_* [$inst getName]]} { return 0 }
    if {[string match spare_*clock_gate_* [$inst getName]]} {
        return [string match spare_tie_high_* [cluster_tie [$inst findITerm GATE] $cluster]]
    }
    if {[is_scan_flop $inst]} { return [expr {[cluster_tie [$inst findITerm D] $cluster] eq ""}] }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [cluster_tie $iterm $cluster] eq ""} { return 1 }
    }
    return 0
}

set loose   {}
set map     {}
set domains {}
set in_use  {}
dict for {inst entry} $spares {
    lassign $entry kind cluster
    set name  [$inst getName]
    set ties  {}
    set fault {}
    if {[$inst getPlacementStatus] ne "FIRM"} { lappend fault "placed [$inst getPlacementStatus]" }
    if {[string match *clock_gate $kind]} {
        set domain [clock_source [$inst findITerm CLK]]
        set expected [expr {$kind eq "axi_clock_gate" ? "s_axi_aclk" : "clk"}]
        if {$domain ne $expected} { lappend fault "clocked from $domain" }
        if {[in_use $inst $cluster]} {
            lappend in_use $name
            lappend ties [cluster_tie [$inst findITerm GATE] $cluster]
        } elseif {[source_port [$inst findITerm GATE]] ne "scan_en"} {
            lappend fault "enable neither on scan_en nor on a tie-high of cluster $cluster"
        }
        if {[source_port [$inst findITerm SCE]] ne "scan_en"} { lappend fault "test enable not on scan_en" }
        set flop_kind [expr {$kind eq "axi_clock_gate" ? "axi_flop" : "flop"}]
        set gated [[$inst findITerm GCLK] getNet]
        set sinks [expr {$gated eq "NULL" ? {} : [lmap iterm [$gated getITerms] {
            expr {[$iterm isInputSignal] ? [[$iterm getInst] getName] : [continue]}
        }]}]
        set planned_sinks [lmap other [dict get $clusters $cluster] {
            expr {[lindex [dict get $spares $other] 0] eq $flop_kind ? [$other getName] : [continue]}
        }]
        if {[lsort $sinks] ne [lsort $planned_sinks]} { lappend fault "clocks [lsort $sinks], not the cluster's $flop_kind cells" }
    } elseif {[in_use $inst $cluster]} {
        lappend in_use $name
        set domain [expr {[is_scan_flop $inst] ? [clock_source [$inst findITerm CLK]] : ""}]
    } elseif {[string match tie_* $kind]} {
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { set net [$iterm getNet] }
        }
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            lappend fault "tie output open or on a port"
        } else {
            foreach iterm [$net getITerms] {
                    set load [[$iterm getInst] getName]
                if {[$iterm isInputSignal] && ![string match "spare_*_${cluster}_*" $load]} {
                    lappend fault "tie loads $load"
                }
            }
        }
        if {![$inst isDoNotTouch]} { lappend fault "not dont_touch" }
        set domain ""
    } elseif {[is_scan_flop $inst]} {
        foreach pin {D RESET_B} {
            set tie [cluster_tie [$inst findITerm $pin] $cluster]
            if {$tie eq ""} { lappend fault "$pin not on a tie of cluster $cluster" }
            lappend ties $tie
        }
        if {[$inst findITerm SCE] eq "NULL" || [[$inst findITerm SCE] getNet] eq "NULL"} { lappend fault "SCE open" }
        if {[[$inst findITerm SCD] getNet] eq "NULL"} { lappend fault "SCD open" }
        set q [[$inst findITerm Q] getNet]
        if {$q eq "NULL" || ![chain_only $q]} { lappend fault "Q feeds more than the scan chain" }
        set domain [clock_source [$inst findITerm CLK]]
        set expected [expr {$kind eq "axi_flop" ? "s_axi_aclk" : "clk"}]
        if {$domain ne $expected} { lappend fault "clocked from $domain" }
        dict lappend domains $domain $inst
    } else {
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ne "SIGNAL"} continue
            if {[$iterm isInputSignal]} {
                set tie [cluster_tie $iterm $cluster]
                if {$tie eq ""} { lappend fault "[[$iterm getMTerm] getName] not on a tie of cluster $cluster" }
                lappend ties $tie
            } elseif {[$iterm getNet] ne "NULL"} {
                lappend fault "output [[$iterm getMTerm] getName] connected"
            }
        }
        if {![$inst isDoNotTouch]} { lappend fault "not dont_touch" }
        set domain ""
    }
    if {[llength $fault]} { lappend loose "$name: [join $fault {, }]" }
    lassign [$inst getLocation] x y
    lappend map [list $name [[$inst getMaster] getName] [to_um $x] [to_um $y] [$inst getOrient] $domain \
        [join [lsort -unique $ties] " "] [expr {$name in $in_use ? "in use" : "free"}]]
}
verdict [expr {![llength $loose]}] "every free spare is tied, open and placed as planned, [llength $in_use] in use [lrange $loose 0 4]"

# ------------------------------------------------------------------------------
# Reach
# ------------------------------------------------------------------------------

# Centre of each cluster and the kinds that it holds
set centres {}
dict for {cluster insts} $clusters {
    set xs {}
    set ys {}
    foreach inst $insts {
        set box [$inst getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    set kinds [lsort -unique [lmap inst $insts { lindex [dict get $spares $inst] 0 }]]
    dict set centres $cluster [list [to_um [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]] \
        [to_um [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]] $kinds]
}

# Every register of each domain, against the nearest cluster holding each
# kind that a change in that domain can use
set gate_kinds [lmap {kind master_name count} $spare_cells { expr {$kind eq "flop" ? [continue] : $kind} }]
set reach {}
foreach inst [$block getInsts] {
    if {![is_flop $inst] || [string match spare_* [$inst getName]]} continue
    set domain [clock_source [$inst findITerm CLK]]
    set flop_kind [expr {$domain eq "s_axi_aclk" ? "axi_flop" : "flop"}]
    set box [$inst getBBox]
    set x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    foreach kind [concat $gate_kinds $flop_kind] {
        set best {}
        dict for {cluster centre} $centres {
            lassign $centre cx cy kinds
            if {$kind ni $kinds} continue
            set dx [expr {abs($cx - $x)}]
            set dy [expr {abs($cy - $y)}]
            if {$best eq "" || $dx + $dy < [lindex $best 0]} { set best [list [expr {$dx + $dy}] [expr {max($dx, $dy)}] [$inst getName] $cluster] }
        }
        if {$best eq ""} { set best [list 1e9 1e9 [$inst getName] none] }
        set key "$domain $flop_kind"
        set worst [expr {[dict exists $reach $key] ? [dict get $reach $key] : {0 0 {} {}}}]
        if {[lindex $best 0] > [lindex $worst 0]} { lset worst 0 [lindex $best 0]; lset worst 2 [lindex $best 2]; lset worst 3 [lindex $best 3] }
        if {[lindex $best 1] > [lindex $worst 1]} { lset worst 1 [lindex $best 1] }
        dict set reach $key $worst
    }
}
dict for {key worst} $reach {
    lassign $key domain flop_kind
    lassign $worst distance axis register cluster
    verdict [expr {$distance <= $max_reach && $axis <= $max_axis}] [format \
        "%s registers reach every gate kind and %s within %.0f um (%.0f um along one axis), farthest %s to cluster %s (limits %.0f and %.0f um)" \
        $domain $flop_kind $distance $axis $register $cluster $max_reach $max_axis]
}

# ------------------------------------------------------------------------------
# Map
# ------------------------------------------------------------------------------

set channel [open $::env(SPARE_MAP) w]
puts $channel "# Spare cells of hccc_decoder, written by scripts/spare_map.tcl from the final database"
puts $channel "name,master,x_um,y_um,orient,domain,ties,state"
foreach row [lsort -index 0 $map] {
    lassign $row name master x y orient domain ties state
    puts $channel [format "%s,%s,%.2f,%.2f,%s,%s,%s,%s" $name $master $x $y $orient $domain $ties $state]
}
close $channel

set area 0.0
dict for {inst entry} $spares {
    set master [$inst getMaster]
    set area [expr {$area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
puts [format "INFO  spare map %s: %d cells, %.0f um2, %d clusters" $::env(SPARE_MAP) [dict size $spares] $area [dict size $clusters]]
if {$failures} {
    puts "FAIL  check-spares: $failures checks fail on $::env(SPARE_ODB)"
    exit 1
}
puts "PASS  check-spares: [dict size $spares] spares in [dict size $clusters] clusters on $::env(SPARE_ODB)"
