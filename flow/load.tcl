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
# The platform's values come from a correlation on small designs. Against
# the extraction of this block's routes they put Metal5 at half its
# capacitance and Metal2 at five times its resistance, and with them the
# slow corner read release 1.0's global routes 0.3 to 0.9 ns away from the
# routed figure. The estimates take the fitted values of corners.tcl, each
# corner's capacitance scale, and the technology LEF's via resistances.
proc scale_estimates {} {
    foreach corner $::timing_corners {
        set scale [dict get $::cap_scale $corner]
        dict for {layer values} $::wire_rc {
            lassign $values ohms farads
            set_layer_rc -corner $corner -layer $layer -resistance [expr {$ohms / 1000.0}] \
                -capacitance [expr {$farads * $scale / 1000.0}]
        }
        lassign $::placement_rc ohms farads
        set_wire_rc -corner $corner -resistance [expr {$ohms / 1000.0}] -capacitance [expr {$farads * $scale / 1000.0}]
    }
    dict for {layer ohms} [lef_cut_ohms] {
        if {$layer eq "Cont"} continue
        set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
    }
}
