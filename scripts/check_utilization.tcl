# ==============================================================================
# check_utilization.tcl
# Utilization at the start of placement against the plan
# ==============================================================================

source $::env(FLOORPLAN_SETTINGS)

set tolerance 0.5

proc um2 {block width height} {
    set units [$block getDbUnitsPerMicron]
    return [expr {double($width) * $height / $units / $units}]
}

# Core and notch of a block, the notch being the placement blockage at the
# north-east corner of the die
proc outline {block} {
    set die  [$block getDieArea]
    set core [$block getCoreArea]
    set notch {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]} {
            set notch [list [$box xMin] [$box yMin]]
        }
    }
    return [list [$core xMin] [$core yMin] [$core xMax] [$core yMax] {*}$notch]
}

# ------------------------------------------------------------------------------
# Scan-replaced netlist at the start of placement
# ------------------------------------------------------------------------------

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(START_ODB)
set start_block [[$start_db getChip] getBlock]
set cell_area  0.0
set macro_area 0.0
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    set area [um2 $start_block [$master getWidth] [$master getHeight]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# A plain rectangle has no notch, which then stands empty at the die's
# corner.
set start_outline [outline $start_block]
set expected [expr {$outline_kind eq "notched" ? 6 : 4}]
if {[llength $start_outline] != $expected} {
    puts "FAIL  check-utilization: $outline_kind outline expected, [expr {[llength $start_outline] == 6 ? "a" : "no"}] notch blockage at the north-east corner of $::env(START_ODB)"
    exit 1
}
lassign $start_outline core_x0 core_y0 core_x1 core_y1 notch_x0 notch_y0
if {$outline_kind eq "rectangle"} {
    set notch_x0 $core_x1
    set notch_y0 $core_y1
}

# ------------------------------------------------------------------------------
# Core less the notch
# ------------------------------------------------------------------------------

set core_area   [um2 $start_block [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
set notch_core  [um2 $start_block [expr {max(0, $core_x1 - $notch_x0)}] [expr {max(0, $core_y1 - $notch_y0)}]]
set free_area   [expr {$core_area - $notch_core}]
set utilization [expr {100 * ($cell_area + $macro_area) / $free_area}]
set target      [expr {100 * $target_utilization}]

puts [format "INFO  cell area %.0f um2, macro area %.0f um2, core %.0f um2 less notch %.0f um2 (%s)" \
    $cell_area $macro_area $core_area $notch_core $::env(START_ODB)]

# The layout must keep the floorplan that the figure was taken from
read_db $::env(LAYOUT_ODB)

# Spares, which join at the start of placement
set spare_area 0.0
set spare_count 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um2 $start_block [$master getWidth] [$master getHeight]]}]
    incr spare_count
}
puts [format "INFO  %d spare cells, %.0f um2, %.2f%% at the start of placement with them" $spare_count $spare_area \
    [expr {100 * ($cell_area + $spare_area + $macro_area) / $free_area}]]
set same [expr {[outline [ord::get_db_block]] eq $start_outline}]
set message [format "%.2f%% at the start of placement (%.0f%% +- %.1f)" $utilization $target $tolerance]
if {!$same} {
    puts "FAIL  check-utilization: $message, but $::env(LAYOUT_ODB) has another core or notch"
    exit 1
}
if {abs($utilization - $target) > $tolerance} {
    puts "FAIL  check-utilization: $message"
    exit 1
}
puts "PASS  check-utilization: $message"
