# Power recovery of tbm

source flow/setup.tcl
source flow/lib.tcl
set ::clock_tree_built 1
load_stage route {slow fast}
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# Extract the routed wires and read them at both corners
proc read_extracted {name} {
    global platform_dir results_dir design_name
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set spef $results_dir/${design_name}_$name.spef
    write_spef $spef
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

# Measure the SLVT share, the leakage at the slow corner, the worst slacks and the limit violations
proc measure {label} {
    global block
    set logic 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(FILLER|DECAP|TAPCELL)} $master] || ![regexp {_ASAP7_75t_(L|SL|R)$} $master -> flavour]} {
            continue
        }
        incr logic
        if {$flavour eq "SL"} {
            incr slvt
        }
    }
    sta::redirect_string_begin
    report_power -corner slow -digits 6
    set text [sta::redirect_string_end]
    if {![regexp -line {^Total\s+\S+\s+\S+\s+(\S+)\s+\S+} $text -> leakage] ||
        ![regexp -line {^Macro\s+\S+\s+\S+\s+(\S+)\s+\S+} $text -> macro_leakage]} {
        error "no total or macro leakage in the power report"
    }
    set figures [dict create \
        logic $logic slvt $slvt share [expr {100.0 * $slvt / $logic}] \
        leakage [expr {($leakage - $macro_leakage) * 1e6}] \
        setup [sta::time_sta_ui [sta::worst_slack_cmd max]] \
        hold [sta::time_sta_ui [sta::worst_slack_cmd min]] \
        slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]]
    dict with figures {
        puts [format "flow: %s, SLVT %d of %d logic cells (%.2f%%), cell leakage %.1f uW at the slow corner" \
            $label $slvt $logic $share $leakage]
        puts [format "flow: %s, worst setup %.2f ps, worst hold %.2f ps, limit violations %d slew, %d capacitance, %d fanout" \
            $label $setup $hold $slew $capacitance $fanout]
    }
    return $figures
}

# Stop if a pass made timing fail or broke a limit that held before it
proc check_pass {pass before after} {
    foreach kind {setup hold} {
        set floor [expr {min([dict get $before $kind], 0.0)}]
        if {[dict get $after $kind] < $floor} {
            error [format "%s: worst %s slack fell from %.2f to %.2f ps" \
                $pass $kind [dict get $before $kind] [dict get $after $kind]]
        }
    }
    foreach kind {slew capacitance fanout} {
        if {[dict get $after $kind] > [dict get $before $kind]} {
            error "$pass: $kind violations rose from [dict get $before $kind] to [dict get $after $kind]"
        }
    }
}

read_extracted route
add_fast_input_reference
set start [measure "before recovery"]

# Keep the clock tree, hold cells, spares, dont_touch cells and the SRAMs' drivers as they are
# A register is a clock sink, not part of the tree, so it may change flavour. It is not resized,
# because its clock pin would move and its clock net would be routed again.
set kept [dict create]
set movable {}
foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    set name [$inst getName]
    if {[string match spare_* $name]} {
        dict incr kept "spare cells"
        continue
    }
    if {[regexp {^hold[0-9]+$} $name] || [string match HB* [$master getName]]} {
        dict incr kept "hold cells"
        continue
    }
    if {[$inst isDoNotTouch]} {
        dict incr kept "dont_touch cells"
        continue
    }
    set reason ""
    set sink 0
    foreach pin [get_pins -of_objects $cell] {
        set clocks [get_property $pin clocks]
        if {[get_property $pin direction] eq "output"} {
            if {[llength $clocks]} {
                set reason "clock tree cells"
                break
            }
        } elseif {[llength $clocks]} {
            set sink 1
        }
    }
    if {$reason eq ""} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            foreach load [$net getITerms] {
                if {[[[$load getInst] getMaster] isBlock]} {
                    set reason "SRAM drivers"
                }
            }
        }
    }
    if {$reason ne ""} {
        dict incr kept $reason
        continue
    }
    lappend movable [list $cell $sink]
}
dict for {reason count} $kept {
    puts "flow: $count $reason kept"
}
puts "flow: [llength $movable] cells may move"

# Give a pin's setup and hold slack, both worst over the corners
proc pin_slacks {pin} {
    list [get_property $pin slack_max] [get_property $pin slack_min]
}

# Give the cells that a cell's outputs drive
proc load_cells {cell} {
    set loads {}
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} {
            foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                lappend loads [get_cells -of_objects $load]
            }
        }
    }
    return [lsort -unique $loads]
}

# Collect the pins whose paths a move can change: the cell's own, the drivers of its inputs, the
# outputs of the cells that it drives and, for a register, the data pins of the other sinks on
# its clock net
# A load cell's output takes the worst slew of its inputs, so a slower input slows the paths
# through the load's other inputs too.
proc guard_pins {cell} {
    set pins {}
    foreach pin [get_pins -of_objects $cell] {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} {
            continue
        }
        lappend pins $pin
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        lappend pins {*}[sta::net_driver_pins $net]
        if {![llength [get_property $pin clocks]]} {
            continue
        }
        foreach sink [get_pins -of_objects $net -filter "direction == input"] {
            if {$sink eq $pin} {
                continue
            }
            foreach other [get_pins -of_objects [get_cells -of_objects $sink]] {
                if {![llength [get_property $other clocks]] && [llength [get_nets -quiet -of_objects $other]]} {
                    lappend pins $other
                }
            }
        }
    }
    foreach load [load_cells $cell] {
        foreach pin [get_pins -of_objects $load -filter "direction == output"] {
            if {[llength [get_nets -quiet -of_objects $pin]]} {
                lappend pins $pin
            }
        }
    }
    return [lsort -unique $pins]
}

# Collect the nets whose slew or load a move can change: the cell's own and those of its loads
proc guard_nets {cell} {
    set nets [get_nets -quiet -of_objects [get_pins -of_objects $cell]]
    foreach load [load_cells $cell] {
        lappend nets {*}[get_nets -quiet -of_objects [get_pins -of_objects $load -filter "direction == output"]]
    }
    return [lsort -unique $nets]
}

# Try a cell on another master and keep it only if no guarded pin loses slack it needs
# A pin may lose setup slack down to the margin and hold slack down to the hold margin, and a
# pin already below a margin may lose nothing. Returns the reason for a refusal, or nothing.
proc try_move {cell target margin} {
    global hold_margin
    set original [get_property $cell ref_name]
    set pins [guard_pins $cell]
    set before [lmap pin $pins {pin_slacks $pin}]
    if {![replace_cell $cell $target]} {
        error "[get_full_name $cell] cannot take $target"
    }
    set reason ""
    foreach pin $pins slacks $before {
        lassign $slacks setup hold
        lassign [pin_slacks $pin] new_setup new_hold
        if {$new_setup < min($setup, $margin) - 0.01} {
            set reason setup
            break
        }
        if {$new_hold < min($hold, $hold_margin) - 0.01} {
            set reason hold
            break
        }
    }
    if {$reason eq ""} {
        foreach net [guard_nets $cell] {
            sta::redirect_string_begin
            report_check_types -max_slew -max_capacitance -max_fanout -violators -net $net
            if {[string trim [sta::redirect_string_end]] ne ""} {
                set reason limits
                break
            }
        }
    }
    if {$reason ne "" && ![replace_cell $cell $original]} {
        error "[get_full_name $cell] cannot go back to $original"
    }
    return $reason
}

# Give a cell's setup slack, the worst over its outputs
proc cell_slack {cell} {
    set worst 1e30
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    return $worst
}

# Order the movable cells from the most setup slack down, leaving out those below the margin
proc by_slack {cells margin} {
    set ordered {}
    foreach entry $cells {
        set slack [cell_slack [lindex $entry 0]]
        if {$slack >= $margin} {
            lappend ordered [list {*}$entry $slack]
        }
    }
    return [lsort -real -decreasing -index 2 $ordered]
}

# Tell whether the flow bars a master
proc is_dont_use {name} {
    global dont_use_cells
    foreach pattern $dont_use_cells {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Move SLVT cells to LVT
# The flow reads only the LVT and SLVT libraries, and the scan shift and clock gate checks model
# those two, so no cell goes to RVT.
set refused [dict create]
set vt_moved {}
set ordered [by_slack $movable $recover_setup_margin]
set tried 0
foreach entry $ordered {
    if {[incr tried] % 5000 == 0} {
        puts "flow: flavour swap, $tried of [llength $ordered] cells seen, [llength $vt_moved] moved"
    }
    set cell [lindex $entry 0]
    set master [get_property $cell ref_name]
    if {![regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} {
        continue
    }
    set target ${base}_ASAP7_75t_L
    if {[is_dont_use $target] || ![llength [get_lib_cells -quiet */$target]]} {
        dict incr refused "no LVT master"
        continue
    }
    set reason [try_move $cell $target $recover_setup_margin]
    if {$reason eq ""} {
        lappend vt_moved [get_full_name $cell]
    } else {
        dict incr refused "SLVT to LVT, $reason"
    }
}
set after_vt [measure "after the flavour swap"]
check_pass "flavour swap" $start $after_vt

# Group the allowed masters into families of one function and flavour
proc signal_pins {master} {
    set names {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            lappend names [$mterm getName]
        }
    }
    return [lsort $names]
}

set families [dict create]
foreach lib_cell [get_lib_cells */*] {
    set name [get_name $lib_cell]
    if {![regexp {^([A-Z][A-Z0-9]*)x[0-9]+f?_ASAP7_75t_(L|SL)$} $name -> base flavour] || [is_dont_use $name]} {
        continue
    }
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        continue
    }
    dict set families "$base $flavour" $name [list [$master getWidth] [signal_pins $master]]
}

# Move cells to the smallest size of their family that keeps the margins
# A smaller cell is narrower and keeps its origin, so it stays legal, but its pins move, and
# the nets of every resized cell are routed again below.
set size_moved {}
set ordered [expr {$recover_resize ? [by_slack $movable $recover_size_margin] : {}}]
set tried 0
foreach entry $ordered {
    if {[incr tried] % 5000 == 0} {
        puts "flow: resizing, $tried of [llength $ordered] cells seen, [llength $size_moved] moved"
    }
    lassign $entry cell sink
    set master [get_property $cell ref_name]
    if {$sink || ![regexp {^([A-Z][A-Z0-9]*)x[0-9]+f?_ASAP7_75t_(L|SL)$} $master -> base flavour]} {
        continue
    }
    if {![dict exists $families "$base $flavour" $master]} {
        continue
    }
    set family [dict get $families "$base $flavour"]
    lassign [dict get $family $master] width pins
    set smaller {}
    dict for {name shape} $family {
        lassign $shape other_width other_pins
        if {$other_width < $width && $other_pins eq $pins} {
            lappend smaller [list $name $other_width]
        }
    }
    set reason ""
    foreach candidate [lsort -integer -index 1 $smaller] {
        set reason [try_move $cell [lindex $candidate 0] $recover_size_margin]
        if {$reason eq ""} {
            lappend size_moved [get_full_name $cell]
            break
        }
    }
    if {$reason ne ""} {
        dict incr refused "smaller size, $reason"
    }
}
set after_size [measure "after resizing, on the old wires"]
check_pass "resizing" $after_vt $after_size

# Count the router's violations in a report and name the signal nets in them
proc router_violations {path} {
    if {![file readable $path]} {
        error "cannot read the router's report $path"
    }
    set report [open $path]
    set text [read $report]
    close $report
    set count [regexp -all -line {^violation type} $text]
    set nets {}
    foreach {- sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $text] {
        foreach source [regexp -all -inline {\S+} $sources] {
            if {[regexp {^net:(.*)$} $source -> name] && $name ni {VDD VSS} && $name ni $nets} {
                lappend nets $name
            }
        }
    }
    return [list $count $nets]
}

# Route the resized cells' nets again, then any net in a new violation
# The router may leave no more violations than the route stage did.
lassign [router_violations $reports_dir/route_drc.rpt] allowed
set nets [dict create]
foreach name $size_moved {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
lassign [split $signal_layers -] bottom_layer top_layer
for {set round 1} {[dict size $nets] && $round <= $eco_rounds} {incr round} {
    puts "flow: recovery route $round, [dict size $nets] nets"
    global_route -start_incremental
    dict for {name net} $nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    set drc_report $reports_dir/recover_drc_$round.rpt
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $drc_report -verbose 0
    lassign [router_violations $drc_report] violations named
    puts "flow: recovery route $round left $violations violations, the route stage $allowed"
    set nets [dict create]
    if {$violations > $allowed} {
        foreach name $named {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                error "the router names a net $name that the design does not hold"
            }
            dict set nets $name $net
        }
    }
}
if {[info exists violations] && $violations > $allowed} {
    error "$violations router violations after $eco_rounds rounds, where the route stage left $allowed"
}

# Time the new wires
set finish $after_size
if {[llength $size_moved]} {
    read_extracted recover
    set finish [measure "after resizing, on the new wires"]
}
check_pass "recovery" $start $finish

# Report the moves
puts "flow: [llength $vt_moved] cells moved from SLVT to LVT, [llength $size_moved] to a smaller size"
dict for {reason count} $refused {
    puts "flow: $count moves refused ($reason)"
}
puts [format "flow: SLVT share %.2f%% to %.2f%%, cell leakage %.1f to %.1f uW at the slow corner (%.1f%%)" \
    [dict get $start share] [dict get $finish share] [dict get $start leakage] [dict get $finish leakage] \
    [expr {100.0 * ([dict get $finish leakage] / [dict get $start leakage] - 1.0)}]]
puts [format "flow: worst setup %.2f to %.2f ps, worst hold %.2f to %.2f ps" \
    [dict get $start setup] [dict get $finish setup] [dict get $start hold] [dict get $finish hold]]

# Check and save
check_antennas -report_file $reports_dir/recover_antennas.rpt
check_placement -verbose
save_stage recover
puts "flow: power recovery done"
