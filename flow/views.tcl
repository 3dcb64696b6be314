# ==============================================================================
# views.tcl
# Netlist, abstract, parasitics and constraints for hand-off
# ==============================================================================

set views        $::env(VIEWS_DIR)
set work         $views/work
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_macros  {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
file mkdir $work

source $::env(FLOORPLAN_SETTINGS)

set_thread_count $::env(THREADS)
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $sram_macros {
    read_liberty $sram_dir/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# Fill, decap and other cells without signal pins
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $views/hccc_decoder.v

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

write_abstract_lef $work/abstract.lef

# Notch
# The abstract gives the top the floorplan's whole placement blockage. The
# routing obstructions stand 0.82 um further in, so that the rows' rails
# keep their spacing to them.
set die     [$block getDieArea]
set notch_x ""
set notch_y ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] < [$die xMax] || [$box yMax] < [$die yMax]} continue
    if {$notch_x eq "" || [$box xMin] > $notch_x} { set notch_x [$box xMin] }
    if {$notch_y eq "" || [$box yMin] > $notch_y} { set notch_y [$box yMin] }
}
if {$outline_kind ni {notched rectangle}} {
    error "outline_kind $outline_kind in $::env(FLOORPLAN_SETTINGS) is neither notched nor rectangle"
}
if {$outline_kind eq "notched" && $notch_x eq ""} {
    error "no placement blockage at the north-east corner of the die"
}
# A plain rectangle has no blockage there and writes no notch.
if {$outline_kind eq "rectangle" && $notch_x ne ""} {
    error "placement blockage at the north-east corner of the die of a plain rectangle"
}

set units [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::units}]
}

set obstructed {}
set spacings   {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    if {[$layer getName] in {TopVia2 TopMetal2}} continue
    if {[$layer getType] eq "CUT" && [$layer getName] eq "Cont"} continue
    lappend obstructed "\"[$layer getName]\""
    lappend spacings "\"[$layer getName]\": [um [$layer getSpacing]]"
}
if {$outline_kind eq "notched"} {
    set notch [format {[%g, %g, %g, %g]} [um $notch_x] [um $notch_y] [um [$die xMax]] [um [$die yMax]]]
} else {
    set notch null
}
set outline [open $work/outline.json w]
puts $outline [format {{"die": [%g, %g, %g, %g], "notch": %s, "obstructed": [%s], "spacing": {%s}}} \
    [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] $notch \
    [join $obstructed ", "] [join $spacings ", "]]
close $outline

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

source flow/report.tcl
extract_rc $views/hccc_decoder

# write_spef dates each file with the time it writes it. The date becomes a
# fixed text, so that the same database gives the same files, byte for byte.
set spef_date {*DATE "none: fixed for byte-equal rebuilds"}
foreach corner {slow typ fast} {
    set spef   $views/hccc_decoder_$corner.spef
    set in     [open $spef]
    set out    [open $spef.tmp w]
    fconfigure $in -translation binary
    fconfigure $out -translation binary
    set dated 0
    while {!$dated && [gets $in line] >= 0 && ![string match {\*NAME_MAP*} $line]} {
        if {[string match {\*DATE *} $line]} {
            set line  $spef_date
            set dated 1
        }
        puts $out $line
    }
    if {!$dated} { error "$spef: no *DATE in the header" }
    fcopy $in $out
    close $in
    close $out
    file rename -force $spef.tmp $spef
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

read_spef $views/hccc_decoder_typ.spef
set ::clock_tree_built 1
read_sdc constraints/func.sdc
write_sdc -no_timestamp -digits 4 $views/hccc_decoder.sdc

# The timing models leave out the clock ports' driving cells, which
# write_timing_model would count into every arc, and the AXI clock's source
# latency, which is the top's window at the pins and not part of the macro.
set sdc   [open $views/hccc_decoder.sdc]
set model [open $work/model.sdc w]
foreach line [split [read $sdc] "\n"] {
    if {[regexp {^set_driving_cell\M.*\m(clk|s_axi_aclk)\M} $line]} continue
    if {[regexp {^set_clock_latency\M.*-source} $line]} continue
    puts $model $line
}
close $sdc
close $model
