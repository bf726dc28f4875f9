# Metal-only ECO library

# Layers that the changed nets may use
set eco_bottom_layer M2
set eco_top_layer M5
set eco_layers {M1 V1 M2 V2 M3 V3 M4 V4 M5}

# Read a JSON file into a dict
# The layout tool's own Tcl may not know the system's packages, so its search path is added.
proc read_json {path} {
    if {[catch {package require json}]} {
        lappend ::auto_path {*}[exec tclsh << {puts $auto_path}]
        package require json
    }
    set file [open $path]
    set text [read $file]
    close $file
    return [json::json2dict $text]
}

# Return the centre of an instance or of an instance pin
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Record every instance's master, place, orientation and status
proc placement_snapshot {block} {
    set snapshot [dict create]
    foreach inst [$block getInsts] {
        dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $snapshot
}

# List the differences between two snapshots
proc compare_placement {before after} {
    set differences {}
    dict for {name cell} $before {
        if {![dict exists $after $name]} {
            lappend differences "$name removed"
        } elseif {[dict get $after $name] ne $cell} {
            lappend differences "$name changed from {$cell} to {[dict get $after $name]}"
        }
    }
    dict for {name cell} $after {
        if {![dict exists $before $name]} {
            lappend differences "$name added as {$cell}"
        }
    }
    return $differences
}

# Return the layers of a via, cut and metals
proc via_layers {via} {
    set layers {}
    foreach box [$via getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $layers} {
            lappend layers $layer
        }
    }
    return $layers
}

# Return the layers that a wire's shapes lie on
proc wire_layers {wire} {
    set layers {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            set found [via_layers $via]
        } else {
            set found [list [[$shape getTechLayer] getName]]
        }
        foreach layer $found {
            if {$layer ni $layers} {
                lappend layers $layer
            }
        }
    }
    return $layers
}

# Read the changed nets that need routing, as a dict of name to action and new pins
proc routed_changed_nets {path} {
    set nets [dict create]
    set file [open $path]
    while {[gets $file line] >= 0} {
        if {[string match #* $line]} {
            continue
        }
        lassign [regexp -all -inline {\S+} $line] name kind action terms layers new_pins
        if {$action in {route extend}} {
            dict set nets $name [list $action [expr {$new_pins eq "-" ? {} : [split $new_pins ,]}]]
        }
    }
    close $file
    return $nets
}

# Return a wire as a list of operations that name layers and vias, so that it can be
# rebuilt in another session
proc wire_ops {wire} {
    set ops {}
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch -- $op \
            $odb::dbWireDecoder_PATH {
                lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]]
            } $odb::dbWireDecoder_JUNCTION {
                lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType]]
            } $odb::dbWireDecoder_POINT {
                lappend ops [list point {*}[$decoder getPoint] [$decoder getJunctionId]]
            } $odb::dbWireDecoder_POINT_EXT {
                lassign [$decoder getPoint_ext] x y ext
                lappend ops [list point $x $y [$decoder getJunctionId] $ext]
            } $odb::dbWireDecoder_TECH_VIA {
                lappend ops [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]]
            } $odb::dbWireDecoder_VIA {
                lappend ops [list via [[$decoder getVia] getName] [$decoder getJunctionId]]
            } $odb::dbWireDecoder_RECT {
                lappend ops [list rect {*}[$decoder getRect]]
            } $odb::dbWireDecoder_ITERM {
                set iterm [$decoder getITerm]
                lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
            } $odb::dbWireDecoder_BTERM {
                lappend ops [list bterm [[$decoder getBTerm] getName]]
            } default {
                error "wire of [[$wire getNet] getName] holds operation $op, which the ECO does not copy"
            }
    }
    return $ops
}

# Build a net's wire from lists of operations, each with its own junction numbers
# The decoder reports the first point of a path that starts at a junction, so that point
# opens the path at the mapped junction instead of being added again.
proc build_wire {net args} {
    set block [$net getBlock]
    set tech [[$block getDataBase] getTech]
    set wire [odb::dbWire_create $net]
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach ops $args {
        set ids [dict create]
        set junction {}
        foreach op $ops {
            switch -- [lindex $op 0] {
                path {
                    $encoder newPath [$tech findLayer [lindex $op 1]] [lindex $op 2]
                }
                junction {
                    set junction [list [dict get $ids [lindex $op 1]] [lindex $op 2]]
                }
                point {
                    lassign $op - x y id ext
                    if {[llength $junction]} {
                        $encoder newPath {*}$junction
                        dict set ids $id [lindex $junction 0]
                        set junction {}
                    } elseif {$ext ne ""} {
                        dict set ids $id [$encoder addPoint $x $y $ext 0]
                    } else {
                        dict set ids $id [$encoder addPoint $x $y]
                    }
                }
                tech_via {
                    dict set ids [lindex $op 2] [$encoder addTechVia [$tech findVia [lindex $op 1]]]
                }
                via {
                    set via [$block findVia [lindex $op 1]]
                    if {$via eq "NULL"} {
                        error "via [lindex $op 1] of [$net getName] is not defined in the design"
                    }
                    dict set ids [lindex $op 2] [$encoder addVia $via]
                }
                rect {
                    $encoder addRect {*}[lrange $op 1 4]
                }
                iterm {
                    $encoder addITerm [[$block findInst [lindex $op 1]] findITerm [lindex $op 2]]
                }
                bterm {
                    $encoder addBTerm [$block findBTerm [lindex $op 1]]
                }
            }
        }
    }
    $encoder end
    return $wire
}

# Drop the junction numbers from a wire's operations, which differ between two copies
proc wire_geometry {ops} {
    lmap op $ops {
        switch -- [lindex $op 0] {
            point {list point {*}[lrange $op 1 2] {*}[lrange $op 4 end]}
            tech_via - via {lrange $op 0 1}
            junction {list junction [lindex $op 2]}
            default {set op}
        }
    }
}

# Turn a net's wire into special wiring of the same net, leaving out one box if given
proc wire_to_special {net left_out} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
            continue
        }
        set box [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {$box ne $left_out} {
            odb::dbSBox_create $swire [$shape getTechLayer] {*}[lrange $box 1 end] NONE
        }
    }
    odb::dbWire_destroy $wire
}

# Return the wire segment on some layers nearest to a point, as {layer x0 y0 x1 y1}
proc nearest_segment {wire x y layers} {
    set best {}
    set best_distance {}
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ni $layers} {
            continue
        }
        set dx [expr {max(0, [$shape xMin] - $x, $x - [$shape xMax])}]
        set dy [expr {max(0, [$shape yMin] - $y, $y - [$shape yMax])}]
        if {$best eq "" || $dx + $dy < $best_distance} {
            set best [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            set best_distance [expr {$dx + $dy}]
        }
    }
    return $best
}

# Split a wire's operations into its paths, each with the boxes it draws as {layer x0 y0 x1 y1}
# A wire whose paths start at junctions cannot be split so and gives an empty list.
proc wire_paths {ops tech} {
    set paths {}
    foreach op $ops {
        switch -- [lindex $op 0] {
            path {
                if {[info exists current]} {
                    lappend paths [list $current $boxes]
                }
                set current [list $op]
                set boxes {}
                set layer [$tech findLayer [lindex $op 1]]
                set last {}
                continue
            }
            junction - iterm - bterm {
                return {}
            }
            point {
                lassign $op - x y - ext
                if {[llength $last]} {
                    set half [expr {[$layer getWidth] / 2}]
                    set reach [expr {$ext eq "" ? $half : $ext}]
                    lassign $last lx ly
                    lappend boxes [list [$layer getName] [expr {min($x, $lx) - ($x == $lx ? $half : $reach)}] \
                        [expr {min($y, $ly) - ($y == $ly ? $half : $reach)}] \
                        [expr {max($x, $lx) + ($x == $lx ? $half : $reach)}] \
                        [expr {max($y, $ly) + ($y == $ly ? $half : $reach)}]]
                }
                set last [list $x $y]
            }
            tech_via - via {
                set via [expr {[lindex $op 0] eq "tech_via" ? [$tech findVia [lindex $op 1]] : "NULL"}]
                if {$via eq "NULL"} {
                    return {}
                }
                lassign $last x y
                foreach box [$via getBoxes] {
                    lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] \
                        [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
                set layer [expr {[[$via getBottomLayer] getName] eq [$layer getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
            }
            rect {
                lassign $last x y
                lassign $op - dx0 dy0 dx1 dy1
                lappend boxes [list [$layer getName] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
            }
        }
        lappend current $op
    }
    if {[info exists current]} {
        lappend paths [list $current $boxes]
    }
    return $paths
}

proc boxes_touch {first second} {
    foreach a $first {
        lassign $a layer ax0 ay0 ax1 ay1
        foreach b $second {
            lassign $b other bx0 by0 bx1 by1
            if {$layer eq $other && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1} {
                return 1
            }
        }
    }
    return 0
}

# Return a terminal's pin shapes as {layer x0 y0 x1 y1}
# An instance pin's shapes are placed by the instance's orientation, and any orientation other
# than the row ones falls back to the pin's bounding box on its first layer.
proc term_boxes {term} {
    if {[string match *dbBTerm* $term]} {
        set box [$term getBBox]
        set layer [[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer]
        return [list [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
    }
    set inst [$term getInst]
    lassign [$inst getOrigin] ox oy
    set orient [$inst getOrient]
    set boxes {}
    foreach mpin [[$term getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} {
                continue
            }
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
            switch -- $orient {
                R0 {lappend boxes [list [$layer getName] [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]]}
                MX {lappend boxes [list [$layer getName] [expr {$ox + $x0}] [expr {$oy - $y1}] [expr {$ox + $x1}] [expr {$oy - $y0}]]}
                MY {lappend boxes [list [$layer getName] [expr {$ox - $x1}] [expr {$oy + $y0}] [expr {$ox - $x0}] [expr {$oy + $y1}]]}
                R180 {lappend boxes [list [$layer getName] [expr {$ox - $x1}] [expr {$oy - $y1}] [expr {$ox - $x0}] [expr {$oy - $y0}]]}
                default {
                    set whole [$term getBBox]
                    return [list [list [$layer getName] [$whole xMin] [$whole yMin] [$whole xMax] [$whole yMax]]]
                }
            }
        }
    }
    return $boxes
}

# Cut the branches of a net's wire that serve only pins it has lost
# Paths are dropped while they touch at most one other path and no old pin of the net, and the
# rest must still join every old pin. Returns the kept operations, or an error text that starts with
# "cannot".
# Return whether a path, if it is a lone via, meets kept wiring on both of its metal layers
# A via whose lower branch went with a lost pin can still touch two kept shapes on its upper
# layer, and its lower enclosure alone breaks the minimum area.
proc via_joined {paths kept neighbours i} {
    lassign [lindex $paths $i] ops boxes
    if {[llength $ops] != 3 || [lindex $ops 2 0] ni {tech_via via}} {
        return 1
    }
    foreach layer [lsort -unique [lmap box $boxes {lindex $box 0}]] {
        if {![string match M* $layer]} {
            continue
        }
        set side [lmap box $boxes {expr {[lindex $box 0] eq $layer ? $box : [continue]}}]
        set joined 0
        foreach j $neighbours {
            if {[lindex $kept $j] && [boxes_touch $side [lindex $paths $j 1]]} {
                set joined 1
                break
            }
        }
        if {!$joined} {
            return 0
        }
    }
    return 1
}

proc trim_wire {net lost_terms new_terms} {
    set tech [[[$net getBlock] getDataBase] getTech]
    set paths [wire_paths [wire_ops [$net getWire]] $tech]
    if {![llength $paths]} {
        return "cannot split the wire into paths"
    }
    set pins {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        if {$term ni $new_terms} {
            lappend pins [term_boxes $term]
        }
    }
    set lost_pins [lmap term $lost_terms {term_boxes $term}]
    set count [llength $paths]
    set neighbours [lrepeat $count {}]
    set pinned [lrepeat $count 0]
    for {set i 0} {$i < $count} {incr i} {
        set boxes [lindex $paths $i 1]
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            if {[boxes_touch $boxes [lindex $paths $j 1]]} {
                lset neighbours $i [concat [lindex $neighbours $i] $j]
                lset neighbours $j [concat [lindex $neighbours $j] $i]
            }
        }
        foreach pin $pins {
            if {[boxes_touch $boxes $pin]} {
                lset pinned $i 1
            }
        }
    }

    # Hold every path that draws on a layer outside the ECO's, so that those layers stay whole
    # and a branch that served only a lost pin keeps its upper part as a stub. The paths that
    # touch one are held too, because a via's enclosure left alone breaks the minimum area.
    global eco_layers
    set high {}
    for {set i 0} {$i < $count} {incr i} {
        foreach box [lindex $paths $i 1] {
            if {[lindex $box 0] ni $eco_layers} {
                lappend high $i
                break
            }
        }
    }
    foreach i $high {
        lset pinned $i 1
        foreach j [lindex $neighbours $i] {
            lset pinned $j 1
        }
    }

    # Drop the lone vias onto lost pins, then loose ends until none is left
    # A via in the middle of a run of wire is dropped with its pin, and the wires on either side
    # still overlap at their ends.
    set kept [lrepeat $count 1]
    for {set i 0} {$i < $count} {incr i} {
        set ops [lindex $paths $i 0]
        if {[llength $ops] == 3 && [lindex $ops 2 0] in {tech_via via}} {
            foreach pin $lost_pins {
                if {[boxes_touch [lindex $paths $i 1] $pin]} {
                    lset kept $i 0
                }
            }
        }
    }
    set dropped 1
    while {$dropped} {
        set dropped 0
        for {set i 0} {$i < $count} {incr i} {
            if {![lindex $kept $i] || [lindex $pinned $i]} {
                continue
            }
            set live 0
            foreach j [lindex $neighbours $i] {
                incr live [lindex $kept $j]
            }
            if {$live <= 1 || ![via_joined $paths $kept [lindex $neighbours $i] $i]} {
                lset kept $i 0
                set dropped 1
            }
        }
    }

    # Check that the kept paths join every pin and leave the lost pins alone
    set reached {}
    set queue {}
    for {set i 0} {$i < $count} {incr i} {
        if {[lindex $kept $i]} {
            set queue [list $i]
            break
        }
    }
    while {[llength $queue]} {
        set queue [lassign $queue i]
        if {$i in $reached} {
            continue
        }
        lappend reached $i
        foreach j [lindex $neighbours $i] {
            if {[lindex $kept $j] && $j ni $reached} {
                lappend queue $j
            }
        }
    }
    foreach pin $pins {
        set joined 0
        foreach i $reached {
            if {[boxes_touch [lindex $paths $i 1] $pin]} {
                set joined 1
                break
            }
        }
        if {!$joined} {
            return "cannot keep a pin joined"
        }
    }
    if {[llength $reached] != [tcl::mathop::+ {*}$kept]} {
        return "cannot keep the wire in one piece"
    }
    foreach pin $lost_pins {
        foreach i $reached {
            if {[boxes_touch [lindex $paths $i 1] $pin]} {
                return "cannot leave a lost pin"
            }
        }
    }
    set ops {}
    foreach i $reached {
        lappend ops {*}[lindex $paths $i 0]
    }
    return [list $ops [expr {$count - [llength $reached]}]]
}

# Return the pins of a net that its wire does not join to its first pin
# Paths join where their boxes touch on a layer, and a pin joins the paths that touch its shapes.
proc open_pins {net} {
    set tech [[[$net getBlock] getDataBase] getTech]
    set terms [concat [$net getITerms] [$net getBTerms]]
    set nodes [lmap path [wire_paths [wire_ops [$net getWire]] $tech] {lindex $path 1}]
    set names {}
    foreach term $terms {
        lappend nodes [term_boxes $term]
        lappend names [$term getName]
    }
    set first [expr {[llength $nodes] - [llength $terms]}]
    set reached [list $first]
    set queue [list $first]
    while {[llength $queue]} {
        set queue [lassign $queue i]
        for {set j 0} {$j < [llength $nodes]} {incr j} {
            if {$j ni $reached && [boxes_touch [lindex $nodes $i] [lindex $nodes $j]]} {
                lappend reached $j
                lappend queue $j
            }
        }
    }
    set open {}
    for {set k 0} {$k < [llength $terms]} {incr k} {
        if {[expr {$first + $k}] ni $reached} {
            lappend open [lindex $names $k]
        }
    }
    return $open
}

# Split the straight segments of a wire at the points where another wire meets them
# An extractor that reads the layout from DEF joins two paths only where they share a point, so
# a new wire that lands in the middle of an old segment would be left out of the net's
# parasitics. Each segment is cut at every such point, which leaves its shapes as they were.
proc split_segments {ops other_ops tech} {
    set points {}
    set layer {}
    set last {}
    foreach op $other_ops {
        switch -- [lindex $op 0] {
            path {
                set layer [lindex $op 1]
            }
            point {
                set last [lrange $op 1 2]
                lappend points [list $layer {*}$last]
            }
            tech_via {
                set via [$tech findVia [lindex $op 1]]
                set bottom [[$via getBottomLayer] getName]
                set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
                lappend points [list $layer {*}$last]
            }
        }
    }
    set result {}
    set index 0
    set count [llength $ops]
    set id 1000000000
    while {$index < $count} {
        set op [lindex $ops $index]
        set next [lrange $ops [expr {$index + 1}] [expr {$index + 2}]]
        set after [lindex $ops [expr {$index + 3}] 0]
        if {[lindex $op 0] ne "path" || [llength $next] != 2 || [lindex $next 0 0] ne "point" ||
                [lindex $next 1 0] ne "point" || $after ni {path {}}} {
            lappend result $op
            incr index
            continue
        }
        lassign [lindex $next 0] - x0 y0
        lassign [lindex $next 1] - x1 y1
        set cuts {}
        foreach point $points {
            lassign $point layer x y
            if {$layer ne [lindex $op 1] || [list $x $y] in [list [list $x0 $y0] [list $x1 $y1]]} {
                continue
            }
            if {($x0 == $x1 && $x == $x0 && $y > min($y0, $y1) && $y < max($y0, $y1)) ||
                    ($y0 == $y1 && $y == $y0 && $x > min($x0, $x1) && $x < max($x0, $x1))} {
                lappend cuts [list $x $y [expr {abs($x - $x0) + abs($y - $y0)}]]
            }
        }
        if {![llength $cuts]} {
            lappend result $op {*}$next
            incr index 3
            continue
        }
        set start [lindex $next 0]
        foreach cut [lsort -unique -integer -index 2 $cuts] {
            lassign $cut x y
            lappend result $op $start [list point $x $y [incr id]]
            set start [list point $x $y [incr id]]
        }
        lappend result $op $start [lindex $next 1]
        incr index 3
    }
    return $result
}

# Order a new wire's paths so that each one starts where the wiring before it already reaches
# An extractor that reads the layout from DEF joins a path only to the points written before
# it, so new paths that join the old wire are written outward from it. A segment is turned
# around, and a via entered from its other layer, where that gives it a known start. Paths that
# reach nothing known keep their order at the end.
proc order_paths {old_ops new_ops tech} {
    set known [dict create]
    set result $old_ops
    foreach path [wire_paths $old_ops $tech] {
        foreach {key -} [path_points [lindex $path 0] $tech] {
            dict set known $key 1
        }
    }
    set waiting [lmap path [wire_paths $new_ops $tech] {lindex $path 0}]
    set progress 1
    while {$progress && [llength $waiting]} {
        set progress 0
        set still {}
        foreach ops $waiting {
            set start {}
            foreach {key entry} [path_points $ops $tech] {
                if {[dict exists $known $key]} {
                    set start $entry
                    break
                }
            }
            if {$start eq ""} {
                lappend still $ops
                continue
            }
            set ops [start_path $ops $start $tech]
            lappend result {*}$ops
            foreach {key -} [path_points $ops $tech] {
                dict set known $key 1
            }
            set progress 1
        }
        set waiting $still
    }
    foreach ops $waiting {
        lappend result {*}$ops
    }
    return $result
}

# Return the points of a simple path as pairs of "layer x y" and {layer x y}
proc path_points {ops tech} {
    set layer [lindex $ops 0 1]
    set points {}
    foreach op [lrange $ops 1 end] {
        switch -- [lindex $op 0] {
            point {
                set last [lrange $op 1 2]
                lappend points "$layer $last" [list $layer {*}$last]
            }
            tech_via {
                set via [$tech findVia [lindex $op 1]]
                foreach side [list [$via getBottomLayer] [$via getTopLayer]] {
                    lappend points "[$side getName] $last" [list [$side getName] {*}$last]
                }
            }
        }
    }
    return $points
}

# Rewrite a simple path to start at one of its points
proc start_path {ops start tech} {
    lassign $start layer x y
    lassign $ops head first second
    if {[llength $ops] == 3 && [lindex $second 0] eq "point" && [lrange $first 1 2] ne [list $x $y]} {
        return [list $head $second $first]
    }
    if {[llength $ops] == 3 && [lindex $second 0] eq "tech_via" && $layer ne [lindex $head 1]} {
        return [list [lreplace $head 1 1 $layer] $first $second]
    }
    return $ops
}

# Drop the paths of a new wire that lie wholly within the old wire
# The router draws over the segment that served as its pin, and the extractor that reads the
# layout from DEF leaves a net open where two of its paths repeat each other.
proc drop_covered {old_ops new_ops tech} {
    set old_boxes {}
    foreach path [wire_paths $old_ops $tech] {
        lappend old_boxes {*}[lindex $path 1]
    }
    set kept {}
    foreach path [wire_paths $new_ops $tech] {
        lassign $path ops boxes
        set covered [expr {[llength $boxes] > 0}]
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            set inside 0
            foreach old $old_boxes {
                lassign $old other ox0 oy0 ox1 oy1
                if {$layer eq $other && $x0 >= $ox0 && $y0 >= $oy0 && $x1 <= $ox1 && $y1 <= $oy1} {
                    set inside 1
                    break
                }
            }
            if {!$inside} {
                set covered 0
                break
            }
        }
        if {!$covered} {
            lappend kept {*}$ops
        }
    }
    return $kept
}
