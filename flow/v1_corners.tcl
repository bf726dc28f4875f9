# V1 cuts beside the grid's rail stacks

set block [ord::get_db_block]
set v1_layer [[ord::get_db_tech] findLayer V1]
set corner_space [ord::microns_to_dbu $v1_corner_spacing]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set move_window [ord::microns_to_dbu 3.0]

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

# Tell whether a V1 cut lies closer than the deck allows to an uncapped grid cut edge
# The rule deck wants 30 nm between cuts without an M2 end cap. A cut counts when it reaches
# past the edge, also when it overlaps the edge's x and lies just above or below the row, where
# the deck measures corner to corner.
proc near_edge {bins sx0 sy0 sx1 sy1} {
    global corner_space
    for {set bx [expr {$sx0 / 1000 - 1}]} {$bx <= $sx0 / 1000 + 1} {incr bx} {
        for {set by [expr {$sy0 / 1000 - 1}]} {$by <= $sy0 / 1000 + 1} {incr by} {
            if {![dict exists $bins [list $bx $by]]} {
                continue
            }
            foreach edge [dict get $bins [list $bx $by]] {
                lassign $edge ex ey0 ey1 side
                set beyond [expr {$side < 0 ? $sx0 < $ex : $sx1 > $ex}]
                set dx [expr {max(0, $side < 0 ? $ex - $sx1 : $sx0 - $ex)}]
                set dy [expr {max(0, $sy0 - $ey1, $ey0 - $sy1)}]
                if {$beyond && $dx * $dx + $dy * $dy < $corner_space * $corner_space} {
                    return 1
                }
            }
        }
    }
    return 0
}

# Find the signal vias whose V1 cut lies too near a grid cut edge
# The technology LEF gives the router no such rule for V1, so a pin access beside a rail stack
# can break it.
proc corner_conflicts {bins} {
    global block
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
                if {[near_edge $bins {*}$cut]} {
                    lappend found [list $net $cut]
                }
            }
        }
    }
    return $found
}

# Find the cells whose own V1 shapes lie too near a grid cut edge
# The scan flops carry a V1 cut in a pin, and the placer does not see the grid's cuts.
proc cell_conflicts {bins} {
    global block v1_layer
    set shapes [dict create]
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {![dict exists $shapes $name]} {
            set boxes {}
            foreach mterm [$master getMTerms] {
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        if {[$box getTechLayer] eq $v1_layer} {
                            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                        }
                    }
                }
            }
            foreach box [$master getObstructions] {
                if {[$box getTechLayer] eq $v1_layer} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            dict set shapes $name $boxes
        }
        set boxes [dict get $shapes $name]
        if {![llength $boxes]} {
            continue
        }
        set bbox [$inst getBBox]
        set x0 [$bbox xMin]
        set y0 [$bbox yMin]
        set width [$master getWidth]
        set height [$master getHeight]
        set orient [$inst getOrient]
        foreach box $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$orient in {MY R180}} {
                lassign [list [expr {$width - $bx1}] [expr {$width - $bx0}]] bx0 bx1
            }
            if {$orient in {MX R180}} {
                lassign [list [expr {$height - $by1}] [expr {$height - $by0}]] by0 by1
            }
            set cut [list [expr {$x0 + $bx0}] [expr {$y0 + $by0}] [expr {$x0 + $bx1}] [expr {$y0 + $by1}]]
            if {[near_edge $bins {*}$cut]} {
                lappend found [list $inst $cut]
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

# Move cells off the stacks' cut edges, with only their neighbours free
# A target is mirrored in place in the first round, which moves its pins, and shifted away
# from the stack by two sites more in each later round. The cells within 3 um of a target may
# move to make room, and every other cell stays locked. Returns the names of the cells moved.
proc move_off_stacks {targets round} {
    global block site_width move_window
    set areas {}
    dict for {name entry} $targets {
        set box [[lindex $entry 0] getBBox]
        lappend areas [list [expr {[$box xMin] - $move_window}] [expr {[$box yMin] - $move_window}] \
            [expr {[$box xMax] + $move_window}] [expr {[$box yMax] + $move_window}]]
    }
    set locked {}
    set places [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} {
            continue
        }
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
        set box [$inst getBBox]
        set near 0
        foreach area $areas {
            lassign $area ax0 ay0 ax1 ay1
            if {[$box xMax] >= $ax0 && [$box xMin] <= $ax1 && [$box yMax] >= $ay0 && [$box yMin] <= $ay1} {
                set near 1
                break
            }
        }
        if {!$near} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set mirrored [dict create R0 MY MY R0 MX R180 R180 MX]
    dict for {name entry} $targets {
        lassign $entry inst away
        if {$round == 1} {
            $inst setOrient [dict get $mirrored [$inst getOrient]]
        } else {
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + 2 * ($round - 1) * $away * $site_width}] $y
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set moved {}
    dict for {name place} $places {
        set inst [$block findInst $name]
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
            lappend moved $name
        }
    }
    return $moved
}

# Collect the cells to move for a list of cell hits, each away from its nearest edge
proc cell_targets {bins hits} {
    set targets [dict create]
    foreach hit $hits {
        lassign $hit inst cut
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lassign $cut x0 y0
            dict set targets [$inst getName] [list $inst [expr {$x0 < [nearest_edge $bins $x0 $y0] ? -1 : 1}]]
        }
    }
    return $targets
}
