# Clock structure of tbm

set block [ord::get_db_block]
set core [$block getCoreArea]
proc um {dbu} { return [ord::dbu_to_microns $dbu] }
proc dbu {um} { return [ord::microns_to_dbu $um] }

# Find the bank pairs' channels and the centre channel from the macros
# A pool bank turned FN is the west bank of its pair, and its channel runs to the next bank east.
# The staging SRAMs face each other across the engine channel.
set pool_banks {}
set staging {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128"} {
        lappend pool_banks $inst
    } elseif {$master eq "fakeram7_64x256"} {
        lappend staging $inst
    }
}
set pool_banks [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $pool_banks]
set channels {}
foreach inst $pool_banks {
    if {[$inst getOrient] ne "MY"} {
        continue
    }
    set west_edge [[$inst getBBox] xMax]
    foreach other $pool_banks {
        set east_edge [[$other getBBox] xMin]
        if {[$other getOrient] eq "R0" && $east_edge >= $west_edge} {
            lappend channels [expr {($west_edge + $east_edge) / 2}]
            break
        }
    }
}
set staging [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $staging]
set centre_x [expr {([[[lindex $staging 0] getBBox] xMax] + [[[lindex $staging 1] getBBox] xMin]) / 2}]
set bank_box [[lindex $pool_banks 0] getBBox]
set band_bottom [$bank_box yMin]
set band_top [$bank_box yMax]
if {[llength $channels] != 4 || [llength $staging] != 2} {
    error "clock structure: expected four bank pairs and two staging SRAMs, found [llength $channels] and [llength $staging]"
}
set north_y [expr {($band_top + [$core yMax]) / 2}]
set south_y [expr {([$core yMin] + $band_bottom) / 2}]
set middle_y [expr {($band_bottom + $band_top) / 2}]
puts [format "clock structure: channels at x %s um, centre at x %.2f um, spines at y %.2f and %.2f um" \
    [join [lmap x $channels {format %.2f [um $x]}] ", "] [um $centre_x] [um $north_y] [um $south_y]]

# Add one clock buffer of the structure at a place in microns
set structure_insts {}
set structure_nets {}
proc add_clock_buffer {name master x y input_net} {
    global block structure_insts structure_nets
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input_net
    [$inst findITerm Y] connect $output
    lappend structure_insts $inst
    lappend structure_nets $output
    return $output
}

# Split a list of sinks {iterm x y} into groups of at most a given count and half-perimeter,
# halving the longer side
proc split_sinks {sinks size span} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $size && $width + $height <= $span} {
        return [list $sinks]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
                   [split_sinks [lrange $sorted $half end] $size $span]]
}

# Copy each wide clock gate beside every group of its registers
# A gate that drives a wide spread of registers would need a deep tree of its own behind it,
# which the tree builder does not balance against the free branches. Each copy has the gate's
# enable and test enable and drives one compact group, so every gate stands where a leaf buffer
# would, at the same depth as the free registers' leaves.
set gated_nets {}
set copies 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            lappend loads [list $iterm $x $y]
        }
    }
    set groups [split_sinks $loads $clock_gate_group [dbu $clock_gate_span]]
    set name [$inst getName]
    set part 0
    foreach group $groups {
        if {$part == 0} {
            set gate $inst
            set net $gated
        } else {
            set gate [odb::dbInst_create $block [$inst getMaster] ${name}_copy$part]
            set net [odb::dbNet_create $block [$gated getName]_copy$part]
            $net setSigType CLOCK
            foreach pin {CLK ENA SE} {
                [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            [$gate findITerm GCLK] connect $net
            foreach load $group {
                [lindex $load 0] disconnect
                [lindex $load 0] connect $net
            }
            incr copies
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        lappend gated_nets [$net getName]
        incr part
    }
}
puts "clock structure: [llength $gated_nets] gated clocks, $copies of them on copied gates"

# Connect the new cells' supply pins
global_connect

# Take the clock sinks off the port's net
set port_net [$block findNet clk]
set sinks {}
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend sinks $iterm
    }
}

# Build the trunk from the south-west pin along the south strip to the centre channel
set pin_box [[$block findBTerm clk] getBBox]
set root_x [expr {max([$pin_box xMax], [$core xMin]) + [dbu 1.0]}]
set root_y [expr {max([$pin_box yMin], [$core yMin])}]
set trunk [add_clock_buffer clock_root $clock_trunk_buffer $root_x $root_y $port_net]
set repeater_x [expr {($root_x + $centre_x) / 2}]
set trunk [add_clock_buffer clock_trunk $clock_trunk_buffer $repeater_x $south_y $trunk]

# Drive the hub at mid-height of the centre channel, which feeds the north, south and centre levels
set hub [add_clock_buffer clock_hub $clock_trunk_buffer $centre_x $middle_y $trunk]
set north_spine [add_clock_buffer clock_north $clock_trunk_buffer $centre_x $north_y $hub]
set south_spine [add_clock_buffer clock_south $clock_trunk_buffer $centre_x $south_y $hub]
set centre_feed [add_clock_buffer clock_centre $clock_trunk_buffer $centre_x [expr {$middle_y + [dbu 2.0]}] $hub]

# Place the taps above and below each channel and in the centre
set taps {}
foreach x [concat $channels [list $centre_x]] {
    set index [llength $taps]
    lappend taps [list [add_clock_buffer clock_tap_north_$index $clock_tap_buffer $x $north_y $north_spine] $x $north_y]
    lappend taps [list [add_clock_buffer clock_tap_south_$index $clock_tap_buffer $x $south_y $south_spine] $x $south_y]
}
foreach fraction {0.3 0.7} {
    set y [expr {round($band_bottom + $fraction * ($band_top - $band_bottom))}]
    set index [llength $taps]
    lappend taps [list [add_clock_buffer clock_tap_centre_$index $clock_tap_buffer $centre_x $y $centre_feed] $centre_x $y]
}

# Hang every sink on its nearest tap
array set tap_loads {}
foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach tap $taps {
        lassign $tap net tap_x tap_y
        set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    $iterm disconnect
    $iterm connect $best
    incr tap_loads([$best getName])
}
# Remove the taps that no sink is near
set kept {}
foreach tap $taps {
    set net [lindex $tap 0]
    set name [$net getName]
    if {![info exists tap_loads($name)]} {
        set inst [$block findInst [string range $name 0 end-4]]
        set structure_insts [lsearch -all -inline -not -exact $structure_insts $inst]
        set structure_nets [lsearch -all -inline -not -exact $structure_nets $net]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        puts "clock structure: $name has no sinks and is removed"
        continue
    }
    lappend kept $tap
    puts [format "clock structure: %-26s at (%.1f, %.1f) um drives %d sinks" $name \
        [um [lindex $tap 1]] [um [lindex $tap 2]] $tap_loads($name)]
}
set taps $kept

global_connect

# Keep the structure from later repair and route its nets on the upper layers
foreach inst $structure_insts {
    set_dont_touch [get_cells [$inst getName]]
}
set tap_nets [lmap tap $taps {[lindex $tap 0] getName}]
set upper_nets {}
foreach net $structure_nets {
    if {[$net getName] ni $tap_nets} {
        lappend upper_nets [$net getName]
    }
}
set_net_routing -layers $clock_upper_layers [get_nets $upper_nets]
puts "clock structure: [llength $tap_nets] taps over [llength $sinks] sinks"
