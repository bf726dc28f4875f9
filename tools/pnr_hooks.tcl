# Layout hooks for laypnr

# Close the ends within reach when the worst one cannot meet the clock
proc repair_settings {} {
    set_opt_config -close_reachable 1
}

# Repair hold at the ends that miss the margin
# Without -hold_missed_only the repair also pads ends that meet the margin, by an amount that
# it decides for each build from the tree's depth, skew on purpose and crowded wires.
proc repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# Repair timing on extracted wires, routing and extracting again after each round
# Every round keeps nothing in hand at ends that meet the hold margin. Without that, the first
# round pads them unless the router finds the wires crowded, which flips between builds.
proc repair_routed {} {
    global platform_dir hold_margin setup_margin signal_layers
    lassign [split $signal_layers -] bottom_layer top_layer
    repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
        -hold_args [list -hold_missed_only] \
        -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
        -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}

# Check a routed layout against the design rules and return the number of violations
proc check_routing_drc {report} {
    drt::check_drc -output_file $report
    set file [open $report]
    set count [regexp -all -line {^violation type} [read $file]]
    close $file
    return $count
}
