# ==============================================================================
# corners.tcl
# Wire capacitance scale of each corner
# ==============================================================================

# Capacitance scale of each corner over the kit's nominal rules. Extraction
# and the estimates of placement and global routing use it alike.
set cap_scale {slow 1.12 typ 1.0 fast 0.88}

# Nominal wire resistance (ohm/um) and capacitance (fF/um) of each routing
# layer for the estimates. They are a least-squares fit of release 1.0's
# routed database, extracted at slow, over 18,452 nets of 20 um or more
# (scripts/wire_rc_fit.py), with capacitance divided by the slow scale.
# TopMetal1 carries too little wire for a fit of its resistance and takes
# the LEF's 0.021 ohm per square at its 1.64 um width. The placement
# estimate takes the mean of Metal2 to Metal5 weighted by their length.
set wire_rc {
    Metal2    {0.438  0.1497}
    Metal3    {0.439  0.1613}
    Metal4    {0.428  0.1871}
    Metal5    {0.435  0.1660}
    TopMetal1 {0.0128 0.1322}
}
set placement_rc {0.435 0.1677}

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
