# Scan chain order by clock leaf

set block [ord::get_db_block]

# Return the SI pins reached from a net through buffers and inverters
proc scan_inputs {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found $iterm
            } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return $found
}

# Walk each chain from its scan_in port along the database
# Placement repair may have buffered the hops, so the walk passes buffers and inverters.
set chains {}
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
    set head [$port getNet]
    set flops {}
    set net $head
    while {[llength [set inputs [scan_inputs $net]]]} {
        if {[llength $inputs] > 1} {
            error "chain $chain forks at net [$net getName]"
        }
        set flop [[lindex $inputs 0] getInst]
        lappend flops $flop
        set net [[$flop findITerm QN] getNet]
    }
    lappend chains $flops
    incr chain
}

# Group each chain's flops by clock leaf, keeping the placed order within a leaf
# Leaves follow in the order of their mean place in the chain, so the chain still runs along
# its slice. Hops between flops on one leaf see almost no skew and need no hold delay.
set ordered_chains {}
foreach flops $chains {
    set groups [dict create]
    set index 0
    foreach flop $flops {
        dict lappend groups [[[$flop findITerm CLK] getNet] getName] [list $index $flop]
        incr index
    }
    set keyed {}
    dict for {leaf members} $groups {
        set sum 0
        foreach member $members {
            incr sum [lindex $member 0]
        }
        lappend keyed [list [expr {double($sum) / [llength $members]}] [lmap member $members {lindex $member 1}]]
    }
    set ordered {}
    foreach entry [lsort -real -index 0 $keyed] {
        lappend ordered {*}[lindex $entry 1]
    }

    # Keep the last flop of the placed chain at the end
    # Its path to scan_out can share inverter pairs with its functional loads, and it already
    # keeps a synchronizer's first stage off the end.
    set last [lindex $flops end]
    set ordered [concat [lsearch -all -inline -not -exact $ordered $last] [list $last]]
    lappend ordered_chains $ordered
}

# Connect each SI to the QN of its new predecessor
set loose_nets {}
set leaf_changes 0
set old_changes 0
foreach flops $chains ordered $ordered_chains {
    set previous [[[lindex $flops 0] findITerm SI] getNet]
    foreach flop $ordered {
        set si [$flop findITerm SI]
        set old_net [$si getNet]
        if {$old_net ne $previous} {
            $si disconnect
            $si connect $previous
            lappend loose_nets $old_net
        }
        set previous [[$flop findITerm QN] getNet]
    }
    foreach flop [lrange $ordered 1 end] before [lrange $ordered 0 end-1] {
        incr leaf_changes [expr {[[$flop findITerm CLK] getNet] ne [[$before findITerm CLK] getNet]}]
    }
    foreach flop [lrange $flops 1 end] before [lrange $flops 0 end-1] {
        incr old_changes [expr {[[$flop findITerm CLK] getNet] ne [[$before findITerm CLK] getNet]}]
    }
}
puts "flow: chains reordered by clock leaf, hops between leaves from $old_changes to $leaf_changes"

# Remove buffers and inverters left without a load
foreach net $loose_nets {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads 0
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } else {
                set driver [$iterm getInst]
            }
        }
        if {$loads || $driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
            break
        }
        set next [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

# Rewrite the chain report in the new order
set channel [open $reports_dir/scan_chains.txt]
set clocks [lmap line [split [string trim [read $channel]] \n] {lindex $line 3}]
close $channel
set report [open $reports_dir/scan_chains.txt w]
set chain 0
foreach flops $ordered_chains clock $clocks {
    puts $report "chain $chain clock $clock length [llength $flops] flops [join [lmap flop $flops {$flop getName}] " "]"
    incr chain
}
close $report
