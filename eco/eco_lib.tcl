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

# Turn a net's wire into special wiring of the same net
proc wire_to_special {net} {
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
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                [$shape xMax] [$shape yMax] NONE
        }
    }
    odb::dbWire_destroy $wire
}
