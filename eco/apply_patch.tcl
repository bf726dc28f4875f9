# Patch onto spare cells

source flow/setup.tcl
source flow/lib.tcl
source eco/eco_lib.tcl
load_libraries
read_db $::env(ECO_BASE_DB)
set block [ord::get_db_block]
set eco_dir $::env(ECO_DIR)
puts "eco: read $::env(ECO_BASE_DB)"

# Read the patch
set patch [read_json $::env(ECO_PATCH)]
set gates [expr {[dict exists $patch gates] ? [dict get $patch gates] : {}}]
set moves [expr {[dict exists $patch connect] ? [dict get $patch connect] : {}}]
puts "eco: patch $::env(ECO_PATCH) has [llength $gates] gates and [llength $moves] pin moves"

# Record every cell as placed, fill included
set placed_before [placement_snapshot $block]
puts "eco: [dict size $placed_before] cells in the base"

# Collect the spares by type
set spares [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([a-z0-9]+)_([a-z0-9]+)_(\d+)$} [$inst getName] -> region type index] && $type ne "tie"} {
        dict lappend spares $type $inst
    }
}
foreach type [lsort [dict keys $spares]] {
    puts "eco: [llength [dict get $spares $type]] spares of type $type"
}

# Find or create a net of the patch
# Only names that start with eco_net_ may be new, so that a misspelt base net is caught.
set changed [dict create]
set gained [dict create]
set lost [dict create]
proc patch_net {name} {
    global block changed
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        return $net
    }
    if {![string match eco_net_* $name]} {
        error "net $name is not in the base and is not named as a new net"
    }
    set net [odb::dbNet_create $block $name]
    dict set changed $name new
    puts "eco: created net $name"
    return $net
}

# Move an instance pin to a net, clearing dont_touch for the edit
proc move_pin {iterm net} {
    global changed gained lost
    set inst [$iterm getInst]
    set old [$iterm getNet]
    if {$old ne "NULL" && [$old getName] eq [$net getName]} {
        return
    }
    set held_inst [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    foreach touched [list $old $net] {
        if {$touched eq "NULL"} {
            continue
        }
        set held_net([$touched getName]) [$touched isDoNotTouch]
        $touched setDoNotTouch 0
        if {![dict exists $changed [$touched getName]]} {
            dict set changed [$touched getName] changed
        }
    }
    if {$old ne "NULL"} {
        $iterm disconnect
        dict incr lost [$old getName]
    }
    $iterm connect $net
    dict lappend gained [$net getName] [$inst getName]/[[$iterm getMTerm] getName]
    foreach name [array names held_net] {
        [[$inst getBlock] findNet $name] setDoNotTouch $held_net($name)
    }
    $inst setDoNotTouch $held_inst
}

# Check that a spare is free for the pins that a gate uses
# Its inputs must still sit on a tie net and its outputs must drive nothing.
proc spare_is_free {inst pins} {
    dict for {pin -} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "[[$inst getMaster] getName] has no pin $pin"
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                return 0
            }
        } elseif {$net ne "NULL" && ![string match spare_*_tie_* [$net getName]]} {
            return 0
        }
    }
    return 1
}

# Return the points of the pins that a gate joins
# Base nets count only the pins of the gate's near instances where it names them, because
# a wide net would pull the centroid away from the logic that the gate serves. New nets count
# the moved pins and the spares already chosen for them.
proc gate_points {gate} {
    global block moves chosen
    set near [expr {[dict exists $gate near] ? [dict get $gate near] : {}}]
    set points {}
    dict for {pin name} [dict get $gate pins] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            foreach move $moves {
                if {[dict get $move net] eq $name} {
                    set inst [$block findInst [dict get $move inst]]
                    lappend points [pin_centre [$inst findITerm [dict get $move pin]]]
                }
            }
            continue
        }
        set found {}
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] getName] in $near} {
                lappend found [pin_centre $iterm]
            }
        }
        if {![llength $found]} {
            foreach iterm [$net getITerms] {
                lappend found [pin_centre $iterm]
            }
        }
        lappend points {*}$found
    }
    set gate_nets [dict values [dict get $gate pins]]
    foreach {other spare} [array get chosen] {
        foreach name [dict values [dict get $::gate_by_name $other pins]] {
            if {[string match eco_net_* $name] && $name in $gate_nets} {
                lappend points [inst_centre $spare]
                break
            }
        }
    }
    return $points
}

# Check the patch before any edit
set gate_by_name [dict create]
foreach gate $gates {
    set name [dict get $gate name]
    set type [dict get $gate type]
    if {![dict exists $spares $type]} {
        error "gate $name needs a spare of type $type, and the base has none"
    }
    dict set gate_by_name $name $gate
}
foreach move $moves {
    set inst [$block findInst [dict get $move inst]]
    if {$inst eq "NULL" || [$inst findITerm [dict get $move pin]] eq "NULL"} {
        error "pin move names [dict get $move inst]/[dict get $move pin], which is not in the base"
    }
}
set names [lmap move $moves {dict get $move net}]
foreach gate $gates {
    lappend names {*}[dict values [dict get $gate pins]]
}
foreach name [lsort -unique $names] {
    if {[$block findNet $name] eq "NULL" && ![string match eco_net_* $name]} {
        error "net $name is not in the base and is not named as a new net"
    }
}

# Choose the nearest free spare for each gate
# A gate whose nets are all new and joined only by other gates waits for them to be placed.
array set chosen {}
set waiting $gates
while {[llength $waiting]} {
    set still {}
    foreach gate $waiting {
        set points [gate_points $gate]
        if {![llength $points]} {
            lappend still $gate
            continue
        }
        set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        set best {}
        set best_distance {}
        set taken [lmap {- inst} [array get chosen] {set inst}]
        foreach inst [dict get $spares [dict get $gate type]] {
            if {$inst in $taken || ![spare_is_free $inst [dict get $gate pins]]} {
                continue
            }
            lassign [inst_centre $inst] x y
            set distance [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $inst
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            error "no free spare of type [dict get $gate type] is left for gate [dict get $gate name]"
        }
        set chosen([dict get $gate name]) $best
        puts [format "eco: gate %s on %s (%s), %.2f um from its pins' centroid" [dict get $gate name] \
            [$best getName] [[$best getMaster] getName] [ord::dbu_to_microns $best_distance]]
    }
    if {[llength $still] == [llength $waiting]} {
        error "gates [lmap gate $still {dict get $gate name}] join no base pin, directly or through other gates"
    }
    set waiting $still
}

# Connect the gates' pins
foreach gate $gates {
    set inst $chosen([dict get $gate name])
    dict for {pin name} [dict get $gate pins] {
        move_pin [$inst findITerm $pin] [patch_net $name]
    }
}

# Move the base pins
foreach move $moves {
    set inst [$block findInst [dict get $move inst]]
    move_pin [$inst findITerm [dict get $move pin]] [patch_net [dict get $move net]]
    puts "eco: moved [dict get $move inst]/[dict get $move pin] to [dict get $move net]"
}

# Check that no cell was added, removed, moved or changed
set differences [compare_placement $placed_before [placement_snapshot $block]]
if {[llength $differences]} {
    error "the patch changed the placement:\n[join [lrange $differences 0 19] \n]"
}
puts "eco: [dict size $placed_before] cells keep their names, masters and places"

# Clear the wiring of the changed nets
# A net that only gains pins keeps its wiring and is extended to the new pins, so that its
# wires on M6 and M7 stay. A net that keeps fewer than two pins needs no route and stays bare.
set high_layers {}
set listing {}
foreach name [lsort [dict keys $changed]] {
    set net [$block findNet $name]
    set terms [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    set wire [$net getWire]
    set layers {}
    if {$wire ne "NULL"} {
        set layers [wire_layers $wire]
    }
    set new_pins [expr {[dict exists $gained $name] ? [dict get $gained $name] : {}}]
    if {$terms < 2} {
        set action bare
    } elseif {$wire ne "NULL" && ![dict exists $lost $name]} {
        set action extend
    } else {
        set action route
    }
    if {$wire ne "NULL" && $action ne "extend"} {
        odb::dbWire_destroy $wire
        foreach layer $layers {
            if {$layer ni $eco_layers} {
                lappend high_layers "$name ($layer)"
            }
        }
    }
    $net clearGuides
    lappend listing [list $name [dict get $changed $name] $action $terms [join $layers ,] [join $new_pins ,]]
}
if {[llength $high_layers]} {
    puts "eco: WARNING wiring outside the ECO's layers is cleared on [join $high_layers {, }]"
}

# Save the patched design, the list of changed nets and the chosen spares
set listing_file [open $eco_dir/changed_nets.txt w]
puts $listing_file "# net kind action pins base_layers new_pins"
foreach row $listing {
    puts $listing_file [join [lmap field $row {expr {$field eq "" ? "-" : $field}}] " "]
}
close $listing_file
set spare_file [open $eco_dir/spares_used.txt w]
foreach gate $gates {
    set inst $chosen([dict get $gate name])
    puts $spare_file "[dict get $gate name] [$inst getName] [[$inst getMaster] getName]"
}
close $spare_file
write_db $eco_dir/tbm_patched.odb
write_def $eco_dir/tbm_patched.def
write_verilog $eco_dir/tbm_patched.v
puts "eco: [llength $listing] changed nets, [llength [lsearch -all -index 2 $listing route]] to route,\
 [llength [lsearch -all -index 2 $listing extend]] to extend"
puts "eco: patch applied"
