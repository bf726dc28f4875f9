# Slack of the base nets that a patch taps

source flow/setup.tcl
source flow/lib.tcl
source eco/eco_lib.tcl
set ::clock_tree_built 1
load_libraries slow
read_db $::env(ECO_BASE_DB)
read_constraints
set_layer_settings
read_spef $::env(ECO_BASE_SPEF)

# Collect every base net that a gate of the patch reads
set patch [read_json $::env(ECO_PATCH)]
set taps [dict create]
foreach gate [dict get $patch gates] {
    dict for {pin net} [dict get $gate pins] {
        if {$pin in {Y YN Q QN} || [string match eco_net_* $net]} {
            continue
        }
        dict lappend taps $net [dict get $gate name]
    }
}

# Tabulate each tapped net's worst setup slack, at any endpoint and at the pool SRAM pins, and its driver
set table [open $::env(ECO_TAP_TABLE) w]
set sram_pins [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name==fakeram_256x128"] -filter "direction==input"]
puts $table "# net driver master fanout slack_ps endpoint sram_slack_ps gates"
dict for {name gates} $taps {
    set net [get_nets -quiet $name]
    if {![llength $net]} {
        error "eco: tapped net $name is not in the base"
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    set master none
    set instance none
    if {[llength $driver]} {
        set instance [get_full_name [get_cells -of_objects $driver]]
        set master [get_full_name [get_lib_cells -of_objects [get_cells -of_objects $driver]]]
    }
    set fanout [expr {[llength [get_pins -quiet -of_objects $net -filter "direction==input"]]}]
    set paths [find_timing_paths -through $net -path_delay max -group_path_count 1]
    set slack none
    set endpoint none
    if {[llength $paths]} {
        set path [lindex $paths 0]
        set slack [format %.1f [get_property $path slack]]
        set endpoint [get_full_name [get_property $path endpoint]]
    }
    set sram_slack none
    set paths [find_timing_paths -through $net -to $sram_pins -path_delay max -group_path_count 1]
    if {[llength $paths]} {
        set sram_slack [format %.1f [get_property [lindex $paths 0] slack]]
    }
    puts $table "$name $instance [lindex [split $master /] end] $fanout $slack $endpoint $sram_slack [join $gates ,]"
}
close $table
puts "eco: slack of [dict size $taps] tapped nets written to $::env(ECO_TAP_TABLE)"
