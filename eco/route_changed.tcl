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
set changed {}
foreach name [routed_changed_nets $eco_dir/changed_nets.txt] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "changed net $name is not in the patched design"
    }
    if {[$net getWire] ne "NULL" || [llength [$net getSWires]]} {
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
    hold_as_special $net
    incr held
}
puts "eco: $held nets held as special wiring"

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
set report [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $report]]
close $report
puts "eco: $violations DRC violations in [file tail $drc_report]"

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
