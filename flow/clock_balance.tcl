# Balance of the clock taps

# Collect the register and macro clock pins behind a clock net, through buffers and gates
proc clock_sinks_behind {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|ICG)} $master]} {
                set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
                lappend pending [[$inst findITerm $output] getNet]
            } else {
                lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $found
}

# Return a tap's mean sink arrival and its earliest and latest, in ps, at the slow corner
proc tap_arrivals {net} {
    set times {}
    foreach name [clock_sinks_behind $net] {
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            continue
        }
        with_output_to_variable text [list report_arrival -scene slow -digits 3 $pin]
        if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            lappend times [expr {($early + $late) / 2}]
        }
    }
    if {![llength $times]} {
        return {}
    }
    return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}

# Add pad cells ahead of a tap
proc add_clock_pads {inst count} {
    global clock_pad_buffer
    set block [ord::get_db_block]
    set input [$inst findITerm A]
    lassign [$inst getLocation] x y
    unset_dont_touch [get_cells [$inst getName]]
    for {set pad 0} {$pad < $count} {incr pad} {
        set feed [$input getNet]
        set index 0
        while {[$block findInst [$inst getName]_pad$index] ne "NULL"} {
            incr index
        }
        set cell [odb::dbInst_create $block [[ord::get_db] findMaster $clock_pad_buffer] [$inst getName]_pad$index]
        set net [odb::dbNet_create $block [$inst getName]_pad${index}_out]
        $net setSigType CLOCK
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $feed
        $input disconnect
        $input connect $net
        [$cell findITerm Y] connect $net
        set_dont_touch [get_cells [$cell getName]]
    }
    set_dont_touch [get_cells [$inst getName]]
}

# Pad the taps whose trees are shallower than the latest one
# The tree builder balances each tap's own tree, but a tap over few or close sinks gets fewer
# levels and reaches its registers early. Pad cells ahead of such a tap bring its mean arrival
# to that of the latest tap, less the lead for a lead tap. A round adds a pad only where a share
# of one is missing, so that the estimate's error does not leave a tap late.
proc balance_taps {stage share} {
    global clock_pad_delay clock_port_lead
    set block [ord::get_db_block]
    set means {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[regexp {^clock_(tap|lead)_[a-z]+_[0-9]+_out$} $name -> kind]} {
            set arrivals [tap_arrivals $net]
            if {[llength $arrivals]} {
                dict set means $name [list {*}$arrivals [expr {$kind eq "lead" ? $clock_port_lead : 0}]]
            }
        }
    }
    set target [tcl::mathfunc::max {*}[lmap {name arrivals} $means {
        expr {[lindex $arrivals 0] + [lindex $arrivals 4]}
    }]]
    foreach {name arrivals} $means {
        lassign $arrivals mean earliest latest count lead
        set deficit [expr {$target - $lead - $mean}]
        set pads [expr {max(0, int($deficit / $clock_pad_delay + $share))}]
        puts [format "clock balance: %s, %-27s %4d sinks, mean %.1f ps (%.1f to %.1f), %.1f ps early, %d pads" \
            $stage $name $count $mean $earliest $latest $deficit $pads]
        add_clock_pads [$block findInst [string range $name 0 end-4]] $pads
    }
    global_connect
}

# Return the instance that drives a net, or nothing
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Pad the SRAM clock pins that sit one level above their tap's registers
# The tree builder gives an SRAM clock pin a leaf buffer of its own, and where a tap's registers
# need two levels below it, that pin arrives a whole level early. With the mover's prefetch hold
# gone, the refill buffer's pin came 42 ps ahead of its lead tap's mean and set the skew. Pad
# cells ahead of such a leaf bring the pin to its tap's mean.
proc balance_macro_leaves {stage share} {
    global clock_pad_delay
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set pin [$inst findITerm clk]
        if {$pin eq "NULL" || [set leaf_net [$pin getNet]] eq "NULL"} {
            continue
        }
        set leaf [net_driver $leaf_net]
        if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]] || [llength [$leaf_net getITerms]] != 2} {
            continue
        }
        set tap_net [[$leaf findITerm A] getNet]
        while {![regexp {^clock_(tap|lead)_[a-z]+_[0-9]+_out$} [$tap_net getName]]} {
            set driver [net_driver $tap_net]
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                set tap_net ""
                break
            }
            set tap_net [[$driver findITerm A] getNet]
        }
        if {$tap_net eq ""} {
            continue
        }
        with_output_to_variable text [list report_arrival -scene slow -digits 3 [get_pins [$inst getName]/clk]]
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "clock balance: no arrival at [$inst getName]/clk"
        }
        set arrival [expr {($early + $late) / 2}]
        set mean [lindex [tap_arrivals $tap_net] 0]
        set deficit [expr {$mean - $arrival}]
        set pads [expr {max(0, int($deficit / $clock_pad_delay + $share))}]
        puts [format "clock balance: %s, %-27s on %s, %.1f ps against the tap's %.1f ps, %d pads" \
            $stage [$inst getName] [$tap_net getName] $arrival $mean $pads]
        add_clock_pads $leaf $pads
    }
    global_connect
}
