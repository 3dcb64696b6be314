# ==============================================================================
# load.tcl
# Technology, libraries and settings for the own stages
# ==============================================================================

set_thread_count $::env(THREADS)
source flow/corners.tcl

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros  {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------

read_lef $platform_dir/lef/sg13g2_tech.lef
read_lef $platform_dir/lef/sg13g2_stdcell.lef
foreach macro $sram_macros {
    read_lef $sram_dir/lef/$macro.lef
}

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

# The ECO adds the typical corner, where the SRAMs' input slew limits are
# tighter than at the slow one.
set timing_corners [expr {[info exists ::env(TIMING_CORNERS)] ? $::env(TIMING_CORNERS) : {slow fast}}]
set cell_corners   {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners   {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

define_corners {*}$timing_corners
foreach corner $timing_corners {
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
    foreach macro $sram_macros {
        read_liberty -corner $corner $sram_dir/lib/${macro}_[dict get $sram_corners $corner].lib
    }
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

proc load_stage {input} {
    if {[file extension $input] eq ".v"} {
        read_verilog $input
        link_design hccc_decoder
    } else {
        read_db $input
    }
    read_sdc $::env(SDC_FILE)
    source $::platform_dir/setRC.tcl
    scale_estimates
}

# Wire estimates per corner
# The platform's layer and wire values describe nominal wires. Each corner's
# capacitance is scaled as its extraction is, and vias take the technology
# LEF's resistance, ten times the platform's. Unscaled estimates at the slow
# corner read setup 0.6 ns better than the same global routes described so,
# and repair then left that deficit to the routed database.
proc scale_estimates {} {
    set channel [open $::platform_dir/setRC.tcl]
    set text [read $channel]
    close $channel
    set layers [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $text]
    set wires  [regexp -all -inline -line {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $text]
    if {[llength $layers] == 0 || [llength $wires] == 0} { error "no layer or wire values in setRC.tcl" }
    foreach corner $::timing_corners {
        set scale [dict get $::cap_scale $corner]
        foreach {line layer resistance capacitance} $layers {
            set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
        foreach {line kind resistance capacitance} $wires {
            set_wire_rc -corner $corner -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}]
        }
    }
    dict for {layer ohms} [lef_cut_ohms] {
        if {$layer eq "Cont"} continue
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
}
