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

# Mark the registers that capture an input port through at most a few cells
# These registers and the pool SRAMs' clock pins hang on lead taps, which reach them earlier
# than the other registers. An input's data can change at the mean clock arrival (a minimum input
# delay of 0), and an SRAM input needs 50 ps of hold, so a clock that comes early there takes the
# place of hold cells. Their setup paths are short, or start at registers of the same clock.
proc captures_input {iterm depth ports} {
    set front [list [$iterm getNet]]
    set seen {}
    for {set level 0} {$level <= $depth} {incr level} {
        set next {}
        foreach net $front {
            if {$net eq "NULL" || [dict exists $seen $net]} {
                continue
            }
            dict set seen $net 1
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT" && [regexp $ports [$bterm getName]]} {
                    return 1
                }
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set master [[$driver getInst] getMaster]
                if {[$master isBlock] || [$master isSequential]} {
                    continue
                }
                foreach input [[$driver getInst] getITerms] {
                    if {[$input isInputSignal]} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set front $next
    }
    return 0
}

proc leads_clock {iterm} {
    global clock_lead_depth clock_lead_ports
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        return 1
    }
    set data [$inst findITerm D]
    return [expr {$data ne "NULL" && [captures_input $data $clock_lead_depth $clock_lead_ports]}]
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
# enable and test enable and drives one compact group, through at most one level of leaf
# buffers, so that the tree behind it stays quiet while the gate is closed and the gate stands
# one level above the leaves. A gate with leaf buffers behind it gets the stronger cell.
set gated_nets {}
set gate_trees {}
set lead_gates {}
set copies 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    # Leave out a spare gate, whose output is open
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
        continue
    }
    set loads {0 {} 1 {}}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            dict lappend loads [leads_clock $iterm] [list $iterm $x $y]
        }
    }
    # Put a gate whose enable is decoded from the descriptor at the leaves, off the lead taps
    # Its enable passes the op and attachment decode after the port's 420 ps budget. A gate with
    # leaf buffers behind it leads its registers' clock by one more level, which that path
    # lacks, so its copies drive their registers directly.
    set group_size $clock_gate_group
    if {[captures_input [$inst findITerm ENA] $clock_gate_input_depth $clock_gate_late_ports]} {
        dict set loads 0 [concat [dict get $loads 0] [dict get $loads 1]]
        dict set loads 1 {}
        set group_size $clock_cluster_size
    }
    set groups {}
    foreach lead {0 1} {
        if {[llength [dict get $loads $lead]]} {
            set groups [concat $groups [split_sinks [dict get $loads $lead] $group_size [dbu $clock_gate_span]]]
        }
    }
    # A group that its gate drives directly keeps the synthesized gate and at most
    # clock_gate_direct_size registers, so that its clock pins stay within the slew limit
    set direct {}
    foreach group $groups {
        if {[llength $group] > $clock_cluster_size || [llength $group] <= $clock_gate_direct_size} {
            lappend direct $group
        } else {
            lappend direct {*}[split_sinks $group $clock_gate_direct_size [dbu $clock_gate_span]]
        }
    }
    set groups $direct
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
        if {[llength $group] > $clock_cluster_size} {
            $gate swapMaster [[ord::get_db] findMaster $clock_gate_driver]
            lappend gate_trees [$net getName]
        }
        if {[llength [dict get $loads 1]] && [lindex $group 0] in [dict get $loads 1]} {
            lappend lead_gates [$gate getName]
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        lappend gated_nets [$net getName]
        incr part
    }
}
puts "clock structure: [llength $gated_nets] gated clocks, $copies of them on copied gates, [llength $gate_trees] with leaf buffers"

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

# Place a tap and a lead tap above and below each channel and in the centre
# Apart from the spine buffer, so that no rail segment feeds all three
set places {}
foreach x [concat $channels [list $centre_x]] {
    lappend places north [list $x $north_y $north_spine] south [list $x $south_y $south_spine]
}
foreach fraction {0.3 0.7} {
    set y [expr {round($band_bottom + $fraction * ($band_top - $band_bottom))}]
    lappend places centre [list $centre_x $y $centre_feed]
}
set taps {}
set index 0
foreach {band place} $places {
    lassign $place x y feed
    foreach lead {0 1} {
        set name [expr {$lead ? "clock_lead" : "clock_tap"}]_${band}_$index
        set tap_x $x
        if {$band ne "centre"} {
            set tap_x [expr {$x + ($lead ? 1 : -1) * [dbu $clock_tap_split]}]
        }
        lappend taps [list [add_clock_buffer $name $clock_tap_buffer $tap_x $y $feed] $tap_x $y $lead]
    }
    incr index
}

# Hang every sink but the staging SRAMs on its nearest tap of its kind
array set tap_loads {}
foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    set inst [$iterm getInst]
    if {$inst in $staging} {
        continue
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set lead [expr {[$inst getName] in $lead_gates}]
    } else {
        set lead [leads_clock $iterm]
    }
    set best ""
    set best_distance 0
    foreach tap $taps {
        lassign $tap net tap_x tap_y tap_lead
        if {$tap_lead != $lead} {
            continue
        }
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

# Return the tap net that clocks most of the registers writing an SRAM, through their gates
proc write_data_tap {sram} {
    set votes {}
    foreach iterm [$sram getITerms] {
        if {![string match wd_in* [[$iterm getMTerm] getName]]} {
            continue
        }
        set net [$iterm getNet]
        set register NULL
        while {$net ne "NULL"} {
            set driver NULL
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver $candidate
                }
            }
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            if {[[$inst getMaster] isSequential]} {
                set register $inst
                break
            }
            set input [$inst findITerm A]
            set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        }
        if {$register eq "NULL"} {
            continue
        }
        set clock [[$register findITerm CLK] getNet]
        foreach candidate [$clock getITerms] {
            if {[$candidate isOutputSignal] && [[$candidate getMTerm] getName] eq "GCLK"} {
                set clock [[[$candidate getInst] findITerm CLK] getNet]
            }
        }
        dict incr votes [$clock getName]
    }
    set best ""
    dict for {name count} $votes {
        if {$best eq "" || $count > [dict get $votes $best]} {
            set best $name
        }
    }
    return $best
}

# Hang each staging SRAM's clock on the tap that clocks most of its write-data registers
# Its wd_in pins need 50 ps of hold. On the nearest lead tap the refill buffer's clock came 21 ps
# after its registers' in one build, and the two SRAMs took 1,240 hold cells. In another it came
# 8 ps before them, and as the earliest sink it set 88.8 ps of skew, over the 80 ps limit. On
# their tap the SRAM shares its clock with the registers down to the tap.
set tap_names [lmap tap $taps {[lindex $tap 0] getName}]
foreach sram $staging {
    set name [write_data_tap $sram]
    if {$name ni $tap_names} {
        error "clock structure: no tap clocks the registers that write [$sram getName]"
    }
    set iterm [$sram findITerm clk]
    $iterm disconnect
    $iterm connect [$block findNet $name]
    incr tap_loads($name)
    puts "clock structure: [$sram getName] hangs on $name with its write-data registers"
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
    puts [format "clock structure: %-27s at (%.1f, %.1f) um drives %d sinks" $name \
        [um [lindex $tap 1]] [um [lindex $tap 2]] $tap_loads($name)]
}
set taps $kept
set lead_nets {}
foreach tap $taps {
    if {[lindex $tap 3]} {
        lappend lead_nets [[lindex $tap 0] getName]
    }
}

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
