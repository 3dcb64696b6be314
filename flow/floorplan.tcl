# ==============================================================================
# floorplan.tcl
# Scan replacement, outline, notch, macros and pins
# ==============================================================================

source flow/load.tcl
source $::env(FLOORPLAN_SETTINGS)
source flow/common.tcl

load_stage $::env(SYNTH_NETLIST)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ------------------------------------------------------------------------------
# Netlist preparation
# ------------------------------------------------------------------------------

# ABC buffers
remove_buffers

# Clock-gate test enables
# Yosys tied the test enable of each inferred gate low. Every gate takes
# scan_en, so that shift clocks every register.
set scan_en_net [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] eq "NULL"} continue
    set test_enable [$inst findITerm SCE]
    if {[$test_enable getNet] ne $scan_en_net} {
        $test_enable disconnect
        $test_enable connect $scan_en_net
    }
}

# Scan flip-flops
set_dft_config -max_chains $scan_chains -clock_mixing no_mix
scan_replace
foreach inst [$block getInsts] {
    set scan_enable [$inst findITerm SCE]
    if {[is_scan_flop $inst] && [$scan_enable getNet] eq "NULL"} {
        $scan_enable connect $scan_en_net
    }
}

# Ties that drive nothing
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        sg13g2_tielo { set output [$inst findITerm L_LO] }
        sg13g2_tiehi { set output [$inst findITerm L_HI] }
        default      { continue }
    }
    set net [$output getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        odb::dbInst_destroy $inst
    }
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set site_width  0.48
set row_height  3.78
set core_width  [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
    abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
    error "core of $core_width x $core_height um is off the site grid"
}
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] \
    -site      CoreSite

# ------------------------------------------------------------------------------
# Tracks
# ------------------------------------------------------------------------------

# Metal1 to Metal5 follow the cell grid (0.48 um sites, 0.42 um in a row),
# which the platform's own tracks miss. TopMetal1 tracks stand at its width
# plus spacing, since two wires on the LEF pitch of 2.28 um would be too close.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0  -x_pitch 4.0  -y_offset 2.0  -y_pitch 4.0

# ------------------------------------------------------------------------------
# Notch
# ------------------------------------------------------------------------------

# A plain rectangle has none.
if {$outline_kind eq "notched"} {
    # The notch is widened to the site and row grid, so that it covers the
    # planned 30% by 35% and a little more. Its routing blockages stand back by
    # the Metal1 spacing to a wide shape (0.6 um) beyond the rails of the rows
    # beside it, which pdngen would otherwise cut.
    set notch_gap [expr {$rail_width / 2 + 0.6}]
    set notch_x0  [expr {$core_x0 + $site_width * floor(($die_width * (1 - $notch_width_part) - $notch_gap - $core_x0) / $site_width)}]
    set notch_y0  [expr {$core_y0 + $row_height * floor(($die_height * (1 - $notch_height_part) - $notch_gap - $core_y0) / $row_height)}]
    set notch     [list $notch_x0 $notch_y0 $die_width $die_height]
    set notch_obstruction [list [expr {$notch_x0 + $notch_gap}] [expr {$notch_y0 + $notch_gap}] $die_width $die_height]

    # Rows
    # The rows beside the notch end one site short of it, because the cells'
    # well and implant layers reach 0.24 um beyond their outline.
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < [to_dbu $notch_y0] || [$box xMax] <= [to_dbu $notch_x0]} continue
        set name   [$row getName]
        set site   [$row getSite]
        set orient [$row getOrient]
        set x      [$box xMin]
        set y      [$box yMin]
        set sites  [expr {([to_dbu $notch_x0] - $x) / [$site getWidth] - 1}]
        odb::dbRow_destroy $row
        odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites [$site getWidth]
    }

    # Blockages on every layer
    create_blockage -region $notch
    foreach layer [$tech getLayers] {
        if {[$layer getType] ni {ROUTING CUT}} continue
        odb::dbObstruction_create $block $layer {*}[to_dbu $notch_obstruction]
    }
}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

proc macro_size {block name} {
    set master [[find_inst $block $name] getMaster]
    return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}

# The channel buffers hang from the notch's lower edge. In a plain
# rectangle they stand midway between the south and north banks, so that
# both banks facing them keep the same room in front of their pins.
set buffer_height [lindex [macro_size $block [dict get $macro_plan c0 inst]] 1]
if {$outline_kind eq "notched"} {
    set buffer_top $notch_y0
} else {
    set stack       [expr {2 * $buffer_height + $buffer_channel}]
    set buffer_top  [expr {$core_y0 + $row_height * round(($core_height + $stack) / 2 / $row_height)}]
}
set buffer_y1     [expr {$buffer_top - $buffer_height}]

dict for {name plan} $macro_plan {
    lassign [macro_size $block [dict get $plan inst]] width height
    switch [dict get $plan place] {
        south_west  { set x $core_x0;                 set y $core_y0 }
        south_east  { set x [expr {$core_x1 - $width}]; set y $core_y0 }
        north_west  { set x $core_x0;                 set y [expr {$core_y1 - $height}] }
        north_notch {
            set x [expr {$core_x0 + $site_width * floor(($notch_x0 - $macro_halo - $width - $core_x0) / $site_width)}]
            set y [expr {$core_y1 - $height}]
        }
        north_inner {
            set x [expr {$core_x0 + $site_width * ceil(($width + 2 * $macro_halo) / $site_width)}]
            set y [expr {$core_y1 - $height}]
        }
        east_upper  { set x [expr {$core_x1 - $width}]; set y $buffer_y1 }
        east_lower  { set x [expr {$core_x1 - $width}]; set y [expr {$buffer_y1 - $buffer_channel - $height}] }
    }
    set macro [find_inst $block [dict get $plan inst]]
    $macro setOrient [dict get $plan orient]
    $macro setLocation {*}[to_dbu [list $x $y]]
    $macro setPlacementStatus FIRM
}

# Halos
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Channel between the channel buffers
# No route leaves the channel across the macros, only through its mouth. A
# soft blockage keeps the global placer's other cells out, and the pin-side
# registers are legalized into it after global placement.
set lower_box [[find_inst $block [dict get $macro_plan c1 inst]] getBBox]
set upper_box [[find_inst $block [dict get $macro_plan c0 inst]] getBBox]
set channel_blockage [odb::dbBlockage_create $block [$lower_box xMin] [$lower_box yMax] [$upper_box xMax] [$upper_box yMin]]
$channel_blockage setSoft

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Chain pins share one band of the west and east edges, between the south
# banks and the channel buffers below the notch.
set band_low  [expr {[macro_edge $block ymax [dict get $macro_plan e2 inst]] + $macro_halo}]
if {$outline_kind eq "notched"} {
    set band_high [expr {min([macro_edge $block ymin [dict get $macro_plan c1 inst]] - $macro_halo, $notch_y0)}]
} else {
    # The widest height clear of every macro on the west and east edges,
    # halos included
    set blocked {}
    dict for {name plan} $macro_plan {
        set box [[find_inst $block [dict get $plan inst]] getBBox]
        if {[to_um [$box xMin]] <= $core_x0 || [to_um [$box xMax]] >= $core_x1} {
            lappend blocked [list [expr {[to_um [$box yMin]] - $macro_halo}] [expr {[to_um [$box yMax]] + $macro_halo}]]
        }
    }
    set band_low  $core_y0
    set band_high $core_y0
    set free_from $core_y0
    foreach interval [concat [lsort -real -index 0 $blocked] [list [list $core_y1 $core_y1]]] {
        lassign $interval low high
        if {$low - $free_from > $band_high - $band_low} {
            set band_low  $free_from
            set band_high $low
        }
        set free_from [expr {max($free_from, $high)}]
    }
}

set chain_fields {valid ready}
for {set i 0} {$i < 24} {incr i} { lappend chain_fields "data\[$i\]" }
lappend chain_fields first "tag\[0\]" "tag\[1\]"
set west_pins {}
set east_pins {}
foreach field $chain_fields {
    lappend west_pins llr_in_$field
    lappend east_pins llr_out_$field
}
set dec_fields {valid ready}
for {set i 0} {$i < 8} {incr i} { lappend dec_fields "data\[$i\]" }
lappend dec_fields first last "tag\[0\]" "tag\[1\]"
foreach field $dec_fields {
    lappend west_pins dec_in_$field
    lappend east_pins dec_out_$field
}

set chain_layer [$tech findLayer $chain_pin_layer]
set chain_pitch [expr {$chain_pin_tracks * [to_um [$chain_layer getPitchY]]}]
set chain_span  [expr {$chain_pitch * ([llength $west_pins] - 1)}]
if {$band_high - $band_low < $chain_span} {
    error "chain pins need $chain_span um between $band_low and $band_high um"
}
set chain_y0 [snap [expr {($band_low + $band_high - $chain_span) / 2}] [to_um [$chain_layer getPitchY]]]
set pin_width [to_um [$chain_layer getWidth]]
foreach west $west_pins east $east_pins {
    place_pin -pin_name $west -layer $chain_pin_layer -location [list 0 $chain_y0] \
        -pin_size [list $pin_depth $pin_width] -force_to_die_boundary
    place_pin -pin_name $east -layer $chain_pin_layer -location [list $die_width $chain_y0] \
        -pin_size [list $pin_depth $pin_width] -force_to_die_boundary
    set chain_y0 [expr {$chain_y0 + $chain_pitch}]
}

# South pins stand between the south banks, write channel to the west, read
# channel to the east, clocks in the middle.
set south_pins {}
foreach pattern {
    s_axi_awvalid s_axi_awready s_axi_awaddr* s_axi_wvalid s_axi_wready s_axi_wdata* s_axi_wstrb*
    s_axi_bvalid s_axi_bready s_axi_bresp* scan_in* test_mode rst_n
    clk s_axi_aclk
    s_axi_aresetn scan_en scan_out* s_axi_arvalid s_axi_arready s_axi_araddr*
    s_axi_rvalid s_axi_rready s_axi_rdata* s_axi_rresp*
} {
    foreach port [lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]] {
        lappend south_pins $port
    }
}

set west_bank_edge [macro_edge $block xmax [dict get $macro_plan e2 inst]]
set east_bank_edge [macro_edge $block xmin [dict get $macro_plan e3 inst]]
set south_layer [$tech findLayer $south_pin_layer]
set south_pitch [expr {$south_pin_tracks * [to_um [$south_layer getPitchX]]}]
set clock_index [lsearch $south_pins clk]
set middle      [expr {($west_bank_edge + $east_bank_edge) / 2}]
set south_x0    [snap [expr {$middle - ($clock_index + 0.5) * $south_pitch}] [to_um [$south_layer getPitchX]]]
set south_x1    [expr {$south_x0 + $south_pitch * ([llength $south_pins] - 1)}]
if {$south_x0 < $west_bank_edge + $macro_halo || $south_x1 > $east_bank_edge - $macro_halo} {
    error "south pins need [expr {$south_x1 - $south_x0}] um between the bank pairs"
}
set pin_width [to_um [$south_layer getWidth]]
set x $south_x0
foreach port $south_pins {
    place_pin -pin_name $port -layer $south_pin_layer -location [list $x 0] \
        -pin_size [list $pin_width $pin_depth] -force_to_die_boundary
    set x [expr {$x + $south_pitch}]
}

# ------------------------------------------------------------------------------
# Report and save
# ------------------------------------------------------------------------------

lassign [cell_areas $block] cell_area macro_area
set free [expr {$core_width * $core_height}]
puts [format "Outline        %.2f x %.2f um" $die_width $die_height]
puts [format "Core           %.2f %.2f %.2f %.2f um" $core_x0 $core_y0 $core_x1 $core_y1]
if {$outline_kind eq "notched"} {
    set free [expr {$free - ($core_x1 - $notch_x0) * ($core_y1 - $notch_y0)}]
    puts [format "Notch          %.2f %.2f %.2f %.2f um" {*}$notch]
}
puts [format "Cell area      %.0f um2" $cell_area]
puts [format "Macro area     %.0f um2" $macro_area]
puts [format "Free core area %.0f um2" $free]
puts [format "Utilization    %.2f %%" [expr {100 * ($cell_area + $macro_area) / $free}]]

write_db $::env(STAGE_DIR)/2_1_floorplan.odb
write_verilog $::env(STAGE_DIR)/2_1_floorplan.v
