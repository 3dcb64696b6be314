# ==============================================================================
# finish.tcl
# Filler cells and the final database
# ==============================================================================

source flow/load.tcl
source $::env(FLOORPLAN_SETTINGS)
source flow/common.tcl
source flow/report.tcl

load_stage $::env(ECO_ODB)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Spares
# ------------------------------------------------------------------------------

# Sizing by repair, which restore_spares takes back, leaves a spare flip-flop
# PLACED in its planned site. Every spare is fixed again, so that later
# edits of the database keep them in place.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] ne "FIRM"} {
        $inst setPlacementStatus FIRM
    }
}

# ------------------------------------------------------------------------------
# Filler cells
# ------------------------------------------------------------------------------

# Plain fill only, since the kit's decap cells break M1.b next to routing.
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

write_db  $::env(STAGE_DIR)/6_final.odb
write_def $::env(STAGE_DIR)/6_final.def

set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} { incr fillers }
}
lassign [cell_areas $block] cell_area macro_area
puts [format "Filler cells   %d" $fillers]
puts [format "Cell area      %.0f um2" $cell_area]
puts [format "Macro area     %.0f um2" $macro_area]
puts "Peak memory    [peak_memory]"
