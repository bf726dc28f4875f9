# Arrival times of the base

source flow/setup.tcl
source flow/lib.tcl
set ::clock_tree_built 1
load_libraries slow
read_db $::env(ECO_BASE_DB)
read_constraints
set_layer_settings

# Extract the base's wires
set spef $::env(ECO_ARRIVALS).spef
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef
read_spef $spef

# Write the later of the rise and fall arrivals at every cell output, in ps
set stream [open $::env(ECO_ARRIVALS) w]
puts $stream "# net arrival_ps (slow corner, latest edge)"
set count 0
foreach pin [get_pins -hierarchical -filter "direction==output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] != 1} {
        continue
    }
    set arrival [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
    if {$arrival < 0 || $arrival > 1e6} {
        continue
    }
    puts $stream "[get_property $net full_name] [format %.1f $arrival]"
    incr count
}
close $stream
puts "eco: arrivals of $count nets written to $::env(ECO_ARRIVALS)"
