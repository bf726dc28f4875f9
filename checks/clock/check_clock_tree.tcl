# Clock insertion and skew

source flow/setup.tcl
source flow/lib.tcl
set stage $::env(CHECK_STAGE)
set ::clock_tree_built 1
load_stage $stage {slow fast}

# Extract a routed stage, estimate an earlier one
if {$stage in {route final}} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $reports_dir/clock_tree_$stage.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $reports_dir/clock_tree_$stage.spef
    }
} else {
    estimate_parasitics -placement
}

# Take each clock pin's rising arrival midway between early and late, at each corner
set insertion_limit 350.0
set skew_limit 80.0
set report [open $reports_dir/clock_tree_$stage.rpt w]
set faults 0
foreach clock {clk ring_clk} {
    set pins [all_registers -clock $clock -rise_clock $clock -clock_pins]
    foreach corner {slow fast} {
        set times {}
        foreach pin $pins {
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
            if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                lappend times [list [expr {($early + $late) / 2}] [get_full_name $pin]]
            }
        }
        if {![llength $times]} {
            puts "check_clock_tree: FAIL no clock pin of $clock has an arrival at $corner"
            incr faults
            continue
        }
        set times [lsort -real -index 0 $times]
        lassign [lindex $times 0] first first_pin
        lassign [lindex $times end] last last_pin
        set skew [expr {$last - $first}]
        set line [format "%s %s: %d pins, insertion %.1f ps (%s), earliest %.1f ps (%s), skew %.1f ps" \
            $clock $corner [llength $times] $last $last_pin $first $first_pin $skew]
        puts "check_clock_tree: $line"
        puts $report $line
        if {$last > $insertion_limit || $skew > $skew_limit} {
            puts "check_clock_tree: FAIL $clock at $corner exceeds $insertion_limit ps of insertion or $skew_limit ps of skew"
            incr faults
        }
    }
}
close $report
if {[llength [all_registers -clock clk -clock_pins]] == 0} {
    puts "check_clock_tree: FAIL clk reaches no register"
    incr faults
}
if {$faults} {
    puts "check_clock_tree: FAIL"
    exit 1
}
puts "check_clock_tree: PASS"
