# Scan chains and scan enable tree

set block [ord::get_db_block]
set db [ord::get_db]

# Find the clock port behind a clock net, through buffers, inverters and clock gates
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Sort flops into a serpentine, in bands of a given height from south to north
proc serpentine {flops band} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set row [expr {int([ord::dbu_to_microns $y] / $band)}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $key [$flop getName] $flop]
    }
    set keyed [lsort -integer -index 1 [lsort -index 2 $keyed]]
    return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 3}]
}

# Sort the scan flops by clock domain
set main_flops {}
set ring_flops {}
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $domains $net]} {
        dict set domains $net [clock_port $net]
    }
    switch -- [dict get $domains $net] {
        clk {lappend main_flops $inst}
        ring_clk {lappend ring_flops $inst}
        default {error "scan flop [$inst getName] has no clock from clk or ring_clk"}
    }
}
puts "flow: [llength $main_flops] scan flops on clk, [llength $ring_flops] on ring_clk"

# Split the clk flops into vertical slices of equal count, west to east
set main_chains 7
set keyed [lmap flop $main_flops {list [lindex [$flop getLocation] 0] [$flop getName] $flop}]
set ordered [lmap entry [lsort -integer -index 0 [lsort -index 1 $keyed]] {lindex $entry 2}]
set chains {}
set first 0
for {set chain 0} {$chain < $main_chains} {incr chain} {
    set last [expr {($chain + 1) * [llength $ordered] / $main_chains}]
    lappend chains [lrange $ordered $first [expr {$last - 1}]]
    set first $last
}
lappend chains $ring_flops

# Order each chain along a serpentine and keep a synchronizer's first stage off its end
# A first stage that drives scan_out would feed logic other than its second stage.
set ordered_chains {}
foreach flops $chains {
    set flops [serpentine $flops 10.0]
    set end [expr {[llength $flops] - 1}]
    while {$end > 0 && [string match {*.stage1$*} [[lindex $flops $end] getName]]} {
        incr end -1
    }
    if {$end > 0} {
        set flops [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]
    }
    lappend ordered_chains $flops
}

# Stitch each chain from scan_in to scan_out through QN
# The flops have only an inverted output, so every stage inverts the shifted bit.
set report [open $reports_dir/scan_chains.txt w]
set chain 0
foreach flops $ordered_chains {
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach flop $flops {
        set si [$flop findITerm SI]
        $si disconnect
        $si connect $previous
        set qn [$flop findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain_${chain}_[$flop getId]"]
            $qn connect $previous
        }
    }

    # Drive scan_out from the last QN through the buffer that held it low
    set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set tie_nets {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {![regexp {^BUF} [[$driver getMaster] getName]]} {
                error "scan_out\[$chain\] is driven by [$driver getName], not a buffer"
            }
            set input [$driver findITerm A]
            lappend tie_nets [$input getNet]
            $input disconnect
            $input connect $previous
        }
    }
    foreach net $tie_nets {
        if {[llength [$net getITerms]] == 1} {
            odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
            odb::dbNet_destroy $net
        }
    }
    set clock [expr {$chain < $main_chains ? "clk" : "ring_clk"}]
    puts $report "chain $chain clock $clock length [llength $flops] flops [join [lmap flop $flops {$flop getName}] " "]"
    puts "flow: chain $chain on $clock holds [llength $flops] flops"
    incr chain
}
close $report

# Build the scan enable tree: a buffer for each 32 pins of a tile of 24 um, eight branches and a root
# Placement may already have buffered scan enable with buffers or inverter pairs, so those are
# taken out first.
set enable_net [[$block findBTerm scan_en] getNet]
set sinks {}
set inverted_sinks {}
set pending [list $enable_net 0]
while {[llength $pending]} {
    set pending [lassign $pending net inverted]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} $master -> kind]} {
            lappend pending [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]
            odb::dbInst_destroy $inst
        } elseif {[$iterm isInputSignal] && $inverted} {
            lappend inverted_sinks $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    if {$net ne $enable_net} {
        odb::dbNet_destroy $net
    }
}
# Give the logic that reads scan enable inverted one inverter of its own
if {[llength $inverted_sinks]} {
    set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_L] scan_enable_inverter]
    set inverted_net [odb::dbNet_create $block scan_enable_inverted]
    foreach iterm $inverted_sinks {
        $iterm disconnect
        $iterm connect $inverted_net
    }
    [$inverter findITerm Y] connect $inverted_net
    lassign [[lindex $inverted_sinks 0] getAvgXY] found x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    lappend sinks [$inverter findITerm A]
}

set tile 24.0
set tiles {}
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $enable_net
    lassign [$iterm getAvgXY] found x y
    set key [list [expr {int([ord::dbu_to_microns $x] / $tile)}] [expr {int([ord::dbu_to_microns $y] / $tile)}]]
    dict lappend tiles $key $iterm
}

# Hang the pins of each tile on a buffer at their centre
proc insert_driver {block master name pins} {
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    $inst setPlacementStatus PLACED
    return [$inst findITerm A]
}

set leaf [$db findMaster BUFx4_ASAP7_75t_L]
set branch [$db findMaster BUFx12f_ASAP7_75t_L]
set leaf_inputs {}
set index 0
set leaf_fanout 32
dict for {key pins} $tiles {
    set keyed [lmap pin $pins {list [lindex [$pin getAvgXY] 2] $pin}]
    set pins [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    for {set first 0} {$first < [llength $pins]} {incr first $leaf_fanout} {
        set group [lrange $pins $first [expr {$first + $leaf_fanout - 1}]]
        lappend leaf_inputs [insert_driver $block $leaf scan_enable_leaf_$index $group]
        incr index
    }
}
set keyed [lmap pin $leaf_inputs {list [lindex [$pin getAvgXY] 1] $pin}]
set ordered [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
set branches [expr {min(8, [llength $ordered])}]
set branch_inputs {}
for {set group 0} {$group < $branches} {incr group} {
    set first [expr {$group * [llength $ordered] / $branches}]
    set last [expr {($group + 1) * [llength $ordered] / $branches - 1}]
    lappend branch_inputs [insert_driver $block $branch scan_enable_branch_$group [lrange $ordered $first $last]]
}
set root [insert_driver $block $branch scan_enable_root $branch_inputs]
$root connect $enable_net
global_connect
puts "flow: scan enable tree of $index leaves and $branches branches for [llength $sinks] pins"
