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

# Open and close a pin drawn on an extended net's old wire
# The router does not reach a pin through fixed metal, even the net's own, so the segment that
# serves as the pin leaves the net's special wiring while it is one.
proc open_anchor {net anchor} {
    lassign $anchor layer x0 y0 x1 y1
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer && [$box xMin] == $x0 &&
                    [$box yMin] == $y0 && [$box xMax] == $x1 && [$box yMax] == $y1} {
                odb::dbSBox_destroy $box
                break
            }
        }
    }
    set pin [odb::dbBTerm_create $net eco_anchor_[$net getName]]
    $pin setIoType INOUT
    set pin_shape [odb::dbBPin_create $pin]
    odb::dbBox_create $pin_shape [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    $pin_shape setPlacementStatus FIRM
}

proc close_anchor {net anchor} {
    odb::dbBTerm_destroy [[$net getBlock] findBTerm eco_anchor_[$net getName]]
    lassign $anchor layer x0 y0 x1 y1
    odb::dbSBox_create [lindex [$net getSWires] 0] [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1 NONE
}

# Take a pin out of its net for this session and note it
proc cut_pin {name term} {
    global cut_pins
    set box [$term getBBox]
    lappend cut_pins [list $name [$term getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    $term disconnect
}

# Group each extended net's new pins by the segment of its old wire nearest to them
# The old wiring becomes the net's own special wiring, which the router leaves in place, and
# the old pins leave the net in this session only. Each group of new pins is then joined, one
# group a pass, to a pin drawn on its segment, which the patched design still holds. Only the
# first group's pins stay on the net for the first pass.
set cut_pins {}
set groups [dict create]
dict for {name entry} $routing {
    lassign $entry action new_pins
    if {$action ne "extend"} {
        continue
    }
    set net [$block findNet $name]
    set anchors [dict create]
    foreach pin $new_pins {
        lassign [pin_centre [$block findITerm $pin]] x y
        set anchor [nearest_segment [$net getWire] $x $y [lrange $eco_layers 2 end]]
        if {![llength $anchor]} {
            error "extended net $name has no wire segment on the ECO's layers"
        }
        dict lappend anchors $anchor $pin
    }
    wire_to_special $net {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        if {[$term getName] ni $new_pins} {
            cut_pin $name $term
        }
    }
    dict set groups $name [lmap {anchor pins} $anchors {list $anchor $pins}]
    foreach group [lrange [dict get $groups $name] 1 end] {
        foreach pin [lindex $group 1] {
            [$block findITerm $pin] disconnect
        }
    }
    puts "eco: extending $name from [dict size $anchors] segments of its old wire"
}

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
proc repair_rounds {pass} {
    global block changed eco_dir eco_rounds eco_bottom_layer eco_top_layer drc_report bins corner_space \
        margin v1_layer v1_corner_spacing
    set blockages {}
    for {set round 1} {$round <= $eco_rounds} {incr round} {
        lassign [real_violations $drc_report] violations violating
        set conflicts [corner_conflicts $changed $bins $corner_space]
        puts "eco: pass $pass round $round, $violations violations of changed nets and [llength $conflicts] V1\
 cuts within $v1_corner_spacing um of a rail stack's open cut edge"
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
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            puts "eco: rerouting $name"
        }
        global_route -end_incremental
        set drc_report $eco_dir/route_drc_${pass}_$round.rpt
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
}

# Route the changed nets on the ECO's layers, one group of each extended net's new pins a pass
# After each pass an extended net's new wire joins its special wiring and its pins leave the
# net, and the next group's pins join it with a pin on their own segment.
set eco_range $eco_bottom_layer-$eco_top_layer
set_routing_layers -signal $eco_range
set_global_routing_layer_adjustment $eco_range $route_adjustment
set bins [grid_cut_edges $block]
set corner_space [ord::microns_to_dbu $v1_corner_spacing]
set margin [ord::microns_to_dbu 0.03]
set v1_layer [[ord::get_db_tech] findLayer V1]
set branches [dict create]
set passes [tcl::mathfunc::max 1 {*}[lmap {name list} $groups {llength $list}]]
for {set pass 1} {$pass <= $passes} {incr pass} {
    dict for {name list} $groups {
        if {$pass <= [llength $list]} {
            set net [$block findNet $name]
            lassign [lindex $list [expr {$pass - 1}]] anchor pins
            foreach pin $pins {
                [$block findITerm $pin] connect $net
            }
            open_anchor $net $anchor
        }
    }
    set drc_report $eco_dir/route_drc_$pass.rpt
    if {$pass == 1} {
        global_route -congestion_iterations $route_iterations -verbose
    } else {
        global_route -start_incremental
        global_route -end_incremental
    }
    detailed_route -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer \
        -output_drc $drc_report -verbose [expr {$pass == 1}]
    repair_rounds $pass
    lassign [real_violations $drc_report] violations violating all
    puts "eco: pass $pass of $passes, $all DRC violations in [file tail $drc_report], [expr {$all - $violations}]\
 of them between an extended net's old wiring and its own cut-off pins"

    # Fix the new wire of each net that has another group to come
    # A net's last new wire stays open to the later passes, which may route it again, and is
    # taken with the other changed nets at the end.
    dict for {name list} $groups {
        if {$pass >= [llength $list]} {
            continue
        }
        set net [$block findNet $name]
        if {[$net getWire] eq "NULL"} {
            error "extended net $name has no route in pass $pass"
        }
        foreach layer [wire_layers [$net getWire]] {
            if {$layer ni $eco_layers} {
                error "extended net $name left the ECO's layers on $layer"
            }
        }
        dict lappend branches $name [wire_ops [$net getWire]]
        lassign [lindex $list [expr {$pass - 1}]] anchor pins
        wire_to_special $net {}
        close_anchor $net $anchor
        foreach pin $pins {
            cut_pin $name [$block findITerm $pin]
        }
    }
}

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
    set name [$net getName]
    set ops [wire_ops [$net getWire]]
    if {[dict exists $branches $name]} {
        set ops [concat {*}[dict get $branches $name] $ops]
    }
    puts $file [list $name $ops]
}
close $file
write_def $eco_dir/tbm_scratch.def
puts "eco: changed nets routed"
