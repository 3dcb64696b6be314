# ==============================================================================
# report.tcl
# Slack, clock arrival and memory figures of the stages
# ==============================================================================

# Setup and hold slack at each corner
proc corner_slacks {} {
    set lines {}
    foreach corner {slow fast} {
        lappend lines [format "%-4s  setup WNS %7.3f TNS %9.3f   hold WNS %7.3f TNS %9.3f ns" $corner \
            [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
            [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
    }
    return [join $lines "\n"]
}

# Register clock arrivals of each clock at each corner
proc clock_latencies {} {
    set lines {}
    foreach clock [lmap clock [all_clocks] { get_name $clock }] {
        lassign [::clock_arrival::measure $clock] name pins means
        set times {}
        dict for {pin corners} $pins {
            dict for {corner time} $corners { dict lappend times $corner $time }
        }
        dict for {corner values} $times {
            set sorted [lsort -real $values]
            lappend lines [format "%-10s %-4s  mean %.3f  min %.3f  max %.3f  spread %.3f ns  (%d registers)" \
                $clock $corner [expr {1e9 * [dict get $means $corner]}] [expr {1e9 * [lindex $sorted 0]}] \
                [expr {1e9 * [lindex $sorted end]}] [expr {1e9 * ([lindex $sorted end] - [lindex $sorted 0])}] \
                [llength $values]]
        }
    }
    return [join $lines "\n"]
}

# Clock arrival at a pin, midway between early and late, in ns
proc pin_clock_arrival {pin clock corner} {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    return [expr {1e9 * [dict get $times $clock $corner]}]
}

# Advance of each macro clock pin over the mean register arrival
proc macro_clock_advances {clock} {
    set lines {}
    foreach corner {slow fast} {
        set mean [expr {1e9 * [dict get [lindex [::clock_arrival::measure $clock] 2] $corner]}]
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
                if {[catch { pin_clock_arrival $pin $clock $corner } arrival]} continue
                lappend lines [format "%-4s  %-44s arrival %.3f  advance %.3f ns" \
                    $corner [get_full_name $pin] $arrival [expr {$mean - $arrival}]]
            }
        }
    }
    return [join $lines "\n"]
}

proc peak_memory {} {
    set status [read [set channel [open /proc/[pid]/status]]]
    close $channel
    regexp {VmHWM:\s+(\d+)} $status -> kilobytes
    return [format "%.2f GB" [expr {$kilobytes / 1048576.0}]]
}

# Markers in a router's violation report
proc marker_count {report} {
    if {![file exists $report]} { return 0 }
    set channel [open $report]
    set count [regexp -all {violation type} [read $channel]]
    close $channel
    return $count
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

source flow/corners.tcl

# setRC.tcl writes its estimated via resistance into the database, so each
# cut layer takes the technology LEF's value again.
proc kit_cut_resistances {} {
    set tech [ord::get_db_tech]
    dict for {layer_name ohms} [lef_cut_ohms] {
        [$tech findLayer $layer_name] setResistance $ohms
    }
}

# Parasitics of every corner from one extraction with the kit's rules.
# Each adjust_rc scales the extracted values, not the previous adjustment.
proc extract_rc {prefix} {
    kit_cut_resistances
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    foreach corner {slow typ fast} {
        set scale [dict get $::cap_scale $corner]
        adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
        write_spef ${prefix}_$corner.spef
    }
}

proc read_corner_spefs {prefix} {
    foreach corner $::timing_corners {
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}
