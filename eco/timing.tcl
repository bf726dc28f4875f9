# Timing of the changed paths

source flow/setup.tcl
source flow/lib.tcl
source eco/eco_lib.tcl
set eco_dir $::env(ECO_DIR)
set database $::env(ECO_TIMING_DB)
set tag $::env(ECO_TIMING_TAG)
set ::clock_tree_built 1
load_libraries {slow fast}
read_db $database
read_constraints
set_layer_settings

# Extract the wires and read them at each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/tbm_$tag.spef
foreach corner {slow fast} {
    read_spef -corner $corner $eco_dir/tbm_$tag.spef
}

# Return the worst slack of some paths at a corner, or none
proc worst_slack {corner delay args} {
    set ends [find_timing_paths {*}$args -corner $corner -path_delay $delay]
    if {![llength $ends]} {
        return none
    }
    return [format %.1f [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]]
}

# Tabulate the changed nets at both corners
set table [open $eco_dir/timing_$tag.txt w]
puts $table "# net slow_setup slow_hold fast_setup fast_hold (ps)"
foreach name [dict keys [routed_changed_nets $eco_dir/changed_nets.txt]] {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
        puts $table "$name absent"
        continue
    }
    set row [list $name]
    foreach corner {slow fast} {
        foreach delay {max min} {
            lappend row [worst_slack $corner $delay -through $net]
        }
    }
    puts $table [join $row " "]
    puts "eco: $tag [join $row { }]"
}
close $table

# Report the worst changed paths and the whole design
set nets [get_nets -quiet [dict keys [routed_changed_nets $eco_dir/changed_nets.txt]]]
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -through $nets -group_path_count 5 -digits 1 \
        > $eco_dir/timing_${tag}_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -through $nets -group_path_count 5 -digits 1 \
        > $eco_dir/timing_${tag}_hold_$corner.rpt
    puts "eco: $tag $corner corner, worst setup slack [worst_slack $corner max] ps,\
 worst hold slack [worst_slack $corner min] ps"
}
report_tns -digits 1
puts "eco: timing of $tag done"
