# Routing ECO of tbm

source flow/setup.tcl
source flow/lib.tcl
set ::clock_tree_built 1
load_stage recover {slow fast}
set_dont_use $dont_use_cells
source flow/v1_corners.tcl

# Reroute each net with such a via, with a V1 blockage over the via's place
# The blockages of earlier rounds stay until the last round, because a net rerouted with only
# the new ones in place can return to a place that an earlier round blocked.
set bins [grid_edges]
set margin [ord::microns_to_dbu 0.03]
lassign [split $signal_layers -] bottom_layer top_layer
proc reroute_conflicts {bins pass} {
    global block v1_layer margin eco_rounds v1_corner_spacing bottom_layer top_layer reports_dir
    set blockages {}
    for {set round 1} {$round <= $eco_rounds} {incr round} {
        set conflicts [corner_conflicts $bins]
        puts "flow: ECO pass $pass round $round, [llength $conflicts] signal V1 cuts within $v1_corner_spacing um of a rail stack's uncapped cut edge"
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
            puts "flow: rerouting $name"
        }
        global_route -end_incremental
        detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
            -output_drc $reports_dir/eco_drc_${pass}_$round.rpt -verbose 0
    }
    foreach blockage $blockages {
        odb::dbObstruction_destroy $blockage
    }
}

# Move the cells whose pin is entered only beside a stack's cut edge, or whose own V1 lies there
# A few pins beside a rail stack have no other access point, so the blockages cannot move their
# vias, and no reroute moves a cell's own V1. The nets of every cell that moves are routed again,
# and the next pass reroutes what the move brought.
for {set pass 1} {$pass <= $eco_rounds} {incr pass} {
    reroute_conflicts $bins $pass
    set conflicts [corner_conflicts $bins]
    set cell_hits [cell_conflicts $bins]
    puts "flow: ECO pass $pass, [llength $conflicts] signal V1 cuts and [llength $cell_hits] V1 shapes of cells left beside a rail stack's cut edge"
    if {![llength $conflicts] && ![llength $cell_hits]} {
        break
    }
    set targets [cell_targets $bins $cell_hits]
    foreach conflict $conflicts {
        lassign $conflict net cut
        lassign $cut x0 y0 x1 y1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set box [$iterm getBBox]
            if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
                continue
            }
            if {[$inst getPlacementStatus] eq "PLACED"} {
                dict set targets [$inst getName] [list $inst [expr {$x0 < [nearest_edge $bins $x0 $y0] ? -1 : 1}]]
            }
        }
    }
    global_route -start_incremental
    set moved [move_off_stacks $targets $pass]
    foreach name $moved {
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $reports_dir/eco_move_drc_$pass.rpt -verbose 0
    puts "flow: ECO pass $pass moved [llength $moved] cells for [dict size $targets] targets"
}
reroute_conflicts $bins last
set conflicts [corner_conflicts $bins]
set cell_hits [cell_conflicts $bins]
if {[llength $conflicts] || [llength $cell_hits]} {
    error "[llength $conflicts] signal V1 cuts and [llength $cell_hits] V1 shapes of cells still meet a rail stack's cut corner after $eco_rounds passes"
}

# Check and save
check_antennas -report_file $reports_dir/eco_antennas.rpt
check_placement -verbose
save_stage eco
puts "flow: ECO done"
