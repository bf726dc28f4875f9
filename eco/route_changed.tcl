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
    wire_to_special $net
    $net setSpecial
    incr held
}
puts "eco: $held nets held as special wiring"

# Cut each extended net down to its new pins and the old pin nearest to them
# The old wiring becomes the net's own special wiring, which the router leaves in place and
# does not keep its distance from. The other old pins leave the net in this session only, so
# the router joins the new pins to the old wiring at that one pin.
set cut_pins {}
dict for {name entry} $routing {
    lassign $entry action new_pins
    if {$action ne "extend"} {
        continue
    }
    set net [$block findNet $name]
    wire_to_special $net
    set points [lmap pin $new_pins {pin_centre [$block findITerm $pin]}]
    set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set anchor {}
    set anchor_distance {}
    set old_terms [lmap iterm [$net getITerms] {
        if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $new_pins} continue
        set iterm
    }]
    foreach term [concat $old_terms [$net getBTerms]] {
        lassign [pin_centre $term] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$anchor eq "" || $distance < $anchor_distance} {
            set anchor $term
            set anchor_distance $distance
        }
    }
    foreach term [concat $old_terms [$net getBTerms]] {
        if {$term ne $anchor} {
            set box [$term getBBox]
            lappend cut_pins [list $name [$term getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            $term disconnect
        }
    }
    puts [format "eco: extending %s from %s, %.2f um from its new pins" $name [$anchor getName] \
        [ord::dbu_to_microns $anchor_distance]]
}

# Route the changed nets on the ECO's layers
set eco_range $eco_bottom_layer-$eco_top_layer
set_routing_layers -signal $eco_range
set_global_routing_layer_adjustment $eco_range $route_adjustment
global_route -congestion_iterations $route_iterations -verbose
set drc_report $eco_dir/route_drc.rpt
detailed_route -bottom_routing_layer $eco_bottom_layer -top_routing_layer $eco_top_layer \
    -output_drc $drc_report -verbose 1

# Repair V1 corners next to the rail stacks on the changed nets
# Each round reroutes the nets with a V1 blockage over every offending cut, and the blockages of
# earlier rounds stay so that a net cannot return to a place blocked before.
set bins [grid_cut_edges $block]
set corner_space [ord::microns_to_dbu $v1_corner_spacing]
set margin [ord::microns_to_dbu 0.03]
set v1_layer [[ord::get_db_tech] findLayer V1]
set blockages {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set conflicts [corner_conflicts $changed $bins $corner_space]
    puts "eco: V1 round $round, [llength $conflicts] cuts of changed nets within $v1_corner_spacing um of a rail stack's open cut edge"
    if {![llength $conflicts]} {
        break
    }
    set nets [dict create]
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
    set drc_report $eco_dir/route_drc_v1_$round.rpt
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

# Count the router's violations after its last run
# A violation between an extended net's old wiring and one of its own old pins, at that pin,
# comes only from the pins cut off in this session and is counted apart.
set report [open $drc_report]
set violations [regexp -all -inline {violation type: [^\n]*\n\s*srcs: [^\n]*\n\s*bbox = [^\n]*} [read $report]]
close $report
set apart 0
foreach violation $violations {
    regexp {srcs: ([^\n]*)} $violation -> sources
    regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $violation -> x0 y0 x1 y1
    lassign [lmap value [list $x0 $y0 $x1 $y1] {ord::microns_to_dbu $value}] x0 y0 x1 y1
    foreach pin $cut_pins {
        lassign $pin net term px0 py0 px1 py1
        set others 0
        foreach source [regexp -all -inline {\S+} $sources] {
            if {$source ni [list net:$net iterm:$term]} {
                incr others
            }
        }
        if {!$others && $x0 <= $px1 && $px0 <= $x1 && $y0 <= $py1 && $py0 <= $y1} {
            incr apart
            break
        }
    }
}
puts "eco: [llength $violations] DRC violations in [file tail $drc_report],\
 $apart of them between an extended net's old wiring and its own cut-off pins"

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
