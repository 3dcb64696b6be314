# ==============================================================================
# instance_classes.tcl
# Instance counts and cell area by class
# ==============================================================================

if {![info exists ::env(THREADS)]} {
    set ::env(THREADS) 4
}
source [file join [file dirname [info script]] .. flow load.tcl]

set database $::env(CLASS_ODB)
if {![file readable $database]} {
    puts "FAIL  no readable database $database"
    exit 1
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL  $database holds no block"
    exit 1
}

# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------

# Rules are tried in order and the first match wins. Each holds a class, a
# glob on the master name and a regular expression on the instance name.
# Cell names must be tested before instance names, because the flops keep
# register names (load_data[3]$_DFF_P_) that look like inserted buffers.
set buffers  {sg13g2_buf_* sg13g2_inv_*}
set rules {
    spare    sg13g2_*           {^spare_}
    sram     RM_IHPSG13_*       .*
    fill     sg13g2_fill_*      .*
    fill     sg13g2_decap_*     .*
    antenna  sg13g2_antenna*    .*
    tie      sg13g2_tie*        .*
    scan     sg13g2_sdf*        .*
    register sg13g2_df*         .*
    register sg13g2_dl[hl]*     .*
    register sg13g2_*lgcp_*     .*
}

# Clock tree stage, including its split loads, SRAM branches and AXI delay
foreach master $buffers {
    lappend rules clock $master {^(clkbuf_|clkload|clock_split|clock_slew|sram_clock_|axi_clock_delay|delaybuf_)}
}

# Planned trees of the core reset and other wide nets
foreach master $buffers {
    lappend rules reset $master {^(reset_tree_|net_tree_)}
}

# Repair by resizer, port buffering and the hold passes
set repair_kinds {^(rebuffer|split|fanout|gain|hold|hold_patch|electrical|slow_stage|input|output|wire|load_slew|max_cap|max_length)_?[0-9]+$}
foreach master [concat $buffers sg13g2_dlygate*] {
    lappend rules repair $master $repair_kinds
}

# Synthesis names every mapped cell _<number>_
lappend rules logic sg13g2_* {^_[0-9]+_$}

set classes {
    spare    "Spare cells"
    sram     "SRAM macros"
    logic    "Logic from synthesis"
    scan     "Scan flip-flops"
    register "Other flip-flops, latches, clock gates"
    clock    "Clock tree"
    reset    "Trees of wide nets"
    repair   "Timing and hold repair"
    tie      "Tie cells"
    antenna  "Antenna diodes"
}

# ------------------------------------------------------------------------------
# Count
# ------------------------------------------------------------------------------

set micron [$block getDbUnitsPerMicron]
foreach class [concat [dict keys $classes] fill unclassified] {
    dict set count $class 0
    dict set area  $class 0.0
}
set unmatched {}
set repairs   {}

# Each instance with its class, where CLASS_LIST names a file
set listing ""
if {[info exists ::env(CLASS_LIST)]} {
    set listing [open $::env(CLASS_LIST) w]
    puts $listing "instance\tcell\tclass\tkind"
}

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell   [$master getName]
    set name   [$inst getName]
    set class  unclassified
    foreach {rule_class pattern expression} $rules {
        if {[string match $pattern $cell] && [regexp $expression $name]} {
            set class $rule_class
            break
        }
    }
    if {$class eq "unclassified"} {
        dict incr unmatched $cell
    }
    set kind ""
    if {$class eq "repair"} {
        regexp $repair_kinds $name -> kind
        dict incr repairs "$kind $cell"
    } elseif {$class eq "reset"} {
        regexp {^(reset_tree|net_tree)_} $name -> kind
    } elseif {$class eq "spare"} {
        regexp {^spare_([a-z0-9_]+)_\d\d_\d+$} $name -> kind
    }
    if {$listing ne ""} {
        puts $listing "$name\t$cell\t$class\t$kind"
    }
    dict incr count $class
    dict set area $class [expr {[dict get $area $class]
        + double([$master getWidth]) * [$master getHeight] / ($micron * $micron)}]
}

if {$listing ne ""} {
    close $listing
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

set format "%-40s %10s %14s"
puts "Instances of [$block getName] in $database"
puts ""
puts [format $format Class Instances "Area (um2)"]
puts [string repeat - 66]

set total_count 0
set total_area  0.0
set empty       {}
foreach class [concat [dict keys $classes] unclassified] {
    set label [expr {$class eq "unclassified" ? "Unclassified" : [dict get $classes $class]}]
    puts [format $format $label [dict get $count $class] [format %.1f [dict get $area $class]]]
    incr total_count [dict get $count $class]
    set total_area [expr {$total_area + [dict get $area $class]}]
    if {$class ne "unclassified" && [dict get $count $class] == 0} {
        lappend empty $label
    }
}
puts [string repeat - 66]
puts [format $format Total $total_count [format %.1f $total_area]]
puts [format $format "Fill and decap (not in total)" [dict get $count fill] [format %.1f [dict get $area fill]]]
if {[dict get $count fill] == 0} {
    lappend empty "Fill and decap"
}

# Repair by the name its step gives and by cell
puts ""
puts "Timing and hold repair by kind:"
foreach key [lsort [dict keys $repairs]] {
    puts [format "  %-12s %-26s %10d" {*}$key [dict get $repairs $key]]
}

if {[dict size $unmatched] > 0} {
    puts ""
    puts "Unclassified by cell:"
    dict for {cell number} $unmatched {
        puts [format "  %-38s %10d" $cell $number]
    }
}

puts ""
if {[llength $empty] > 0} {
    puts "FAIL  no instance in: [join $empty {, }]"
    exit 1
}
puts "PASS  every class holds instances"
