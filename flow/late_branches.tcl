# ==============================================================================
# late_branches.tcl
# Clock arrivals and sizing of late clock branches
# ==============================================================================

proc clock_driver_iterm {net} {
    foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} { return $candidate }
    }
    return ""
}

proc clock_driver {iterm} {
    set driver [clock_driver_iterm [$iterm getNet]]
    return [expr {$driver eq "" ? "" : [$driver getInst]}]
}

# Register arrivals at slow by pin name, with the latest register's pin
proc register_arrivals {} {
    lassign [::clock_arrival::measure clk] name pins means
    set arrivals {}
    set latest 0.0
    dict for {pin corners} $pins {
        set iterm   [sta::sta_to_db_pin $pin]
        set arrival [expr {1e9 * [dict get $corners slow]}]
        dict set arrivals "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $arrival
        if {$arrival > $latest} {
            set latest $arrival
            set latest_iterm $iterm
        }
    }
    return [list $arrivals $latest $latest_iterm]
}

proc output_arrival {inst} {
    set pin [get_pins [$inst getName]/[expr {[$inst findITerm X] ne "NULL" ? "X" : "GCLK"}]]
    return [pin_clock_arrival $pin clk slow]
}

# ------------------------------------------------------------------------------
# Late branches
# ------------------------------------------------------------------------------

# While the latest register ends past the target, the buffer ahead of the
# slowest stage on its path is sized up one step. A size that brings any
# register ahead of the tree's earliest arrival is taken back. The refresh
# script brings the parasitics up to date after each size.
set larger_buffer {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_8 sg13g2_buf_16}
set sizing_limit  40

proc sizing_candidate {target tried} {
    lassign [register_arrivals] arrivals latest latest_iterm
    if {$latest <= $target} { return "" }
    set best ""
    set best_delay 0.0
    set iterm $latest_iterm
    while {[set driver [clock_driver $iterm]] ne ""} {
        set input [expr {[$driver findITerm A] ne "NULL" ? [$driver findITerm A] : [$driver findITerm CLK]}]
        if {$input eq "NULL" || [set upstream [clock_driver $input]] eq ""} break
        set delay [expr {[output_arrival $driver] - [output_arrival $upstream]}]
        set master [[$upstream getMaster] getName]
        if {[dict exists $::larger_buffer $master] && $upstream ni $tried && $delay > $best_delay} {
            set best $upstream
            set best_delay $delay
        }
        set iterm $input
    }
    return $best
}

proc size_late_branches {target refresh} {
    set earliest [tcl::mathfunc::min {*}[dict values [lindex [register_arrivals] 0]]]
    set sized {}
    set tried {}
    while {[llength $tried] < $::sizing_limit && [set candidate [sizing_candidate $target $tried]] ne ""} {
        lappend tried $candidate
        set master [[$candidate getMaster] getName]
        $candidate swapMaster [[ord::get_db] findMaster [dict get $::larger_buffer $master]]
        eval $refresh
        if {[tcl::mathfunc::min {*}[dict values [lindex [register_arrivals] 0]]] < $earliest} {
            $candidate swapMaster [[ord::get_db] findMaster $master]
            eval $refresh
        } else {
            lappend sized "[$candidate getName] ([dict get $::larger_buffer $master])"
        }
    }
    return $sized
}
