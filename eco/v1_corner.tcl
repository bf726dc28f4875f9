# V1 corners next to the grid's rail stacks

# Return the V1 cut boxes of a via placed at a point
proc v1_cuts {via x y} {
    set cuts {}
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getName] eq "V1"} {
            lappend cuts [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return $cuts
}

# Collect the outer cut edges of every V1 row of the grid, binned by micron
# Only the two outer edges of a rail stack's cut row lack the M2 end cap that the deck asks for.
proc grid_cut_edges {block} {
    set bins [dict create]
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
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
                foreach {edge side} [list $left -1 $right 1] {
                    dict lappend bins [list [expr {$edge / 1000}] [expr {$y0 / 1000}]] [list $edge $y0 $y1 $side]
                }
            }
        }
    }
    return $bins
}

# Find the V1 cuts of some nets that lie within the corner spacing of an uncapped grid edge
proc corner_conflicts {nets bins spacing} {
    set found {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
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
                if {[near_grid_edge $cut $bins $spacing]} {
                    lappend found [list $net $cut]
                }
            }
        }
    }
    return $found
}

proc near_grid_edge {cut bins spacing} {
    lassign $cut x0 y0 x1 y1
    for {set bx [expr {$x0 / 1000 - 1}]} {$bx <= $x0 / 1000 + 1} {incr bx} {
        for {set by [expr {$y0 / 1000 - 1}]} {$by <= $y0 / 1000 + 1} {incr by} {
            if {![dict exists $bins [list $bx $by]]} {
                continue
            }
            foreach edge [dict get $bins [list $bx $by]] {
                lassign $edge ex ey0 ey1 side
                set dx [expr {$side < 0 ? $ex - $x1 : $x0 - $ex}]
                set dy [expr {max(0, $y0 - $ey1, $ey0 - $y1)}]
                if {$dx >= 0 && $dx * $dx + $dy * $dy < $spacing * $spacing} {
                    return 1
                }
            }
        }
    }
    return 0
}
