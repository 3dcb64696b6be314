# ==============================================================================
# eco_metal.tcl
# Metal-only change on the spare cells
# ==============================================================================

source flow/load.tcl
source $::env(FLOORPLAN_SETTINGS)
source flow/common.tcl
source flow/report.tcl
package require json

load_stage $::env(ECO_START_ODB)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers

set channel [open $::env(ECO_CONES)]
set cones [json::json2dict [read $channel]]
close $channel
source $::env(ECO_SETTINGS)

# The mapped change comes from the cone step, and the new registers and the
# rehearsal's choices from the settings.
# New loads that lie beyond the plan's reach from their driver take spare
# buffers and a spare diode (below), since a metal-only change can neither
# size a driver nor add a diode. Hold on a changed register is
# closed with spare delay cells up to hold_margin at fast.
set max_reach   300.0
set long_net    $max_reach
set hold_margin 0.05

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------

proc netlist_state {} {
    set state [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        dict set state [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
    }
    return $state
}

set start_nets [netlist_state]
set start_insts [llength [$block getInsts]]

# ------------------------------------------------------------------------------
# Free spares
# ------------------------------------------------------------------------------

proc escaped {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc find_cell {name} {
    return [[ord::get_db_block] findInst [escaped $name]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc tie_level {net} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^spare_tie_(low|high)_} [[$iterm getInst] getName] -> level]} { return $level }
    }
    return ""
}

# A spare is free while each of its tied inputs is still on a tie cell.
proc spare_free {inst} {
    if {[is_scan_flop $inst]} { return [expr {[tie_level [[$inst findITerm D] getNet]] ne ""}] }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [tie_level [$iterm getNet]] eq ""} { return 0 }
    }
    return 1
}

# The base's router runs other nets over the open outputs of spare gates,
# and the change holds those wires, so a gate is taken only where its output
# keeps at least min_access free Via1 places (scripts/spare_access.py). A
# gate whose output the router could not reach in an earlier pass of the
# change is not taken again (ECO_AVOID).
set min_access 1
set access [dict create]
set channel [open $::env(ECO_ACCESS)]
foreach line [split [read $channel] \n] {
    if {[regexp {^(spare_\S+)\t\S+\t\S+\t(\d+)$} $line -> name places]} { dict set access $name $places }
}
close $channel
if {![dict size $access]} { error "no spare in the access table $::env(ECO_ACCESS)" }
set avoid {}
if {[info exists ::env(ECO_AVOID)] && [file exists $::env(ECO_AVOID)]} {
    set channel [open $::env(ECO_AVOID)]
    set avoid [regexp -all -inline {\S+} [read $channel]]
    close $channel
}

set free {}
set covered {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([a-z0-9_]+)_(\d\d)_\d+$} [$inst getName] -> kind cluster]} continue
    if {[string match tie_* $kind] || ![spare_free $inst]} continue
    set name [$inst getName]
    if {$name in $avoid || ([dict exists $access $name] && [dict get $access $name] < $min_access)} {
        lappend covered $name
        continue
    }
    dict lappend free $kind $inst
}
puts "Free spares: [join [lmap kind [lsort [dict keys $free]] { format "%s %d" $kind [llength [dict get $free $kind]] }] {, }]"
puts "Spares left out for their outputs: [llength $covered]"

set used {}
proc take_spare {kind x y {farthest 0}} {
    global free used max_reach
    if {![dict exists $free $kind] || ![llength [dict get $free $kind]]} { error "no free spare of kind $kind left" }
    set best ""
    foreach inst [dict get $free $kind] {
        lassign [centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$farthest && $distance > $max_reach} continue
        if {$best eq "" || ($farthest ? $distance > $best_distance : $distance < $best_distance)} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no free spare of kind $kind within $max_reach um of $x $y" }
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $best]
    $best setDoNotTouch 0
    lappend used [list [$best getName] $kind [format %.0f $best_distance]]
    return $best
}

# A Metal2 obstruction that keeps a spare gate's output clear, where the
# base has one, goes once the spare is in use.
proc free_output {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set pin [$iterm getBBox]
        foreach obstruction [[ord::get_db_block] getObstructions] {
            set box [$obstruction getBBox]
            if {[[$box getTechLayer] getName] ne "Metal2"} continue
            if {[$box xMin] < [$pin xMax] && [$box xMax] > [$pin xMin] && [$box yMin] < [$pin yMax] && [$box yMax] > [$pin yMin]
                    && [$box xMax] - [$box xMin] < 5000} {
                odb::dbObstruction_destroy $obstruction
            }
        }
    }
}

# Inputs of a spare leave their ties, so the spare map shows it in use. A
# spare flip-flop leaves only its D tie: its reset stays on its cluster's
# tie-high unless the register that it copies has a reset net (below), and
# its scan pins stay on the chain.
proc untie {inst} {
    free_output $inst
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [tie_level [$iterm getNet]] eq ""} continue
        if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] ne "D"} continue
        [$iterm getNet] setDoNotTouch 0
        $iterm disconnect
    }
}

# The tie net of a spare's cluster for a constant input
proc cluster_tie_net {inst value} {
    regexp {_(\d\d)_\d+$} [$inst getName] -> cluster
    set level [expr {$value ? "high" : "low"}]
    foreach tie [[ord::get_db_block] getInsts] {
        if {![string match spare_tie_${level}_${cluster}_* [$tie getName]]} continue
        foreach iterm [$tie getITerms] {
            if {![$iterm isOutputSignal]} continue
            [$iterm getNet] setDoNotTouch 0
            return [$iterm getNet]
        }
    }
    error "cluster $cluster has no tie_$level cell"
}

# The router's jumpers don't reach every gate, and no cell can be added, so
# each gate input that the antenna check of an earlier pass named
# (ECO_DIODE_PINS, one INSTANCE/PIN a line) takes the free spare diode
# nearest to it. The diodes are set aside here, ahead of every other use,
# so that each comes from the gate's own cluster where one is left, and are
# wired once the change has given the pin its net.
set reserved [dict create]
if {[info exists ::env(ECO_DIODE_PINS)] && [file exists $::env(ECO_DIODE_PINS)]} {
    set channel [open $::env(ECO_DIODE_PINS)]
    set pins [lsort -unique [regexp -all -inline {\S+} [read $channel]]]
    close $channel
    foreach name $pins {
        if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} { error "no pin in $name" }
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} { error "no pin $name in the database" }
        lassign [centre $inst] x y
        dict set reserved [list $inst_name $pin_name] [take_spare diode $x $y]
    }
}

# A spare flip-flop behind its cluster's clock gate takes the clock once the
# gate's enable leaves scan_en for the cluster's tie-high. The gate's test
# enable stays on scan_en.
proc open_spare_clock {flop} {
    set net [[$flop findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [$driver findITerm A] eq "NULL"} break
        set net [[$driver findITerm A] getNet]
    }
    if {$driver eq "" || ![string match spare_*clock_gate_* [$driver getName]]} return
    set enable [$driver findITerm GATE]
    if {[tie_level [$enable getNet]] eq "high"} return
    $enable disconnect
    $enable connect [cluster_tie_net $driver 1]
    puts "[$driver getName] enabled for [$flop getName]"
}

# ------------------------------------------------------------------------------
# New registers on spare flip-flops
# ------------------------------------------------------------------------------

set copies {}
foreach {name original kind} $eco_copies {
    if {[regexp {^[\d.]+ [\d.]+$} $original]} {
        lassign $original x y
        set source ""
    } elseif {[regexp {^cluster (\d\d)$} $original -> cluster]} {
        set members [lmap inst [dict get $free $kind] { expr {[string match "*_${cluster}_*" [$inst getName]] ? $inst : [continue]} }]
        if {![llength $members]} { error "no free $kind spare in cluster $cluster for $name" }
        lassign [centre [lindex $members 0]] x y
        set source ""
    } else {
        set source [find_cell $original]
        if {$source eq "NULL"} { error "no register $original to copy" }
        lassign [centre $source] x y
    }
    set spare [take_spare $kind $x $y [expr {$name in $eco_farthest}]]
    untie $spare
    open_spare_clock $spare
    # A reset net of the original, one that no tie cell drives, goes to the copy too.
    set reset [expr {$source eq "" ? "NULL" : [[$source findITerm RESET_B] getNet]}]
    set tied 0
    if {$reset ne "NULL"} {
        foreach iterm [$reset getITerms] {
            if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { set tied 1 }
        }
    }
    if {$reset ne "NULL" && !$tied} {
        [$spare findITerm RESET_B] disconnect
        [$spare findITerm RESET_B] connect $reset
    }
    dict set copies $name $spare
    puts "$name beside $original on [$spare getName]"
}

# ------------------------------------------------------------------------------
# Change on spare gates
# ------------------------------------------------------------------------------

# Net of an input of the change in the routed database. An input port's own
# net feeds only its port buffer, so a new load takes the buffer's output.
proc boundary_net {source} {
    set block [ord::get_db_block]
    if {[dict exists $source register]} {
        set name [dict get $source register]
        set inst [expr {[dict exists $::copies $name] ? [dict get $::copies $name] : [find_cell $name]}]
        if {$inst eq "NULL"} { error "no register $name" }
        set iterm [$inst findITerm [dict get $source pin]]
    } elseif {[dict exists $source port]} {
        set net [[$block findBTerm [dict get $source port]] getNet]
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] == 1 && [string match input* [[[lindex $loads 0] getInst] getName]]} {
            return [[[[lindex $loads 0] getInst] findITerm X] getNet]
        }
        return $net
    } elseif {[dict exists $source macro]} {
        set iterm [[find_cell [dict get $source macro]] findITerm [dict get $source pin]]
    } elseif {[dict exists $source gate]} {
        set iterm [[find_cell [dict get $source gate]] findITerm [dict get $source pin]]
    } elseif {[dict exists $source driver]} {
        set inst [find_cell [dict get $source driver]]
        if {$inst eq "NULL"} { error "no cell [dict get $source driver] drives a net of the change" }
        set iterm [$inst findITerm [dict get $source pin]]
        if {$iterm eq "NULL" || ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            error "[dict get $source driver]/[dict get $source pin] drives no net"
        }
    } elseif {[dict exists $source d_net]} {
        set inst [find_cell [dict get $source d_net]]
        if {$inst eq "NULL" || [[$inst findITerm D] getNet] eq "NULL"} { error "no D net of [dict get $source d_net]" }
        return [[$inst findITerm D] getNet]
    } else {
        return ""
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_[[$iterm getInst] getName]_[[$iterm getMTerm] getName]"]
        $iterm connect $net
    }
    return $net
}

proc net_centre {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    foreach bterm [$net getBTerms] {
        set box [[lindex [$bterm getBPins] 0] getBBox]
        lappend xs [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
        lappend ys [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return [list [expr {[tcl::mathfunc::min {*}$xs] / 2 + [tcl::mathfunc::max {*}$xs] / 2}] \
                 [expr {[tcl::mathfunc::min {*}$ys] / 2 + [tcl::mathfunc::max {*}$ys] / 2}]]
}

# Registers that take a new D
set targets [dict create]
foreach register [dict get $cones registers] {
    set name   [dict get $register name]
    set target [expr {[dict exists $copies $name] ? [dict get $copies $name] : [find_cell $name]}]
    if {$target eq "NULL"} { error "no register $name in the database" }
    dict set targets $name $target
}

# Inputs, each read once from the base
set nets {}
dict for {key source} [dict get $cones inputs] {
    if {[dict exists $source constant]} {
        dict set nets $key [list constant [dict get $source constant]]
    } else {
        dict set nets $key [list net [boundary_net $source]]
    }
}

# Places of the cells
# Each cell's place is the median, along each axis, of the places of its
# inputs of the base, the registers whose D it drives and the cells that it
# reads or drives, which is where its wires are shortest. The places of
# cells that read and drive each other settle in a few rounds. A read-data
# term then stays by its register and the present D net, with only its new
# input running long.
proc median {values} {
    set values [lsort -real $values]
    set count [llength $values]
    return [expr {([lindex $values [expr {($count - 1) / 2}]] + [lindex $values [expr {$count / 2}]]) / 2.0}]
}

set cells [dict create]
set driver_of [dict create]
foreach cell [dict get $cones cells] {
    set master [[ord::get_db] findMaster [dict get $cell master]]
    dict set cells [dict get $cell name] $cell
    dict for {pin key} [dict get $cell pins] {
        if {[[$master findMTerm $pin] getIoType] ne "INPUT"} { dict set driver_of $key [dict get $cell name] }
    }
}
set d_of [dict create]
foreach register [dict get $cones registers] {
    dict lappend d_of [dict get $register d_net] [dict get $register name]
}

# Fixed points of each cell, and its neighbours among the cells
set fixed [dict create]
set neighbours [dict create]
dict for {name cell} $cells {
    set master [[ord::get_db] findMaster [dict get $cell master]]
    dict set fixed $name {}
    dict set neighbours $name {}
    dict for {pin key} [dict get $cell pins] {
        if {[string match *_const? $key]} continue
        if {[[$master findMTerm $pin] getIoType] eq "INPUT"} {
            if {[dict exists $driver_of $key]} {
                dict lappend neighbours $name [dict get $driver_of $key]
            } else {
                lassign [dict get $nets $key] type value
                if {$type eq "net"} { dict lappend fixed $name [net_centre $value] }
            }
        } else {
            if {[dict exists $d_of $key]} {
                foreach register [dict get $d_of $key] { dict lappend fixed $name [centre [dict get $targets $register]] }
            }
            foreach other [dict keys $cells] {
                if {[lsearch -exact [dict values [dict get $cells $other pins]] $key] >= 0 && $other ne $name} {
                    dict lappend neighbours $name $other
                }
            }
        }
    }
}

set place [dict create]
dict for {name cell} $cells {
    set points [dict get $fixed $name]
    if {![llength $points]} {
        set points [lmap register [dict get $cell serves] { centre [dict get $targets $register] }]
    }
    dict set place $name [list [median [lmap point $points { lindex $point 0 }]] [median [lmap point $points { lindex $point 1 }]]]
}
for {set round 0} {$round < 8} {incr round} {
    set next [dict create]
    dict for {name cell} $cells {
        set points [concat [dict get $fixed $name] [lmap other [dict get $neighbours $name] { dict get $place $other }]]
        dict set next $name [list [median [lmap point $points { lindex $point 0 }]] [median [lmap point $points { lindex $point 1 }]]]
    }
    set place $next
}

# Spares for the cells
# Over every cell and free spare of the same kind, the closest pair takes
# first, so that a cell whose kind is scarce nearby is not left the far
# spares by cells that could do with others.
# A gate that the change netlist pins to a cluster takes a spare there. If
# that cluster has none of its kind left, as when an earlier pass left its
# spare out, it takes the nearest elsewhere, and the log names it.
set pairs {}
set unpinned {}
dict for {name cell} $cells {
    set kind [dict get $cell kind]
    if {![dict exists $free $kind]} { error "no free spare of kind $kind" }
    set cluster ""
    if {[dict exists $cell cluster]} { set cluster [dict get $cell cluster] }
    set members [dict get $free $kind]
    if {$cluster ne ""} {
        set members [lmap inst $members { expr {[string match "*_${cluster}_*" [$inst getName]] ? $inst : [continue]} }]
        if {![llength $members]} {
            set members [dict get $free $kind]
            lappend unpinned "$name ($kind): none free in cluster $cluster"
        }
    }
    lassign [dict get $place $name] x y
    foreach inst $members {
        lassign [centre $inst] sx sy
        lappend pairs [list [expr {abs($sx - $x) + abs($sy - $y)}] $name $inst]
    }
}
set assigned [dict create]
set taken {}
foreach pair [lsort -real -index 0 $pairs] {
    lassign $pair distance name inst
    if {[dict exists $assigned $name] || $inst in $taken} continue
    dict set assigned $name $inst
    lappend taken $inst
    set kind [dict get $cells $name kind]
    dict set free $kind [lsearch -all -inline -not -exact [dict get $free $kind] $inst]
    $inst setDoNotTouch 0
    lappend used [list [$inst getName] $kind [format %.0f $distance]]
}
dict for {name cell} $cells {
    if {[dict exists $assigned $name]} continue
    lassign [dict get $place $name] x y
    set inst [take_spare [dict get $cell kind] $x $y]
    dict set assigned $name $inst
    lappend unpinned "$name ([dict get $cell kind]): its cluster's spares taken, [$inst getName] instead"
}
puts "Gates placed outside their cluster: [llength $unpinned]\n[join $unpinned \n]"

# Wiring, in input order
set pending [dict get $cones cells]
while {[llength $pending]} {
    set waiting {}
    foreach cell $pending {
        set master [[ord::get_db] findMaster [dict get $cell master]]
        set ready 1
        dict for {pin key} [dict get $cell pins] {
            if {[[$master findMTerm $pin] getIoType] eq "INPUT" && ![string match *_const? $key] && ![dict exists $nets $key]} {
                set ready 0
            }
        }
        if {!$ready} {
            lappend waiting $cell
            continue
        }
        set spare [dict get $assigned [dict get $cell name]]
        untie $spare
        dict for {pin key} [dict get $cell pins] {
            set iterm [$spare findITerm $pin]
            if {[[$master findMTerm $pin] getIoType] eq "INPUT"} {
                if {[string match *_const? $key]} {
                    $iterm connect [cluster_tie_net $spare [string index $key end]]
                    continue
                }
                lassign [dict get $nets $key] type value
                $iterm connect [expr {$type eq "net" ? $value : [cluster_tie_net $spare $value]}]
            } else {
                set net [odb::dbNet_create [ord::get_db_block] "[$spare getName]_$pin"]
                $iterm connect $net
                dict set nets $key [list net $net]
            }
        }
    }
    if {[llength $waiting] == [llength $pending]} { error "the change has cells without a source" }
    set pending $waiting
}

# Each register takes its new D. An old D net without loads loses its
# driver too, so that no net is left driven and unread.
set rebuilt {}
foreach register [dict get $cones registers] {
    set name   [dict get $register name]
    set target [dict get $targets $name]
    lassign [dict get $nets [dict get $register d_net]] type d_net
    if {$type ne "net"} { error "the new D of $name is a constant" }
    set d [$target findITerm D]
    set old [$d getNet]
    $d disconnect
    $d connect $d_net
    if {$old ne "NULL" && ![llength [lmap iterm [$old getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]} {
        foreach iterm [$old getITerms] { $iterm disconnect }
        odb::dbNet_destroy $old
    }
    dict set rebuilt $name $target
    set served [llength [lmap cell [dict get $cones cells] { expr {$name in [dict get $cell serves] ? 1 : [continue]} }]]
    puts "New D of $name: $served spare gates into [$target getName]"
}

# ------------------------------------------------------------------------------
# Long nets
# ------------------------------------------------------------------------------

# Loads that the change added to a net, and the span from its driver to
# the farthest of them in um
proc new_loads {net} {
    set before [expr {[dict exists $::start_nets [$net getName]] ? [dict get $::start_nets [$net getName]] : {}}]
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal] && [$iterm getId] ni $before} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || ![llength $loads]} { return {0 {} {} {}} }
    lassign [centre [$driver getInst]] dx dy
    set span 0
    foreach iterm $loads {
        lassign [centre [$iterm getInst]] x y
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$distance > $span} {
            set span $distance
            set far $iterm
        }
    }
    return [list $span $far $driver $loads]
}

proc changed_nets {} {
    set nets {}
    set now [netlist_state]
    dict for {name ids} $now {
        if {![dict exists $::start_nets $name] || [dict get $::start_nets $name] ne $ids} { lappend nets $name }
    }
    return $nets
}

# A connection beyond the reach is driven by a spare buffer near its driver,
# a strong one unless a plain one lies over 50 um nearer, where one lies
# within 150 um; else the driver drives it itself, since a buffer farther
# away would add a long wire of its own. Several far loads go behind a spare
# buffer near them, which drives them over short wires, so that the long
# wire ends at that buffer's input alone, with a spare diode beside it: the
# diode is taken nearest to the far loads, and the far buffer nearest to
# the diode. Far loads that lie over 150 um from their middle, in different
# directions, and a single far load take no far buffer or diode here,
# since one buffer between them would stretch a wire to each. The change runs through
# few clusters, and a diode at every far load used up their diodes in the
# second rehearsal, so that the gates that the antenna check then named had
# none left nearby; those gates take theirs in the antenna passes instead.
set near_reach 150.0

proc nearest_buffer {x y {limit ""}} {
    global free
    set best {}
    foreach kind {strong_buffer buffer} {
        if {![dict exists $free $kind]} continue
        foreach inst [dict get $free $kind] {
            lassign [centre $inst] sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y) - ($kind eq "strong_buffer" ? 50 : 0)}]
            if {![llength $best] || $distance < [lindex $best 1]} { set best [list $kind $distance] }
        }
    }
    if {![llength $best]} { error "no free spare buffer left" }
    if {$limit ne "" && [lindex $best 1] > $limit} { return "" }
    set spare [take_spare [lindex $best 0] $x $y]
    untie $spare
    return $spare
}

# A spare buffer (or delay cell) on net ahead of loads; returns its output net
proc buffer_loads {buffer net loads} {
    set output [odb::dbNet_create [ord::get_db_block] "[$buffer getName]_X"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    return $output
}

# Fanout
# A net of the base that the change would take past Liberty's fanout limit
# keeps its loads of the base, and its new loads go behind spare buffers
# near them, eight to a buffer. A leaf of the reset trees is the usual
# case. A new net over the limit moves its loads farthest from the driver
# behind a spare buffer near them, as many as bring it to the limit.
set max_fanout 8

proc input_count {net} {
    return [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
}

proc buffer_group {net loads} {
    set xs 0.0
    set ys 0.0
    foreach iterm $loads {
        lassign [centre [$iterm getInst]] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    set buffer [nearest_buffer [expr {$xs / [llength $loads]}] [expr {$ys / [llength $loads]}]]
    buffer_loads $buffer $net $loads
    return $buffer
}

set fanned {}
foreach name [changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [tie_level $net] ne "" || [input_count $net] <= $max_fanout} continue
    lassign [new_loads $net] span far driver loads
    set base_net [dict exists $start_nets $name]
    set buffers {}
    if {$base_net} {
        set loads [lsort -command {apply {{a b} {
            expr {[lindex [centre [$a getInst]] 0] < [lindex [centre [$b getInst]] 0] ? -1 : 1}
        }}} $loads]
        for {set first 0} {$first < [llength $loads]} {incr first $max_fanout} {
            lappend buffers [buffer_group $net [lrange $loads $first [expr {$first + $max_fanout - 1}]]]
        }
    } else {
        lassign [centre [$driver getInst]] dx dy
        set loads [lsort -real -decreasing -index 0 [lmap iterm $loads {
            lassign [centre [$iterm getInst]] x y
            list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm
        }]]
        set count [expr {[input_count $net] - $max_fanout + 1}]
        if {$count > $max_fanout} { error "$name has [input_count $net] loads, more than one buffer can take" }
        lappend buffers [buffer_group $net [lmap entry [lrange $loads 0 [expr {$count - 1}]] { lindex $entry 1 }]]
    }
    if {[input_count $net] > $max_fanout} { error "$name keeps [input_count $net] loads with its new ones buffered" }
    lappend fanned "$name: [llength $buffers] spare buffers ([join [lmap buffer $buffers { $buffer getName }] {, }])"
}
puts "Nets over the fanout limit: [llength $fanned]\n[join $fanned \n]"

set strengthened {}
foreach name [changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [tie_level $net] ne ""} continue
    lassign [new_loads $net] span far driver loads
    if {$span <= $long_net} continue
    lassign [centre [$driver getInst]] dx dy
    set far_loads {}
    set xs 0.0
    set ys 0.0
    foreach iterm $loads {
        lassign [centre [$iterm getInst]] x y
        if {abs($x - $dx) + abs($y - $dy) <= $long_net} continue
        lappend far_loads $iterm
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
    }
    set fx [expr {$xs / [llength $far_loads]}]
    set fy [expr {$ys / [llength $far_loads]}]
    puts [format "Long net %s: %d far loads up to %.0f um away" $name [llength $far_loads] $span]
    set long $net
    set near [nearest_buffer $dx $dy $near_reach]
    if {$near ne ""} { set long [buffer_loads $near $net $far_loads] }
    set far_buffer ""
    set diode ""
    set spread 0.0
    foreach iterm $far_loads {
        lassign [centre [$iterm getInst]] x y
        set spread [expr {max($spread, abs($x - $fx) + abs($y - $fy))}]
    }
    if {[llength $far_loads] > 1 && $spread <= $near_reach} {
        set diode [take_spare diode $fx $fy]
        untie $diode
        [$diode findITerm A] connect $long
        lassign [centre $diode] x y
        set far_buffer [nearest_buffer $x $y]
        buffer_loads $far_buffer $long $far_loads
    }
    lappend strengthened [format "%s (%.0f um, %d far loads): near buffer %s, far buffer %s, diode %s" $name $span \
        [llength $far_loads] [expr {$near eq "" ? "none" : [$near getName]}] \
        [expr {$far_buffer eq "" ? "none" : [$far_buffer getName]}] [expr {$diode eq "" ? "none" : [$diode getName]}]]
}
puts "Long nets: [llength $strengthened]\n[join $strengthened \n]"

# ------------------------------------------------------------------------------
# Diodes at gates that an earlier pass left over the antenna ratio
# ------------------------------------------------------------------------------

set protected {}
dict for {name diode} $reserved {
    lassign $name inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    if {[$iterm getNet] eq "NULL" || [tie_level [$iterm getNet]] ne ""} {
        puts "Antenna pin $inst_name/$pin_name is not in this change"
        continue
    }
    untie $diode
    [$diode findITerm A] connect [$iterm getNet]
    lappend protected "$inst_name/$pin_name: [$diode getName]"
}
puts "Diodes at antenna pins: [llength $protected]\n[join $protected \n]"

# ------------------------------------------------------------------------------
# Hold on the changed registers
# ------------------------------------------------------------------------------

# Placement estimates of every net are enough to size the delay here, since
# the new paths are short and the margin is checked on the routed result.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

proc hold_slack {inst} {
    return [get_property [get_pins [$inst getName]/D] slack_min]
}

set delayed {}
dict for {name target} $rebuilt {
    set count 0
    while {[set slack [hold_slack $target]] < $hold_margin && $count < 4} {
        lassign [centre $target] x y
        set delay [take_spare delay $x $y]
        untie $delay
        set d [$target findITerm D]
        buffer_loads $delay [$d getNet] [list $d]
        estimate_parasitics -placement
        incr count
    }
    lappend delayed [format "%-44s hold %.3f ns at fast after %d delay cells" $name $slack $count]
}
puts "Hold\n[join $delayed \n]"

# ------------------------------------------------------------------------------
# Changed nets and the patched database
# ------------------------------------------------------------------------------

# Nets whose pins changed lose their wires and are the only ones routed.
set changed [changed_nets]
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
if {[llength [$block getInsts]] != $start_insts} { error "the change added or removed cells" }

set work $::env(ECO_WORK)
set channel [open $work/changed_nets.txt w]
puts $channel [join [lsort $changed] \n]
close $channel

set channel [open $work/changed_registers.txt w]
puts $channel [join [lmap target [dict values $rebuilt] { $target getName }] \n]
close $channel

set channel [open $work/spares_used.txt w]
foreach entry [lsort -index 0 $used] {
    puts $channel [format "%-28s %-16s %5s um" {*}$entry]
}
close $channel

write_db  $work/patched.odb
write_def $work/patched.def
puts "ECO: [llength $used] spares used, [llength $changed] nets to route"
