# Global route of tbm

source flow/setup.tcl
source flow/lib.tcl
set ::clock_tree_built 1
load_stage cts {slow fast}
set_dont_use $dont_use_cells

# Route globally, with no overflow allowed
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -congestion_iterations $route_iterations -congestion_report_file $reports_dir/grt_congestion.rpt -verbose

# Pad the taps that the routed estimate still finds early
estimate_parasitics -global_routing
source flow/clock_balance.tcl
balance_taps "global route" $clock_pad_share
balance_macro_leaves "global route" $clock_pad_share
detailed_placement
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports_dir/grt_congestion.rpt

# Repair setup and hold on the routed estimate
estimate_parasitics -global_routing
add_fast_input_reference
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $global_route_hold_margin
set_dont_use $hold_delay_cells

# Move the cells whose own V1 lies beside a rail stack's cut edge
# The scan flops carry a V1 cut in a pin, and the rule deck wants 30 nm between it and the
# corner of a stack's outer cut, which the placer does not see.
source flow/v1_corners.tcl
set bins [grid_edges]
global_route -start_incremental
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set hits [cell_conflicts $bins]
    puts "flow: round $round, [llength $hits] V1 shapes of cells beside a rail stack's cut edge"
    if {![llength $hits]} {
        break
    }
    set moved [move_off_stacks [cell_targets $bins $hits] $round]
    puts "flow: moved [llength $moved] cells off the stacks"
}
global_route -end_incremental -congestion_report_file $reports_dir/grt_congestion.rpt
detailed_placement
check_placement -verbose
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports_dir/grt_congestion.rpt
estimate_parasitics -global_routing

# Repair antennas on the global routes
repair_antennas -ratio_margin $antenna_margin
check_antennas -report_file $reports_dir/grt_antennas.rpt

# Check and save
check_macros
check_supplies
check_constrained
save_stage grt

# Report timing at each corner
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -path_group clk -group_path_count 5 -digits 1 > $reports_dir/grt_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 > $reports_dir/grt_hold_$corner.rpt
}
puts "flow: worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
 worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
report_tns -digits 1
puts "flow: global route done"
