# ==============================================================================
# pdn.tcl
# Power grid without ring, TopMetal1 straps as block pins
# ==============================================================================

source flow/load.tcl
source $::env(FLOORPLAN_SETTINGS)
source flow/common.tcl

load_stage $::env(STAGE_DIR)/2_1_floorplan.odb

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

# The SRAM array supply is tied to VDD.
add_global_connection -net VDD -power  -pin_pattern {^VDD$}
add_global_connection -net VDD         -pin_pattern {^VDD!$}
add_global_connection -net VDD         -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS         -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard-cell grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe  -grid core_grid -layer Metal1    -width $rail_width -followpins
add_pdn_stripe  -grid core_grid -layer TopMetal1 -width 2.2  -pitch 75.6 -offset 13.6
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

# Metal5 crosses the SRAM supply pins, which stand upright on Metal4. The
# pitch puts straps of both nets over the short VDD! pins at the pin edge.
# The offset keeps the last strap 0.84 um inside the channel buffers, whose
# top edge is the notch's lower edge.
define_pdn_grid -name sram_grid -macro -voltage_domains CORE \
    -cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
add_pdn_stripe  -grid sram_grid -layer Metal5 -width 3.0 -spacing 3.0 -pitch 18.0 -offset 3.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

write_db $::env(STAGE_DIR)/2_2_pdn.odb
