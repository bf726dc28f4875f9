# Detailed route of tbm

source flow/setup.tcl
source flow/lib.tcl
set ::clock_tree_built 1
load_stage grt {slow fast}
set_dont_use $dont_use_cells

# Route on M2 to M7 along the global guides
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports_dir/route_drc.rpt -verbose 1

# Repair timing on the extracted wires where the tools give a step for it
# Global routes read hold at the fast corner up to 25 ps better than extraction does.
# The port budgets' reference registers are chosen again on the extracted wires. Chosen at load,
# without wires, the reference arrived 13 ps after the extracted mean, and the repair read the
# scan inputs that much better than sign-off does.
if {[llength [info procs repair_routed]]} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set reference_spef $reports_dir/route_reference.spef
    write_spef $reference_spef
    read_spef $reference_spef
    file delete $reference_spef
    read_constraints
    add_fast_input_reference
    repair_routed
}

# Check and save
check_antennas -report_file $reports_dir/route_antennas.rpt
check_placement -verbose
save_stage route
puts "flow: detailed route done"
