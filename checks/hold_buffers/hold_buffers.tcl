# Hold buffers by path class

source flow/setup.tcl
source flow/lib.tcl
set mode $::env(HOLD_MODE)
set database $::env(HOLD_DATABASE)
set parasitics $::env(HOLD_PARASITICS)
set out_dir $::env(HOLD_OUT)
if {$mode ni {flow func shift}} {
    error "hold_buffers: mode $mode is none of flow, func and shift"
}
foreach file [list $database $parasitics] {
    if {![file readable $file]} {
        error "hold_buffers: cannot read $file"
    }
}
file mkdir $out_dir
puts "hold_buffers: $database in mode $mode"

# Load the design and its extracted wires at both corners
# The SPEF is read again after the constraints, because a load set after it is timed wrongly
# until then. The flow mode is the view that the flow repairs, with scan_en free.
load_libraries {slow fast}
read_db $database
set_layer_settings
foreach corner {slow fast} {
    read_spef -corner $corner $parasitics
}
set ::clock_tree_built 1
if {$mode eq "flow"} {
    read_constraints
} else {
    read_sdc constraints/$mode.sdc
    set_propagated_clock [all_clocks]
}
foreach corner {slow fast} {
    read_spef -corner $corner $parasitics
}
set block [ord::get_db_block]

# Find the hold buffers by the name that hold repair gives them
set buffers {}
foreach inst [$block getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        lappend buffers $inst
    }
}
puts "hold_buffers: [llength $buffers] hold buffers"
if {![llength $buffers]} {
    error "hold_buffers: $database holds no hold buffer"
}

# Take the stage that added each buffer from the first stage netlist that names it
set stage_of [dict create]
if {[info exists ::env(HOLD_STAGES)]} {
    foreach {stage netlist} $::env(HOLD_STAGES) {
        set channel [open $netlist]
        set text [read $channel]
        close $channel
        foreach {- name} [regexp -all -inline -line {^\s+\S+\s+(hold[0-9]+)\s+\(} $text] {
            if {![dict exists $stage_of $name]} {
                dict set stage_of $name $stage
            }
        }
        puts "hold_buffers: [dict size $stage_of] buffers named up to stage $stage"
    }
}

# Return the worst hold path through a pin at a corner
proc worst_path {pin corner} {
    lindex [find_timing_paths -through $pin -path_delay min -corner $corner -group_path_count 1] 0
}

# Name the class of a path from its start and end
proc path_class {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} {
        return output_port
    }
    set cell [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $end]]]
    set pin_name [get_property $end lib_pin_name]
    if {[[$cell getMaster] isBlock]} {
        return sram
    }
    if {$pin_name eq "SI"} {
        return scan_shift
    }
    if {$pin_name eq "SE" || ([get_property $start is_port] && [get_full_name $start] eq "scan_en")} {
        return scan_enable
    }
    if {[get_property $start is_port]} {
        return input_port
    }
    return register
}

# Add up the delay of the hold buffers along a path
proc buffer_delay {path} {
    set delay 0.0
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        set arrival [get_property $point arrival]
        if {[regexp {^hold[0-9]+/Y$} $name] && $previous ne ""} {
            set delay [expr {$delay + $arrival - $previous}]
        }
        set previous [expr {[regexp {^hold[0-9]+/A$} $name] ? $arrival : ""}]
    }
    return $delay
}

# Keep the classes found with scan_en free, so that each mode sums up the same buffers
set flow_class [dict create]
if {$mode ne "flow"} {
    set file $out_dir/hold_buffers_flow.tsv
    if {![file readable $file]} {
        error "hold_buffers: $file is missing, time mode flow first"
    }
    set channel [open $file]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] name - - - class
        dict set flow_class $name $class
    }
    close $channel
}

# Time the worst path through each buffer at both corners
set table [open $out_dir/hold_buffers_$mode.tsv w]
puts $table "buffer\tmaster\tarea\tstage\tclass\tslack_slow\tslack_fast\tbuffer_delay_fast\tstart\tend"
set count 0
foreach inst $buffers {
    set name [$inst getName]
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set stage [expr {[dict exists $stage_of $name] ? [dict get $stage_of $name] : "unknown"}]
    set pin [get_pins $name/Y]
    set slacks {}
    set class untimed
    set start -
    set end -
    set delay -
    foreach corner {fast slow} {
        set path [worst_path $pin $corner]
        if {$path eq ""} {
            dict set slacks $corner -
            continue
        }
        dict set slacks $corner [format %.1f [get_property $path slack]]
        if {$class eq "untimed"} {
            set class [path_class $path]
            set start [get_full_name [get_property $path startpoint]]
            set end [get_full_name [get_property $path endpoint]]
        }
        if {$corner eq "fast"} {
            set delay [format %.1f [buffer_delay $path]]
        }
    }
    if {[dict exists $flow_class $name]} {
        set class [dict get $flow_class $name]
    }
    puts $table [join [list $name [$master getName] [format %.4f $area] $stage $class \
        [dict get $slacks slow] [dict get $slacks fast] $delay $start $end] \t]
    incr count
    if {$count % 1000 == 0} {
        puts "hold_buffers: $count buffers timed"
    }
}
close $table
puts "hold_buffers: wrote $out_dir/hold_buffers_$mode.tsv"

# Follow each scan input back through buffers, inverters and delay cells to the register that drives it
# A hop whose two registers hang on different clock leaves sees the skew between the leaves.
set hops 0
set leaf_changes 0
set buffered_hops 0
set buffered_leaf_changes 0
foreach inst [$block getInsts] {
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} {
        continue
    }
    set net [$si getNet]
    set buffered 0
    set driver ""
    while {$driver eq ""} {
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source $iterm
            }
        }
        if {$source eq ""} {
            break
        }
        set source_inst [$source getInst]
        if {[regexp {^hold[0-9]+$} [$source_inst getName]]} {
            set buffered 1
        }
        if {[regexp {^(BUF|INV|HB)} [[$source_inst getMaster] getName]]} {
            set net [[$source_inst findITerm A] getNet]
        } else {
            set driver $source_inst
        }
    }
    if {$driver eq "" || [$driver findITerm CLK] eq "NULL"} {
        continue
    }
    incr hops
    set changes [expr {[[$driver findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]}]
    incr leaf_changes $changes
    incr buffered_hops $buffered
    incr buffered_leaf_changes [expr {$buffered && $changes}]
}
set hop_line [format "scan hops %d, across clock leaves %d, with hold buffers %d, of those across leaves %d" \
    $hops $leaf_changes $buffered_hops $buffered_leaf_changes]
puts "hold_buffers: $hop_line"

# Sum up each class for every mode timed so far
set report [open $out_dir/hold_buffers.rpt w]
puts $report "$database\n$hop_line\n"
foreach timed {flow func shift} {
    set file $out_dir/hold_buffers_$timed.tsv
    if {![file exists $file]} {
        continue
    }
    set sums [dict create]
    set channel [open $file]
    gets $channel
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] - - area stage class slow fast delay
        dict incr sums "$class count"
        dict set sums "$class area" [expr {[dict exists $sums "$class area"] ? [dict get $sums "$class area"] + $area : $area}]
        dict incr sums "$class $stage"
        foreach corner {slow fast} {
            set slack [set $corner]
            if {$slack eq "-"} {
                continue
            }
            set key "$class $corner"
            if {![dict exists $sums $key] || $slack < [dict get $sums $key]} {
                dict set sums $key $slack
            }
        }
        if {$slow ne "-" && $fast ne "-"} {
            dict incr sums "$class [expr {$fast <= $slow ? "needs_fast" : "needs_slow"}]"
        } elseif {$slow eq "-" && $fast eq "-"} {
            dict incr sums "$class untimed"
        }
        if {$delay ne "-" && (![dict exists $sums "$class delay"] || $delay > [dict get $sums "$class delay"])} {
            dict set sums "$class delay" $delay
        }
    }
    close $channel
    puts $report "mode $timed"
    puts $report [format "%-12s %6s %8s %6s %6s %6s %6s %8s %8s %6s %6s %7s %9s" class buffers area_um2 \
        cts grt route unknown slow_ps fast_ps fast slow untimed max_chain]
    foreach class {scan_shift scan_enable sram input_port output_port register untimed} {
        if {![dict exists $sums "$class count"]} {
            continue
        }
        set fields [list $class [dict get $sums "$class count"] [format %.2f [dict get $sums "$class area"]]]
        foreach key {cts grt route unknown slow fast needs_fast needs_slow untimed delay} {
            lappend fields [expr {[dict exists $sums "$class $key"] ? [dict get $sums "$class $key"] : "-"}]
        }
        puts $report [format "%-12s %6s %8s %6s %6s %6s %6s %8s %8s %6s %6s %7s %9s" {*}$fields]
    }
    puts $report ""
}
close $report
set channel [open $out_dir/hold_buffers.rpt]
foreach line [split [read $channel] \n] {
    puts "hold_buffers: $line"
}
close $channel
