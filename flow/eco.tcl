# ==============================================================================
# eco.tcl
# Last timing and slew repair on the routed database
# ==============================================================================

source flow/load.tcl
source $::env(FLOORPLAN_SETTINGS)
source flow/common.tcl
source flow/report.tcl
source flow/spares.tcl
source flow/late_branches.tcl

load_stage $::env(ROUTED_ODB)
set block [ord::get_db_block]

set_routing_layers -signal $signal_layers
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_propagated_clock [all_clocks]


# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

set eco_name $::env(ECO_NAME)
set spef     $::env(ECO_SPEF)
read_corner_spefs $spef

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

proc violations {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set text [sta::redirect_string_end]
    set count 0
    foreach line [split $text "\n"] {
        if {[string match "*(VIOLATED)*" $line]} { incr count }
    }
    return "$count slew, capacitance and fanout violations"
}

set before "[corner_slacks]\n[violations]"
puts "Before the ECO\n$before"

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The state of every instance and net is kept, so that only what the repair
# touched moves and is routed again.
proc netlist_state {} {
    set state [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state inst [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    }
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        dict set state net [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
    }
    return $state
}

set start [netlist_state]
global_route -start_incremental

# ------------------------------------------------------------------------------
# Late clock branches
# ------------------------------------------------------------------------------

# Routed clock wires added up to 0.39 ns to the clock-tree stage's latest
# arrival in the first build with spares (0.23 ns in release 1.2), where a
# leaf drives a long wire. While the latest register arrives later than
# late_branch at slow on the extracted wires, the buffer ahead of the
# slowest stage on its path is sized up one step, as at the clock-tree
# stage. The resized buffers are placed and their nets routed again with the
# rest of the ECO. This comes ahead of the SRAM branches, which follow the
# registers' mean arrival.
set late_branch 2.55
set sized [size_late_branches $late_branch {}]
puts "Late clock branches: [llength $sized] buffers sized up $sized"

# ------------------------------------------------------------------------------
# SRAM clock branches
# ------------------------------------------------------------------------------

# The branches are tuned on placement estimates, and routed wires move them
# by up to 0.5 ns. Each branch now loses delay buffers at its pin edge while
# it leads by less than the window, and gains them while it leads by more.
# A buffer's delay is read on its own arcs, so the result is a prediction
# that the own clock check measures after routing.
set sram_advance  1.0
set sram_window   0.1
set branch_buffer sg13g2_buf_8

# Clock pins that the core clock reaches, which leaves out the tied BIST clocks
proc sram_clock_pins {inst_name} {
    return [lmap pin [get_pins -of_objects [get_cells $inst_name] -filter "is_clock"] {
        if {![dict exists [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1] clk]} continue
        set pin
    }]
}

proc remove_buffer {inst} {
    set input  [[$inst findITerm A] getNet]
    set output [[$inst findITerm X] getNet]
    foreach load [$output getITerms] {
        if {[$load getInst] eq $inst} continue
        $load disconnect
        $load connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}

# Arrivals are read only after the mean, which brings timing up to date
# after the previous branch's edits.
set retuned {}
dict for {macro plan} $macro_plan {
    set mean    [mean_clock_arrival clk slow]
    set pins    [sram_clock_pins [dict get $plan inst]]
    set arrival [tcl::mathfunc::max {*}[lmap pin $pins { pin_clock_arrival $pin clk slow }]]
    set advance [expr {$mean - $arrival}]
    set delays  [lsort -real -decreasing -index 1 [lmap inst [$block getInsts] {
        if {![string match sram_clock_${macro}_delay* [$inst getName]]} continue
        set name [$inst getName]
        list $inst [expr {[pin_clock_arrival [get_pins $name/X] clk slow] - [pin_clock_arrival [get_pins $name/A] clk slow]}]
    }]]
    set step [expr {[llength $delays] ? [lindex $delays 0 1] : 0.12}]
    set predicted $advance
    while {$predicted < $sram_advance - $sram_window && [llength $delays]} {
        set delays [lassign $delays entry]
        lassign $entry inst delay
        remove_buffer $inst
        set predicted [expr {$predicted + $delay}]
    }
    while {$predicted > $sram_advance + $sram_window} {
        set pin [lindex $pins 0]
        lassign [pin_location $pin] x y
        insert_buffer -buffer_cell $branch_buffer -net [get_name [get_net -of_objects $pin]] \
            -location [list $x $y] -buffer_name sram_clock_${macro}_delay
        set predicted [expr {$predicted - $step}]
    }
    lappend retuned [format "%-3s advance %.3f ns, predicted %.3f ns" $macro $advance $predicted]
}
puts "SRAM clock branches\n[join $retuned \n]"

# ------------------------------------------------------------------------------
# Slew and capacitance on extracted loads
# ------------------------------------------------------------------------------

# repair_design judges routed nets by wire load models here (EST-0027), so
# long routed nets keep their misses. The driver of each pin over its limit
# at any corner is sized up within its family, or gets a buffer at its
# output once no larger size is left.
proc electrical_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set names {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} { dict set names $name 1 }
    }
    return [dict keys $names]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc pin_driver {name} {
    set block [ord::get_db_block]
    if {[string first / $name] < 0} {
        set port [$block findBTerm $name]
        return [expr {$port eq "NULL" ? "NULL" : [net_driver [$port getNet]]}]
    }
    set inst_name [string range $name 0 [expr {[string last / $name] - 1}]]
    set pin_name  [string range $name [expr {[string last / $name] + 1}] end]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
    if {$inst eq "NULL"} {
        puts "Electrical repair: no instance for $name"
        return NULL
    }
    set iterm [$inst findITerm $pin_name]
    if {[$iterm isOutputSignal]} { return $iterm }
    return [net_driver [$iterm getNet]]
}

proc larger_master {master} {
    if {![regexp {^(.*)_(\d+)$} [$master getName] -> family size]} { return NULL }
    set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
    set best NULL
    foreach lib [[ord::get_db] getLibs] {
        foreach candidate [$lib getMasters] {
            if {![regexp "^[string map {. \\.} $family]_(\\d+)\$" [$candidate getName] -> candidate_size]} continue
            if {$candidate_size <= $size} continue
            if {[$candidate getName] in $::barred_masters} continue
            if {[lsort [lmap mterm [$candidate getMTerms] { $mterm getName }]] ne $pins} continue
            if {$best eq "NULL" || $candidate_size < $best_size} {
                set best $candidate
                set best_size $candidate_size
            }
        }
    }
    return $best
}

# Size a driver up within its family, or buffer its output when no larger
# size is left. A spare is never sized. Returns what was done.
proc strengthen_driver {driver buffer_name} {
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} { return "" }
    set larger [expr {[string match spare_* [$inst getName]] ? "NULL" : [larger_master [$inst getMaster]]}]
    if {$larger ne "NULL"} {
        $inst swapMaster $larger
        if {[$inst getPlacementStatus] eq "FIRM"} { $inst setPlacementStatus PLACED }
        return sized
    }
    if {[[$driver getNet] getSigType] eq "CLOCK"} { return "" }
    set box [$inst getBBox]
    set x   [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y   [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell $::electrical_buffer -net [[$driver getNet] getName] \
        -location [list $x $y] -buffer_name $buffer_name
    return buffered
}

proc strengthen_drivers {pin_names buffer_name} {
    set drivers {}
    foreach name $pin_names {
        set driver [pin_driver $name]
        if {$driver ne "NULL"} { dict set drivers $driver 1 }
    }
    set done {sized 0 buffered 0}
    foreach driver [dict keys $drivers] {
        set action [strengthen_driver $driver $buffer_name]
        if {$action ne ""} { dict incr done $action }
    }
    return "[dict size $drivers] drivers, [dict get $done sized] sized up, [dict get $done buffered] buffered"
}

proc repair_electrical {} {
    puts "Electrical repair: [strengthen_drivers [electrical_violators] electrical]"
}

# Setup repair cannot rebuffer routed nets either, so a gate at its largest
# size stays slow behind a long wire. Ahead of setup repair, while every
# net still has its extracted wires, each output on a path within the setup
# margin of failing whose stage takes more than 0.5 ns is sized up, or gets
# a buffer when no larger size is left. Path ends die with the next timing
# update, so their pins are read first.
proc pin_arrival {pin} {
    return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc slow_stage_drivers {} {
    set paths [find_timing_paths -path_delay max -slack_max $::setup_margin -group_path_count 200 -endpoint_path_count 1]
    set pin_lists [lmap path_end $paths { [$path_end path] pins }]
    set drivers {}
    foreach pins $pin_lists {
        for {set index 0} {$index < [llength $pins] - 1} {incr index} {
            set output [lindex $pins $index]
            set input  [lindex $pins [expr {$index + 1}]]
            if {[get_property $input is_clock]} break
            if {[get_property $output direction] ne "output" || [$output is_top_level_port]} continue
            if {[expr {[pin_arrival $output] - [pin_arrival $input]}] > $::slow_stage} {
                dict set drivers [get_full_name $output] 1
            }
        }
    }
    return [dict keys $drivers]
}

proc repair_slow_stages {} {
    puts "Slow stages on paths within $::setup_margin ns of failing: [strengthen_drivers [slow_stage_drivers] slow_stage]"
}

# Hold repair of the earlier stages leaves delay cells on paths that come
# within the setup margin, and a later repair can make one needless. Such a
# cell whose output keeps its hold slack over the margin by spare_hold once
# its own delay is gone is taken out, and its loads move to its input net.
# One cell goes at a time, with timing brought up to date in between, so
# that cells sharing a path are judged together. The spare covers the
# merged net, which keeps only the extracted wire of its input until it is
# routed again.
proc surplus_delay_cell {} {
    set paths [find_timing_paths -path_delay max -slack_max $::setup_margin -group_path_count 200 -endpoint_path_count 1]
    foreach pins [lmap path_end $paths { [$path_end path] pins }] {
        foreach pin $pins {
            if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} continue
            set inst [[sta::sta_to_db_pin $pin] getInst]
            if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
            set input [get_pins [$inst getName]/A]
            set delay [expr {[get_property $pin arrival_min_rise] - [get_property $input arrival_min_rise]}]
            if {[get_property $pin slack_min] - $delay >= $::hold_margin + $::spare_hold} {
                return $inst
            }
        }
    }
    return ""
}

proc remove_surplus_delay_cells {} {
    set removed {}
    while {[set inst [surplus_delay_cell]] ne "" && [llength $removed] < 50} {
        lappend removed [$inst getName]
        remove_buffer $inst
    }
    puts "Delay cells taken off paths within $::setup_margin ns of failing: [llength $removed] ($removed)"
}

# Sign-off holds every register clock pin to 150 ps of slew at the typical
# corner, which no Liberty limit states. The clock buffer ahead of each pin
# over 140 ps there is sized up, or, at its largest size, a buffer is put
# at the pin, where a long branch of the tree reaches a register.
proc typical_slew {pin} {
    sta::redirect_string_begin
    report_slews -scenes typ -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^ \S+:(\S+) v \S+:(\S+)} $text -> rise fall]} { error "no slew for [get_full_name $pin]" }
    return [expr {max($rise, $fall)}]
}

proc repair_clock_slew {} {
    set slow_pins [lmap pin [all_registers -clock_pins] {
        if {[typical_slew $pin] <= $::clock_slew} continue
        set pin
    }]
    set sized 0
    set buffered 0
    foreach pin $slow_pins {
        set driver [pin_driver [get_full_name $pin]]
        if {$driver eq "NULL"} continue
        set inst   [$driver getInst]
        set larger [larger_master [$inst getMaster]]
        if {$larger ne "NULL"} {
            $inst swapMaster $larger
            incr sized
            continue
        }
        lassign [pin_location $pin] x y
        insert_buffer -buffer_cell $::clock_slew_buffer -load_pins $pin -location [list $x $y] -buffer_name clock_slew
        incr buffered
    }
    puts "Clock pins over $::clock_slew ns at typ: [llength $slow_pins], $sized drivers sized up, $buffered buffered"
}

set barred_masters    {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set electrical_buffer sg13g2_buf_8
set slow_stage        0.5
set clock_slew        0.14
set clock_slew_buffer sg13g2_buf_4

# ------------------------------------------------------------------------------
# Design and timing repair
# ------------------------------------------------------------------------------

# Nets that the repair creates have no parasitics until they are routed, so
# it sizes their drivers for pin loads alone. The two weakest buffers and
# the delay cells are barred from design and setup repair, because in
# trials of this stage a routed wire made one sg13g2_buf_1 on the reset tree
# take 1.96 ns, and a delay cell used as a fanout buffer took 3.03 ns.
# The margins cover only what this stage changes, since its extraction
# equals sign-off's. Each later round repairs on the round before's routing.
# Design repair may size a spare flip-flop on a long scan link, and
# restore_spares takes the size back. The spares get their planned cells
# back before the electrical repair, and again after the timing repair, each
# time followed by it, so that such a link gets a buffer instead. A trial
# of release 1.5 that ran the repair without them ended with 356.7 fF on
# spare_flop_10_1/Q at slow in sign-off, over the cell's 300 fF limit.
set hold_margin 0.05
set spare_hold 0.05
set setup_margin 0.1
set weak_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_dont_use $weak_buffers
repair_design -slew_margin 20 -cap_margin 20
restore_spares
repair_electrical
repair_clock_slew
remove_surplus_delay_cells
repair_slow_stages
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use $weak_buffers
repair_timing -hold -hold_margin $hold_margin
restore_spares
repair_electrical

# Hold endpoints that the repair leaves get a delay cell ahead of the pin,
# where setup has room for it. Path ends die with the next timing update, so
# only their pin names are kept.
set delay_cell sg13g2_dlygate4sd1_1
set paths [find_timing_paths -path_delay min -slack_max 0 -group_path_count 200 -endpoint_path_count 1]
set endpoints [lmap path $paths { get_full_name [$path pin] }]
set patched 0
foreach name $endpoints {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin slack_max] < 0.5} continue
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -buffer_name hold_patch
    incr patched
}
puts "Delay cells ahead of hold endpoints: $patched"

# Placement of the new and resized cells alone
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
    if {[dict exists $start inst $name] && [dict get $start inst $name] eq $now} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# Nets whose pins changed or moved lose their wires and are routed again.
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { dict set touched [$iterm getNet] 1 }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    set now  [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
    if {![dict exists $start net $name] || [dict get $start net $name] ne $now} { dict set touched $net 1 }
}
foreach net [dict keys $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "ECO: [llength $changed] instances and [dict size $touched] nets changed"

global_route -end_incremental
set drc_report $::env(REPORT_DIR)/${eco_name}_drc.rpt
if {[llength $changed] > 0} {
    detailed_route -output_drc $drc_report -verbose 1

    # Rerouted nets can break antenna rules again.
    for {set round 0} {$round < 3 && [check_antennas] > 0} {incr round} {
        repair_antennas
        detailed_route -output_drc $drc_report -verbose 1
    }
    global_connect
}
if {![design_is_routed]} {
    error "nets are left unrouted"
}

# The database is written ahead of extraction, which drops the router's
# patches.
write_db $::env(STAGE_DIR)/$eco_name.odb

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

if {[llength $changed] > 0} {
    extract_rc $::env(STAGE_DIR)/$eco_name
    read_corner_spefs $::env(STAGE_DIR)/$eco_name
    read_sdc $::env(SDC_FILE)
} else {
    foreach corner {slow typ fast} {
        file copy -force ${spef}_$corner.spef $::env(STAGE_DIR)/${eco_name}_$corner.spef
    }
}

set report  $::env(REPORT_DIR)/$eco_name.rpt
set channel [open $report w]
puts $channel "Before the ECO\n$before\n"
puts $channel "ECO: [llength $changed] instances and [dict size $touched] nets changed, $patched delay cells"
if {[llength $changed] > 0} {
    puts $channel "Router violations [marker_count $drc_report]"
    puts $channel "Antenna violations [check_antennas]"
}
puts $channel "\nAfter the ECO\n[corner_slacks]\n[violations]\n"
puts $channel "Clock arrival at the registers\n[clock_latencies]\n"
puts $channel "SRAM clock pins\n[macro_clock_advances clk]\n"
puts $channel "Peak memory [peak_memory]"
close $channel
report_checks -scenes slow -path_delay max -group_path_count 5 -digits 3 >> $report
report_checks -scenes fast -path_delay min -group_path_count 5 -digits 3 >> $report
puts [read [set channel [open $report]]]
close $channel
