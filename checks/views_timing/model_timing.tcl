# Timing model against flat timing

source flow/setup.tcl
source flow/lib.tcl
set mode $::env(CHECK_MODE)
set corner $::env(CHECK_CORNER)
set step $::env(CHECK_STEP)
set views_dir $::env(VIEWS_DIR)
set check_dir $::env(CHECK_DIR)
set tag ${mode}_$corner
set boundary_sdc checks/views_timing/${mode}_boundary.sdc
set netlist_file $views_dir/$design_name.v
set spef_file $views_dir/$design_name.spef
set flat_file $check_dir/${tag}_flat.txt
file mkdir $check_dir

# Largest difference, in ps, that a compared figure may show
set tolerance 5.0

# Resets, whose arcs are judged against the block's own bounds
set reset_ports {rst_n ring_rst_n}

proc note {text} {
    global tag step
    puts "views-check $tag $step: $text"
}

proc fail {text} {
    global tag
    puts "views-check $tag: FAIL $text"
    exit 1
}

proc require_file {path} {
    if {![file exists $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
    }
}

proc is_port {name} {
    expr {[string first / $name] < 0}
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return ""
    }
    get_name $clock
}

# Clocks of an input's own delays
proc port_clocks {port} {
    lsort -unique [lmap clock [get_property $port clock_domains] {get_name $clock}]
}

# Put a figure in the table, keeping the worse of two
proc record {key value {worse max}} {
    global figures
    if {[dict exists $figures $key]} {
        set value [expr {$worse eq "max" ? max($value, [dict get $figures $key]) : min($value, [dict get $figures $key])}]
    }
    dict set figures $key $value
}

# Worst end of the ends given that is not a port, or nothing
proc first_inner_end {ends limit} {
    foreach end $ends {
        if {![is_port [get_full_name [get_property $end endpoint]]]} {
            return $end
        }
    }
    if {[llength $ends] >= $limit} {
        fail "more than $limit port ends come before the first register end"
    }
    return ""
}

# Measure every port figure of the loaded design
# Figures are in ps. An input's setup figure is the latest arrival at its driving cell that
# meets the worst check of a clock, its hold figure the earliest, so the pin's load counts.
# An output's figures are its latest and earliest arrivals from a clock edge at the clock pin.
proc measure_ports {} {
    global figures
    set clocks [lmap clock [all_clocks] {get_name $clock}]
    set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
    set search_limit 100

    # Inputs: setup and hold against each clock
    foreach port [get_ports -quiet *] {
        set name [get_full_name $port]
        if {[get_property $port direction] ne "input" || $name in $clock_ports} {
            continue
        }
        foreach {delay sign worse} {max 1 min min -1 max} {
            set external [get_property $port arrival_$delay]
            foreach clock $clocks {
                set ends [find_timing_paths -from $port -to [get_clocks $clock] -path_delay $delay \
                    -group_path_count $search_limit -endpoint_path_count 1 -sort_by_slack]
                set end [first_inner_end $ends $search_limit]
                if {$end ne ""} {
                    set kind [expr {$delay eq "max" ? "setup" : "hold"}]
                    record "$kind $name $clock" [expr {$external + $sign * [get_property $end slack]}] $worse
                }
            }
        }
    }

    # Outputs: clock to output and the paths through from inputs
    foreach port [get_ports -quiet *] {
        set name [get_full_name $port]
        if {[get_property $port direction] ne "output"} {
            continue
        }
        foreach {delay worse} {max max min min} {
            set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 10 \
                -endpoint_path_count 10 -sort_by_slack]
            foreach end $ends {
                set points [get_property $end points]
                set start [get_full_name [get_property $end startpoint]]
                set arrival [get_property $end arrival]
                if {[is_port $start]} {
                    set through [expr {$arrival - [get_property [lindex $points 0] arrival]}]
                    record "through_$delay $start $name" $through $worse
                    continue
                }
                set clock [clock_name [get_property $end startpoint_clock]]
                if {$clock eq ""} {
                    fail "no launch clock on the path from $start to $name"
                }
                record "output_$delay $name $clock" $arrival $worse
            }
        }
        if {[llength [find_timing_paths -to $port -path_delay max]]} {
            record "slew $name -" [get_property $port slew_max]
        }
    }

    # Time the early paths through from inputs that have no hold check
    # The resets carry no hold check, so their early bound is taken off before the search.
    set freed {}
    foreach key [dict keys $figures "through_max *"] {
        lassign $key kind start name
        if {[dict exists $figures "through_min $start $name"]} {
            continue
        }
        if {$start ni $freed} {
            unset_path_exceptions -hold -from [get_ports $start]
            lappend freed $start
        }
        foreach end [find_timing_paths -from [get_ports $start] -to [get_ports $name] -path_delay min] {
            set through [expr {[get_property $end arrival] - [get_property [lindex [get_property $end points] 0] arrival]}]
            record "through_min $start $name" $through min
        }
    }
}

# Measure the clock figures: least period, pulse width and insertion
# Insertion is taken without derates, because the model's clock tree arcs carry none and the
# timer adds none to them.
proc measure_clocks {per_clock_nets latency_options} {
    global figures
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set worst ""
        foreach net [dict get $per_clock_nets $name] {
            with_output_to_variable text {report_check_types -min_pulse_width -net $net -digits 3}
            foreach line [split $text \n] {
                if {[regexp {\((high|low)\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> side slack]} {
                    if {$worst eq "" || $slack < $worst} {
                        set worst $slack
                    }
                }
            }
        }
        if {$worst ne ""} {
            record "pulse_width $name -" $worst min
        }
    }

    unset_timing_derate
    dict for {key times} [clock_latency $latency_options] {
        lassign $key clock edge
        lassign $times early late
        record "insertion_min_$edge $clock -" $early min
        record "insertion_max_$edge $clock -" $late max
    }
}

# Early and late clock arrival at the register pins, by clock and edge
proc clock_latency {options} {
    with_output_to_variable text {report_clock_latency {*}$options -digits 3}
    set latency [dict create]
    set clock ""
    set edge ""
    foreach line [split $text \n] {
        if {[regexp {^Clock (\S+)} $line -> clock]} {
            continue
        }
        if {[regexp {^(rise|fall) -> } $line -> edge]} {
            continue
        }
        if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} $line -> early late]} {
            dict set latency "$clock $edge" [list $early $late]
        }
    }
    if {[dict size $latency] == 0} {
        fail "no clock latency in the report"
    }
    return $latency
}

# Read a figure table written by the flat step
proc read_figures {path} {
    set table [dict create]
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {[llength $line] != 4} {
            fail "$path: unparsed line '$line'"
        }
        lassign $line kind port other value
        dict set table "$kind $port $other" $value
    }
    close $channel
    return $table
}

# Load the corner's cell libraries alone
note "loading the $corner libraries"
load_libraries $corner
set figures [dict create]

if {$step eq "flat"} {
    require_file $netlist_file
    require_file $spef_file

    # Time the routed netlist on its parasitics
    note "reading $netlist_file and $spef_file"
    read_verilog $netlist_file
    link_design $design_name
    read_spef $spef_file
    read_sdc $boundary_sdc

    # Take the least period from the block's own paths
    with_output_to_variable text {report_clock_min_period}
    foreach line [split $text \n] {
        if {[regexp {^(\S+) period_min = ([-0-9.]+)} $line -> clock period]} {
            record "min_period $clock -" $period
        }
    }

    note "measuring the ports"
    measure_ports

    # Reach every register clock pin for the pulse width checks
    set per_clock_nets [dict create]
    foreach clock [all_clocks] {
        set pins [all_registers -clock [get_name $clock] -clock_pins]
        dict set per_clock_nets [get_name $clock] [lsort -unique [lmap pin $pins {get_full_name [get_nets -of_objects $pin]}]]
    }
    note "measuring the clocks"
    measure_clocks $per_clock_nets {}

    set channel [open $flat_file w]
    dict for {key value} $figures {
        puts $channel [format "%s %.3f" $key $value]
    }
    close $channel
    note "[dict size $figures] figures written to $flat_file"
    exit 0
}

if {$step ne "model"} {
    fail "CHECK_STEP must be flat or model, not $step"
}

# Model of this mode and corner
set model_file $views_dir/${design_name}_$tag.lib
if {$mode eq "func"} {
    set model_file $views_dir/${design_name}_$corner.lib
}
if {[info exists ::env(CHECK_MODEL)]} {
    set model_file $::env(CHECK_MODEL)
}
require_file $model_file
require_file $flat_file
require_file $netlist_file
require_file $views_dir/$design_name.lef

# List the model's pins, arcs and other numbers
note "reading the arcs of $model_file"
set model_pins {}
set arcs [dict create]
set others [dict create]
set channel [open $model_file]
set pin ""
set related ""
set timing_type ""
set early 0
set listed 1
set in_cell 0
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell_name]} {
        set in_cell 1
        continue
    }
    if {!$in_cell} {
        continue
    }
    if {[regexp {^\s*pin\s*\(\s*"([^"]+)"\s*\)} $line -> pin]} {
        lappend model_pins $pin
        continue
    }
    if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
        set related ""
        set timing_type combinational
        set early 0
        set listed 0
        continue
    }
    if {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        continue
    }
    if {[regexp {^\s*sdf_cond\s*:} $line]} {
        set early 1
        continue
    }
    if {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> timing_type]} {
        continue
    }
    if {[regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(} $line] && !$listed} {
        switch $timing_type {
            setup_rising {set key "setup $pin $related"}
            hold_rising {set key "hold $pin $related"}
            rising_edge {set key [expr {$early ? "output_min $pin $related" : "output_max $pin $related"}]}
            combinational {set key [expr {$early ? "through_min $related $pin" : "through_max $related $pin"}]}
            min_clock_tree_path {set key "insertion_min $pin -"}
            max_clock_tree_path {set key "insertion_max $pin -"}
            min_pulse_width {set key "pulse_width $pin -"}
            minimum_period {set key "min_period $pin -"}
            default {fail "$model_file: arc $timing_type at $pin has no flat figure to match"}
        }
        dict incr arcs $key
        set listed 1
        continue
    }
    if {[regexp {^\s*(area|max_transition|max_capacitance|capacitance|same_signal|ways_through|behind_joint_inputs)\s*:} $line -> attribute]} {
        dict incr others $attribute
    }
}
close $channel
set model_pins [lsearch -all -inline -not -exact [lsearch -all -inline -not -exact $model_pins VDD] VSS]
note "[llength $model_pins] pins and [dict size $arcs] arc figures in the model"

# Write a one-instance wrapper from the hand-off netlist's ports
set channel [open $netlist_file]
set netlist_text [read $channel]
close $channel
set declarations [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $netlist_text]
set port_names {}
set port_bits {}
set wrapper_body ""
foreach {match direction range high low name} $declarations {
    lappend port_names $name
    append wrapper_body "  $direction ${range}$name;\n"
    if {$range eq ""} {
        lappend port_bits $name
    } else {
        for {set bit $low} {$bit <= $high} {incr bit} {
            lappend port_bits "$name\[$bit\]"
        }
    }
}
set missing_in_model {}
set missing_in_netlist {}
foreach bit $port_bits {
    if {$bit ni $model_pins} {
        lappend missing_in_model $bit
    }
}
foreach bit $model_pins {
    if {$bit ni $port_bits} {
        lappend missing_in_netlist $bit
    }
}
if {[llength $missing_in_model] || [llength $missing_in_netlist]} {
    fail "ports differ: netlist only [lrange $missing_in_model 0 9], model only [lrange $missing_in_netlist 0 9]"
}
set wrapper_file $check_dir/${tag}_wrapper.v
set channel [open $wrapper_file w]
puts $channel "module ${design_name}_boundary ([join $port_names {, }]);"
puts -nonewline $channel $wrapper_body
puts $channel "  $design_name u_block ([join [lmap name $port_names {format ".%s(%s)" $name $name}] {, }]);"
puts $channel "endmodule"
close $channel
note "[llength $port_bits] ports agree between the netlist and the model"

# Time the model alone
read_lef $views_dir/$design_name.lef
read_liberty $model_file
read_verilog $wrapper_file
link_design ${design_name}_boundary
read_sdc $boundary_sdc

# Bound as a top does with the model
# The model's setup arcs count from its clock pin with the block's own insertion taken out, so
# a bound that ignores clock latency would gain that insertion. The top takes the model's
# insertion of the capturing clock off every such bound into the model, and keeps the bound
# from an input to the outputs.
set with_model [clock_latency -include_internal_latency]
set pin_only [clock_latency {}]
set insertion [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set insertion $name [expr {[lindex [dict get $with_model "$name rise"] 1] - [lindex [dict get $pin_only "$name rise"] 1]}]
}
set channel [open $boundary_sdc]
set sdc_lines [split [read $channel] \n]
close $channel
foreach line $sdc_lines {
    if {![regexp {^set_max_delay\s+(\S+)\s+-ignore_clock_latency\s+-from\s+(\[[^]]+\])(\s+-to\s+\[get_clocks\s+(\S+)\])?\s*$} $line -> bound from -> to]} {
        continue
    }
    set from_objects [subst $from]
    set targets [expr {$to eq "" ? [dict keys $insertion] : $to}]
    foreach clock $targets {
        set reduced [expr {$bound - [dict get $insertion $clock]}]
        set_max_delay $reduced -ignore_clock_latency -from $from_objects -to [get_clocks $clock]
        note [format "bound from %s into %s: %.1f ps, the model's %.1f ps of insertion off %s ps" $from $clock $reduced [dict get $insertion $clock] $bound]
    }
    if {$to eq ""} {
        set_max_delay $bound -ignore_clock_latency -from $from_objects -to [all_outputs]
    }
}

# Take the least period from the model's own check
foreach clock [all_clocks] {
    set name [get_name $clock]
    with_output_to_variable text {report_check_types -min_period -verbose -net [get_nets $name] -digits 3}
    if {[regexp {([-0-9.]+)\s+min period} $text -> period]} {
        record "min_period $name -" [expr {-$period}]
    }
}

note "measuring the ports"
measure_ports
set per_clock_nets [dict create]
foreach clock [all_clocks] {
    dict set per_clock_nets [get_name $clock] [get_nets [get_name $clock]]
}
note "measuring the clocks"
measure_clocks $per_clock_nets -include_internal_latency

# Compare the figures
# The margin is positive where the model lets the top get away with more than the netlist. A
# looser model fails beyond the tolerance, a tighter one is named with its amount. Insertion
# must agree both ways, because the top balances its clocks against it.
set flat [read_figures $flat_file]
set rows {}
set faults {}
set tighter {}
set worst [dict create]
set compared 0
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $figures]]] {
    lassign $key kind port other
    set family [regsub {_(rise|fall)$} $kind {}]
    if {![dict exists $flat $key] || ![dict exists $figures $key]} {
        set side [expr {[dict exists $flat $key] ? "the netlist" : "the model"}]
        lappend faults "$key is timed only on $side"
        continue
    }
    set flat_value [dict get $flat $key]
    set model_value [dict get $figures $key]
    set difference [expr {$model_value - $flat_value}]
    switch -glob $kind {
        setup - pulse_width - output_min - through_min {set margin $difference}
        hold - output_max - through_max - min_period - slew {set margin [expr {-$difference}]}
        insertion_* {set margin [expr {abs($difference)}]}
        default {fail "no rule for $kind"}
    }
    incr compared

    # Mark resets and crossings between the clocks
    set special {}
    if {$port in $reset_ports} {
        lappend special reset
    }
    if {$kind in {setup hold}} {
        set own [port_clocks [get_ports $port]]
        if {[llength $own] && $other ni $own} {
            lappend special crossing
        }
    }
    lappend rows [format "%-18s %-22s %-10s %10.2f %10.2f %8.2f %s" $kind $port $other $flat_value $model_value $margin $special]

    if {$margin > $tolerance} {
        lappend faults [format "%s %s %s%s: netlist %.2f, model %.2f, model looser by %.2f ps" $kind $port $other \
            [expr {$special eq "" ? "" : " ($special)"}] $flat_value $model_value $margin]
    } elseif {$margin < -$tolerance} {
        lappend tighter [format "%s %s %s%s: model tighter by %.2f ps" $kind $port $other \
            [expr {$special eq "" ? "" : " ($special)"}] [expr {-$margin}]]
    }
    if {$special ne ""} {
        set family "$family $special"
    }
    foreach {side value} [list looser $margin tighter [expr {-$margin}]] {
        if {![dict exists $worst $family $side] || $value > [lindex [dict get $worst $family $side] 0]} {
            dict set worst $family $side [list $value "$port $other"]
        }
    }
}

# Every model arc must have been compared
# A hold arc of a crossing between the clocks is false at the boundary, as in the block's own
# constraints, and is listed.
set false_arcs {}
dict for {key count} $arcs {
    lassign $key kind port other
    if {$kind in {insertion_min insertion_max}} {
        foreach edge {rise fall} {
            if {![dict exists $figures "${kind}_$edge $port $other"]} {
                lappend faults "the model's $kind at $port was not compared"
            }
        }
    } elseif {[dict exists $figures $key] && [dict exists $flat $key]} {
        continue
    } elseif {$kind eq "hold" && ![dict exists $figures $key] && ![dict exists $flat $key] &&
              [llength [port_clocks [get_ports $port]]] && $other ni [port_clocks [get_ports $port]]} {
        lappend false_arcs "$port to $other"
    } else {
        lappend faults "the model's arc $key was not compared"
    }
}

# Write the whole table and print the summary
set table_file $check_dir/${tag}_compare.txt
set channel [open $table_file w]
puts $channel [format "%-18s %-22s %-10s %10s %10s %8s" figure port clock netlist model margin]
puts $channel [join $rows \n]
close $channel
note "$compared figures compared, table in $table_file"
foreach family [lsort [dict keys $worst]] {
    set looser [dict get $worst $family looser]
    set tight [dict get $worst $family tighter]
    if {[string match insertion* $family]} {
        note [format "worst %-22s differs by %.2f ps (%s)" $family [lindex $looser 0] [lindex $looser 1]]
        continue
    }
    note [format "worst %-22s looser %7.2f ps (%s), tighter %7.2f ps (%s)" $family \
        [lindex $looser 0] [lindex $looser 1] [lindex $tight 0] [lindex $tight 1]]
}
foreach line $tighter {
    note "tighter: $line"
}

# Name what was not compared
set timed_pins [dict create]
foreach key [dict keys $arcs] {
    dict set timed_pins [lindex $key 1] 1
    dict set timed_pins [lindex $key 2] 1
}
set silent_ports {}
foreach bit $port_bits {
    if {![dict exists $timed_pins $bit]} {
        lappend silent_ports $bit
    }
}
note "pins without arcs, and without paths in the netlist: [llength $silent_ports] ([join [lsort -unique [lmap bit $silent_ports {regsub {\[\d+\]$} $bit {}}]] {, }])"
if {[llength $false_arcs]} {
    note "not compared: hold arcs of crossings, false at the boundary: [join $false_arcs {, }]"
}
dict for {attribute count} $others {
    note "not compared: $attribute ($count)"
}
note "not compared: the tables away from the boundary's driver and load, and the better of rise and fall"

if {[llength $faults]} {
    foreach line [lrange $faults 0 19] {
        puts "views-check $tag: $line"
    }
    fail "[llength $faults] figures beyond $tolerance ps or unmatched"
}
puts "views-check $tag: PASS, $compared figures within $tolerance ps"
