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
        dict lappend lost [$old getName] $iterm
    }
    $iterm connect $net
    dict lappend gained [$net getName] $iterm
    foreach name [array names held_net] {
        [[$inst getBlock] findNet $name] setDoNotTouch $held_net($name)
    }
    $inst setDoNotTouch $held_inst
}

# Check that a net is held low by a tie cell
proc is_tie_net {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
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
        } elseif {$net ne "NULL" && ![is_tie_net $net]} {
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

# Choose a free spare for each gate, nearest pairs first
# Taking the nearest gate and spare of all pairs first, rather than the gates in patch order,
# keeps a gate from losing its near spare to one listed before it that had others close by.
# A gate whose nets are all new and joined only by other gates waits for them to be placed.
array set chosen {}
set waiting $gates
while {[llength $waiting]} {
    set still {}
    set pairs {}
    set taken [lmap {- inst} [array get chosen] {set inst}]
    foreach gate $waiting {
        set points [gate_points $gate]
        if {![llength $points]} {
            lappend still $gate
            continue
        }
        set cx [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
        set cy [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
        foreach inst [dict get $spares [dict get $gate type]] {
            if {$inst in $taken || ![spare_is_free $inst [dict get $gate pins]]} {
                continue
            }
            lassign [inst_centre $inst] x y
            lappend pairs [list [expr {abs($x - $cx) + abs($y - $cy)}] [dict get $gate name] $inst]
        }
    }
    if {[llength $still] == [llength $waiting]} {
        error "gates [lmap gate $still {dict get $gate name}] join no base pin, directly or through other gates"
    }
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair distance name inst
        if {[info exists chosen($name)] || $inst in $taken} {
            continue
        }
        set chosen($name) $inst
        lappend taken $inst
        puts [format "eco: gate %s on %s (%s), %.2f um from its pins' centroid" $name \
            [$inst getName] [[$inst getMaster] getName] [ord::dbu_to_microns $distance]]
    }
    foreach gate $waiting {
        if {$gate ni $still && ![info exists chosen([dict get $gate name])]} {
            error "no free spare of type [dict get $gate type] is left for gate [dict get $gate name]"
        }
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

# Clear or cut the changed nets' wiring
# A net that only gains pins keeps its wiring and is extended to the new pins in the route step.
# A net with wiring above M5 that loses pins keeps it too, so that the layers above the ECO's
# stay as they are, and loses only the branches that served the lost pins. Every other net that
# loses pins is cleared and routed anew, because its old wire can pass over a lost pin and shut
# the pin's new net out of it. A net left with fewer than two pins needs no route and stays bare.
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
    set high {}
    foreach layer $layers {
        if {$layer ni $eco_layers} {
            lappend high $layer
        }
    }
    set new_terms [expr {[dict exists $gained $name] ? [dict get $gained $name] : {}}]
    set lost_terms [expr {[dict exists $lost $name] ? [dict get $lost $name] : {}}]
    set action route
    if {$terms < 2} {
        set action bare
    } elseif {$wire ne "NULL" && ![llength $lost_terms]} {
        set action extend
    } elseif {[llength $high] && [llength $lost_terms]} {
        set trimmed [trim_wire $net $lost_terms $new_terms]
        if {[string match cannot* $trimmed]} {
            puts "eco: $name is routed anew, because the trim $trimmed"
        } else {
            lassign $trimmed ops dropped
            odb::dbWire_destroy $wire
            set wire [build_wire $net $ops]
            set action [expr {[llength $new_terms] ? "extend" : "trim"}]
            puts "eco: $name loses $dropped of its wire's paths"
        }
    }
    if {$wire ne "NULL" && $action in {route bare}} {
        odb::dbWire_destroy $wire
        foreach layer $high {
            lappend high_layers "$name ($layer)"
        }
    }
    $net clearGuides
    set new_pins [lmap iterm $new_terms {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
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
puts [format "eco: %d changed nets, %d to route, %d to extend, %d trimmed, %d bare" [llength $listing] \
    [llength [lsearch -all -index 2 $listing route]] [llength [lsearch -all -index 2 $listing extend]] \
    [llength [lsearch -all -index 2 $listing trim]] [llength [lsearch -all -index 2 $listing bare]]]
puts "eco: patch applied"
