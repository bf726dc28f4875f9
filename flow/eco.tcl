# Routing ECO of tbm

source flow/setup.tcl
source flow/lib.tcl
set ::clock_tree_built 1
load_stage recover {slow fast}
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set v1_layer [$tech findLayer V1]
set corner_space [ord::microns_to_dbu $v1_corner_spacing]

# Return the V1 cut boxes of a via at a point
proc v1_cuts {via x y} {
    global v1_layer
    set cuts {}
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] eq $v1_layer} {
            lappend cuts [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return $cuts
}

# Collect the outer edges of the grid's V1 cut rows, in 1 um bins
# The M2 pad of a rail stack ends 2 nm past its outermost cuts, so only those two edges of each
# row lack the M2 end cap that the rule deck asks of a V1 cut near another.
proc grid_edges {} {
    global block
    set bins [dict create]
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    continue
                }
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] x y
                set cuts [lsort -integer -index 0 [v1_cuts $via $x $y]]
                if {![llength $cuts]} {
                    continue
                }
                lassign [lindex $cuts 0] left y0 - y1
                lassign [lindex $cuts end] - - right -
                foreach edge [list [list $left $y0 $y1 -1] [list $right $y0 $y1 1]] {
                    dict lappend bins [list [expr {[lindex $edge 0] / 1000}] [expr {$y0 / 1000}]] $edge
                }
            }
        }
    }
    return $bins
}

# Find the signal vias whose V1 cut lies closer than the deck allows to an uncapped grid cut edge
# The technology LEF gives the router no such rule for V1, and the rule deck wants 30 nm
# between cuts without an M2 end cap, so a pin access beside a rail stack can break it.
proc corner_conflicts {bins} {
    global block corner_space
    set found {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op != $odb::dbWireDecoder_TECH_VIA} {
                continue
            }
            lassign [$decoder getPoint] x y
            foreach cut [v1_cuts [$decoder getTechVia] $x $y] {
                lassign $cut sx0 sy0 sx1 sy1
                set hit 0
                for {set bx [expr {$sx0 / 1000 - 1}]} {$bx <= $sx0 / 1000 + 1 && !$hit} {incr bx} {
                    for {set by [expr {$sy0 / 1000 - 1}]} {$by <= $sy0 / 1000 + 1 && !$hit} {incr by} {
                        if {![dict exists $bins [list $bx $by]]} {
                            continue
                        }
                        foreach edge [dict get $bins [list $bx $by]] {
                            lassign $edge ex ey0 ey1 side
                            set dx [expr {$side < 0 ? $ex - $sx1 : $sx0 - $ex}]
                            set dy [expr {max(0, $sy0 - $ey1, $ey0 - $sy1)}]
                            if {$dx >= 0 && $dx * $dx + $dy * $dy < $corner_space * $corner_space} {
                                set hit 1
                                break
                            }
                        }
                    }
                }
                if {$hit} {
                    lappend found [list $net $cut]
                }
            }
        }
    }
    return $found
}

# Return the x of the grid cut edge nearest to a point
proc nearest_edge {bins x y} {
    set best_x $x
    set best_distance -1
    for {set bx [expr {$x / 1000 - 1}]} {$bx <= $x / 1000 + 1} {incr bx} {
        for {set by [expr {$y / 1000 - 1}]} {$by <= $y / 1000 + 1} {incr by} {
            if {![dict exists $bins [list $bx $by]]} {
                continue
            }
            foreach edge [dict get $bins [list $bx $by]] {
                set distance [expr {abs([lindex $edge 0] - $x)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best_distance $distance
                    set best_x [lindex $edge 0]
                }
            }
        }
    }
    return $best_x
}

# Reroute each net with such a via, with a V1 blockage over the via's place
# The blockages of earlier rounds stay until the last round, because a net rerouted with only
# the new ones in place can return to a place that an earlier round blocked.
set bins [grid_edges]
set margin [ord::microns_to_dbu 0.03]
set blockages {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set conflicts [corner_conflicts $bins]
    puts "flow: ECO round $round, [llength $conflicts] signal V1 cuts within $v1_corner_spacing um of a rail stack's uncapped cut edge"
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
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $reports_dir/eco_drc_$round.rpt -verbose 0
}
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}

# Move the cells whose pin is entered only beside a stack's cut edge
# A few pins beside a rail stack have no other access point, so the blockages above cannot
# move their vias. Such a cell moves two sites away from the stack with every other cell
# locked, and its nets are routed again.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [split $signal_layers -] bottom_layer top_layer
set conflicts [corner_conflicts $bins]
for {set round 1} {[llength $conflicts] && $round <= $eco_rounds} {incr round} {
    set moved [dict create]
    foreach conflict $conflicts {
        lassign $conflict net cut
        lassign $cut x0 y0 x1 y1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set box [$iterm getBBox]
            if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
                continue
            }
            if {[dict exists $moved [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} {
                continue
            }
            set edge_x [nearest_edge $bins $x0 $y0]
            set step [expr {($x0 < $edge_x ? -2 : 2) * $site_width}]
            dict set moved [$inst getName] [list $inst $step]
        }
    }
    if {![dict size $moved]} {
        break
    }
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    dict for {name entry} $moved {
        lassign $entry inst step
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {$x + $step}] $y
        puts "flow: moving $name by [expr {$step / double($site_width)}] sites, away from a rail stack"
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    dict for {name entry} $moved {
        foreach iterm [[lindex $entry 0] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $reports_dir/eco_move_drc_$round.rpt -verbose 0
    set conflicts [corner_conflicts $bins]
    puts "flow: after moving [dict size $moved] cells, [llength $conflicts] signal V1 cuts beside a rail stack's cut edge"
}
if {[llength $conflicts]} {
    error "[llength $conflicts] signal V1 cuts still meet a rail stack's cut corner after $eco_rounds rounds"
}

# Check and save
check_antennas -report_file $reports_dir/eco_antennas.rpt
check_placement -verbose
save_stage eco
puts "flow: ECO done"
