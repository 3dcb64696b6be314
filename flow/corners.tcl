# ==============================================================================
# corners.tcl
# Wire capacitance scale of each corner
# ==============================================================================

# Capacitance scale of each corner over the kit's nominal rules. Extraction
# and the estimates of placement and global routing use it alike.
set cap_scale {slow 1.12 typ 1.0 fast 0.88}

# Cut resistances of the technology LEF in ohm. The LEF leaves Via3 without
# one, and it takes the 20 ohm of the other metal vias.
proc lef_cut_ohms {} {
    set tech [ord::get_db_tech]
    set ohms_by_layer {Via3 20.0}
    set layer_name ""
    set lef [open $::platform_dir/lef/sg13g2_tech.lef]
    foreach line [split [read $lef] "\n"] {
        if {[regexp {^LAYER\s+(\S+)} $line -> layer_name]} continue
        if {[regexp {^END\s} $line]} { set layer_name "" }
        if {$layer_name ne "" && [regexp {^\s+RESISTANCE\s+([\d.]+)\s*;} $line -> ohms]
                && [[$tech findLayer $layer_name] getType] eq "CUT"} {
            dict set ohms_by_layer $layer_name $ohms
        }
    }
    close $lef
    return $ohms_by_layer
}
