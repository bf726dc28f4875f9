# Route of the changed nets with every other net held

source flow/setup.tcl
source flow/lib.tcl
source eco/eco_lib.tcl
source eco/v1_corner.tcl
set eco_dir $::env(ECO_DIR)

# Read the patched design from its DEF
# The router is run on a scratch design read from the DEF, never on the saved database, and
# only the wiring of the changed nets leaves this session.
read_lef [glob $platform_dir/lef/asap7_tech_*.lef]
foreach flavour $lef_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $eco_dir/tbm_patched.def
set block [ord::get_db_block]
set routing [routed_changed_nets $eco_dir/changed_nets.txt]
set changed {}
dict for {name entry} $routing {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "changed net $name is not in the patched design"
    }
    if {[lindex $entry 0] eq "route" && ([$net getWire] ne "NULL" || [llength [$net getSWires]])} {
        error "changed net $name still has wiring"
    }
    lappend changed $net
}
puts "eco: [llength $changed] changed nets to route"

# Hold every other signal net as special wiring
set held 0
foreach net [$block getNets] {
    if {[$net isSpecial] || $net in $changed} {
        continue
    }
    wire_to_special $net {}
    $net setSpecial
    incr held
}
puts "eco: $held nets held as special wiring"

# Join each extended net's new pins to a pin drawn on its old wiring
# The old wiring becomes the net's own special wiring, which the router leaves in place, but the
# router does not reach a pin through fixed metal, even the net's own. The old wire's segment on
# the ECO's layers nearest to the new pins is therefore left out of the special wiring and drawn
# as a block pin of the net instead, and the old pins leave the net in this session only. The
# router then joins the new pins to that segment, which the patched design still holds.
set cut_pins {}
dict for {name entry} $routing {
    lassign $entry action new_pins
    if {$action ne "extend"} {
        continue
    }
    set net [$block findNet $name]
    set points [lmap pin $new_pins {pin_centre [$block findITerm $pin]}]
    set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set anchor [nearest_segment [$net getWire] $cx $cy [lrange $eco_layers 2 end]]
    if {![llength $anchor]} {
        error "extended net $name has no wire segment on the ECO's layers"
    }
    wire_to_special $net $anchor
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set term_name [$term getName]
        if {$term_name in $new_pins} {
            continue
        }
        set box [$term getBBox]
        lappend cut_pins [list $name $term_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        $term disconnect
    }
    lassign $anchor layer x0 y0 x1 y1
    set pin [odb::dbBTerm_create $net eco_anchor_$name]
    $pin setIoType INOUT
    set pin_shape [odb::dbBPin_create $pin]
    odb::dbBox_create $pin_shape [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    $pin_shape setPlacementStatus FIRM
    puts [format "eco: extending %s from its %s wire at (%.2f %.2f)" $name $layer \
        [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]] [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]]
}

# Route the changed nets on the ECO's layers
set eco_range $eco_bottom_layer-$eco_top_layer
set_routing_layers -signal $eco_range
set_global_routing_layer_adjustment $eco_range $route_adjustment
global_route -congestion_iterations $route_iterations -verbose
set drc_report $eco_dir/route_drc.rpt
detailed_route -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer \
    -output_drc $drc_report -verbose 1

# Count the router's violations in a report
# A violation between an extended net's old wiring and one of its own old pins, at that pin,
# comes only from the pins cut off in this session and is left out. Returns the changed nets
# of the others and their count.
proc real_violations {path} {
    global cut_pins routing
    set report [open $path]
    set violations [regexp -all -inline {violation type: [^\n]*\n\s*srcs: [^\n]*\n\s*bbox = [^\n]*} [read $report]]
    close $report
    set nets {}
    set count 0
    foreach violation $violations {
        regexp {srcs: ([^\n]*)} $violation -> sources
        set sources [regexp -all -inline {\S+} $sources]
        regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $violation -> x0 y0 x1 y1
        lassign [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}] x0 y0 x1 y1
        set own 0
        foreach pin $cut_pins {
            lassign $pin net term px0 py0 px1 py1
            set others 0
            foreach source $sources {
                if {$source ni [list net:$net iterm:$term]} {
                    incr others
                }
            }
            if {!$others && $x0 <= $px1 && $px0 <= $x1 && $y0 <= $py1 && $py0 <= $y1} {
                set own 1
                break
            }
        }
        if {$own} {
            continue
        }
        incr count
        foreach source $sources {
            if {[regexp {^net:(.*)$} $source -> name] && [dict exists $routing $name] && $name ni $nets} {
                lappend nets $name
            }
        }
    }
    return [list $count $nets [llength $violations]]
}

# Repair the changed nets' violations and V1 corners in rounds
# A V1 cut of a changed net within 30 nm of a rail stack's open cut edge gets a V1 blockage, and
# its net is routed again, as is every changed net in a violation that the router left. The
# blockages of earlier rounds stay, so that a net cannot return to a place blocked before.
set bins [grid_cut_edges $block]
set corner_space [ord::microns_to_dbu $v1_corner_spacing]
set margin [ord::microns_to_dbu 0.03]
set v1_layer [[ord::get_db_tech] findLayer V1]
set blockages {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
    lassign [real_violations $drc_report] violations violating
    set conflicts [corner_conflicts $changed $bins $corner_space]
    puts "eco: round $round, $violations violations of changed nets and [llength $conflicts] V1 cuts\
 within $v1_corner_spacing um of a rail stack's open cut edge"
    if {!$violations && ![llength $conflicts]} {
        break
    }
    set nets [dict create]
    foreach name $violating {
        dict set nets $name [$block findNet $name]
    }
    foreach conflict $conflicts {
        lassign $conflict net cut
        lassign $cut x0 y0 x1 y1
        dict set nets [$net getName] $net
        lappend blockages [odb::dbObstruction_create $block $v1_layer \
            [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
    }
    global_route -start_incremental
    dict for {name net} $nets {
        odb::dbWire_destroy [$net getWire]
        puts "eco: rerouting $name"
    }
    global_route -end_incremental
    set drc_report $eco_dir/route_drc_$round.rpt
    detailed_route -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer \
        -output_drc $drc_report -verbose 0
}
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}
set conflicts [corner_conflicts $changed $bins $corner_space]
if {[llength $conflicts]} {
    error "[llength $conflicts] V1 cuts of changed nets still meet a rail stack's cut corner"
}
lassign [real_violations $drc_report] violations violating all
puts "eco: $all DRC violations in [file tail $drc_report], [expr {$all - $violations}] of them between an\
 extended net's old wiring and its own cut-off pins"

# Check that every changed net is routed and stays on the ECO's layers
set outside {}
foreach net $changed {
    if {[$net getWire] eq "NULL"} {
        error "changed net [$net getName] has no route"
    }
    foreach layer [wire_layers [$net getWire]] {
        if {$layer ni $eco_layers} {
            lappend outside "[$net getName] ($layer)"
        }
    }
}
if {[llength $outside]} {
    error "changed nets left the ECO's layers: [join $outside {, }]"
}

# Save the changed nets' wiring and the scratch design
set file [open $eco_dir/changed_wires.tcl w]
foreach net $changed {
    puts $file [list [$net getName] [wire_ops [$net getWire]]]
}
close $file
write_def $eco_dir/tbm_scratch.def
puts "eco: changed nets routed"
