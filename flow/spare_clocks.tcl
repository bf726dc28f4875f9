# Spare flop clocks

# Move each spare flop's clock onto the nearest gated net that drives registers directly
# On the free-running tree the spare flops drew 29 leaf buffers of their own and 0.62 mW in all.
# Behind a gate their clock runs only while the gate is open, and in shift, where every gate is
# open, they shift with their chains. A gated net takes a spare only while it drives fewer
# registers than the seven that keep its clock pins within 60 ps of slew.
set block [ord::get_db_block]
set spare_nets {}
foreach name $gated_nets {
    if {$name in $gate_trees} {
        continue
    }
    set net [$block findNet $name]
    set count 0
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            incr count
            incr sum_x $x
            incr sum_y $y
        }
    }
    if {$count && $count < $clock_gate_direct_size} {
        lappend spare_nets [list $net [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
    }
}

set moved 0
set farthest 0
foreach inst [$block getInsts] {
    if {![string match spare_*_dff_* [$inst getName]]} {
        continue
    }
    set clock [$inst findITerm CLK]
    lassign [$clock getAvgXY] found x y
    set best -1
    set best_distance 0
    set index 0
    foreach entry $spare_nets {
        lassign $entry net net_x net_y count
        set distance [expr {abs($x - $net_x) + abs($y - $net_y)}]
        if {$count < $clock_gate_direct_size && ($best < 0 || $distance < $best_distance)} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    if {$best < 0} {
        error "no gated net has room for the clock of [$inst getName]"
    }
    lassign [lindex $spare_nets $best] net net_x net_y count
    $clock disconnect
    $clock connect $net
    lset spare_nets $best 3 [expr {$count + 1}]
    set farthest [expr {max($farthest, $best_distance)}]
    incr moved
}
puts [format "flow: %d spare flops clocked from gated nets, farthest %.1f um from the net's registers" \
    $moved [ord::dbu_to_microns $farthest]]
