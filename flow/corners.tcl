# ==============================================================================
# corners.tcl
# Wire capacitance scale of each corner
# ==============================================================================

# Capacitance scale of each corner over the kit's nominal rules. Extraction
# and the estimates of placement and global routing use it alike.
set cap_scale {slow 1.12 typ 1.0 fast 0.88}
