# Abstract against the routed design

source flow/setup.tcl
source flow/lib.tcl
set lef_file $::env(ABSTRACT_LEF)
set layers {M1 M2 M3 M4 M5 M6 M7}
# Allow the rounding of microns to three decimals alone
set tolerance_nm 1
set faults 0

proc fault {text} {
    global faults
    puts "check_abstract: FAIL $text"
    incr faults
}

proc area_um2 {set} {
    set area 0
    foreach rect [odb::getRectangles $set] {
        set area [expr {$area + [$rect area]}]
    }
    return [expr {$area / double([[ord::get_db_tech] getDbUnitsPerMicron]) ** 2}]
}

# Read the routed design
load_libraries slow
read_db $results_dir/${design_name}_final.odb
set block [ord::get_db_block]
set die [$block getDieArea]
set die_x [$die xMin]
set die_y [$die yMin]
set width [$die dx]
set height [$die dy]
set tolerance [expr {round($tolerance_nm * [[ord::get_db_tech] getDbUnitsPerMicron] / 1000.0)}]
puts "check_abstract: comparing $lef_file with $results_dir/${design_name}_final.odb, within $tolerance_nm nm"

# Scan the text for layers and shapes that the reader could drop
# The stack has no layer above M7, so the LEF reader would skip an M8 shape with a warning
# and the comparison below would never see it.
if {![file exists $lef_file] || [file size $lef_file] == 0} {
    puts "check_abstract: FAIL $lef_file is missing or empty"
    exit 1
}
set channel [open $lef_file]
set text [read $channel]
close $channel
set text_layers [lsort -unique [lmap {match name} [regexp -all -inline -line {^\s*LAYER\s+(\S+)} $text] {set name}]]
foreach layer $text_layers {
    if {$layer ni $layers} {
        fault "the abstract has shapes on $layer"
    }
}
set text_rects [regexp -all -line {^\s*RECT\M} $text]
foreach keyword {POLYGON VIA ORIGIN} {
    if {[regexp -line "^\\s*$keyword\\M" $text]} {
        fault "the abstract holds $keyword, which the comparison does not take"
    }
}
set macros [lmap {match name} [regexp -all -inline -line {^\s*MACRO\s+(\S+)} $text] {set name}]
if {$macros ne [list $design_name]} {
    fault "the abstract defines the macros {$macros}, not $design_name alone"
}

# Read the abstract as a library
utl::teeStringBegin
read_lef -library $lef_file
set log [utl::teeStringEnd]
foreach line [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-\d+\].*$} $log] {
    fault "reading the abstract: $line"
}
set master [[ord::get_db] findMaster $design_name]
if {$master eq "NULL"} {
    puts "check_abstract: FAIL the abstract has no macro $design_name"
    exit 1
}

# Compare the size with the die
set size [format "%.3f by %.3f um" [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
set die_size [format "%.3f by %.3f um" [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]]
if {abs([$master getWidth] - $width) > $tolerance || abs([$master getHeight] - $height) > $tolerance} {
    fault "the abstract is $size, the die $die_size"
}
puts "check_abstract: size $size, die $die_size"

# Collect the pins of both sides as layer and rectangle, relative to the die
set routed [dict create]
foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
            lappend shapes [list $layer [expr {[$box xMin] - $die_x}] [expr {[$box yMin] - $die_y}] \
                [expr {[$box xMax] - $die_x}] [expr {[$box yMax] - $die_y}]]
        }
    }
    dict set routed [$bterm getName] [list [$bterm getSigType] [$bterm getIoType] $shapes]
}
set abstract [dict create]
set read_rects 0
foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
            lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            incr read_rects
        }
    }
    dict set abstract [$mterm getName] [list [$mterm getSigType] [$mterm getIoType] $shapes]
}

# Find pins missing on either side
foreach name [dict keys $routed] {
    if {![dict exists $abstract $name]} {
        fault "pin $name of the routed design is missing from the abstract"
    }
}
foreach name [dict keys $abstract] {
    if {![dict exists $routed $name]} {
        fault "pin $name of the abstract is not in the routed design"
    }
}

# Compare use, direction and shapes of every pin
set compared 0
set supply 0
set compared_rects 0
set worst 0
foreach name [lsort [dict keys $routed]] {
    if {![dict exists $abstract $name]} {
        continue
    }
    lassign [dict get $routed $name] routed_use routed_direction routed_shapes
    lassign [dict get $abstract $name] abstract_use abstract_direction abstract_shapes
    incr compared
    if {$routed_use in {POWER GROUND}} {
        incr supply
    }
    if {$routed_use ne $abstract_use || $routed_direction ne $abstract_direction} {
        fault "pin $name is $routed_use $routed_direction in the routed design, $abstract_use $abstract_direction in the abstract"
    }
    if {![llength $routed_shapes]} {
        fault "pin $name has no shape in the routed design"
    }
    foreach shape $abstract_shapes {
        if {[lindex $shape 0] ni $layers} {
            fault "pin $name has a shape on [lindex $shape 0] in the abstract"
        }
    }

    # Pair each routed rectangle with the nearest abstract one on its layer
    set unmatched $abstract_shapes
    foreach shape $routed_shapes {
        set best -1
        set best_deviation 0
        for {set index 0} {$index < [llength $unmatched]} {incr index} {
            set other [lindex $unmatched $index]
            if {[lindex $other 0] ne [lindex $shape 0]} {
                continue
            }
            set deviation 0
            foreach a [lrange $shape 1 4] b [lrange $other 1 4] {
                set deviation [expr {max($deviation, abs($a - $b))}]
            }
            if {$best < 0 || $deviation < $best_deviation} {
                set best $index
                set best_deviation $deviation
            }
        }
        if {$best < 0 || $best_deviation > $tolerance} {
            set near [expr {$best < 0 ? "none on its layer" : "nearest [lindex $unmatched $best]"}]
            fault "pin $name: routed shape {$shape} has no match within $tolerance_nm nm in the abstract ($near)"
            continue
        }
        set worst [expr {max($worst, $best_deviation)}]
        set unmatched [lreplace $unmatched $best $best]
        incr compared_rects
    }
    foreach shape $unmatched {
        fault "pin $name: abstract shape {$shape} is not in the routed design"
    }
}
puts "check_abstract: $compared pins compared ([expr {$compared - $supply}] signal, $supply supply), $compared_rects rectangles paired, largest difference [expr {$worst * 1000.0 / [[ord::get_db_tech] getDbUnitsPerMicron]}] nm"

# Check that the obstructions block M1 to M7 over the whole outline
# A gap is accepted only under a pin shape of the same layer, where the top connects.
set die_set [odb::newSetFromRect 0 0 $width $height]
set blocked [dict create]
foreach box [$master getObstructions] {
    incr read_rects
    set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
    if {$layer ni $layers} {
        fault "obstruction on $layer"
        continue
    }
    set rect [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[dict exists $blocked $layer]} {
        set rect [odb::orSet [dict get $blocked $layer] $rect]
    }
    dict set blocked $layer $rect
}
foreach layer $layers {
    if {![dict exists $blocked $layer]} {
        fault "$layer has no obstruction"
        continue
    }
    set covered [dict get $blocked $layer]
    set cut [odb::subtractSet $die_set $covered]
    set open $cut
    dict for {name pin} $abstract {
        foreach shape [lindex $pin 2] {
            if {[lindex $shape 0] eq $layer} {
                set open [odb::subtractSet $open [odb::newSetFromRect {*}[lrange $shape 1 4]]]
            }
        }
    }
    set outside [odb::subtractSet $covered $die_set]
    puts [format "check_abstract: %s leaves %.4f um2 of the outline unblocked, %.4f um2 of it outside the pins" \
        $layer [area_um2 $cut] [area_um2 $open]]
    if {[area_um2 $open] > 0} {
        fault [format "%s leaves %.4f um2 of the outline open outside the pins" $layer [area_um2 $open]]
    }
    if {[area_um2 $outside] > 0} {
        fault [format "%s blocks %.4f um2 outside the outline" $layer [area_um2 $outside]]
    }
}

# Check that every rectangle of the text was read
if {$read_rects != $text_rects} {
    fault "the abstract holds $text_rects rectangles, of which the reader took $read_rects"
}
puts "check_abstract: $read_rects rectangles read of $text_rects in the text, on [join $text_layers {, }]"

if {$faults} {
    puts "check_abstract: FAIL, $faults [expr {$faults == 1 ? "fault" : "faults"}]"
    exit 1
}
puts "check_abstract: PASS"
