# Clock tree of tbm

source flow/setup.tcl
source flow/lib.tcl
load_stage place {slow fast}
set_dont_use $dont_use_cells

# Build the trunk, hub, spines and taps, and copy the wide clock gates beside their registers
source flow/clock_structure.tcl
detailed_placement

# Build the leaf buffers behind the wide gates, then the trees under the taps
# The trees under the taps come second, so that the tree builder balances each gate by the time
# behind it. The SRAM clock pins stay sinks of the taps, balanced with the registers around
# them. The tree's nets get no non-default rule, because a rule written for seven layers stops
# the sign-off reader, whose technology still has M8 and M9.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -clk_nets $gate_trees -buf_list $clock_buffers -max_skew $clock_max_skew \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -apply_ndr none
clock_tree_synthesis -clk_nets [concat $tap_nets ring_clk] -buf_list $clock_buffers -max_skew $clock_max_skew \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -apply_ndr none

# Pad the early taps, twice from the placement estimate, a third time after global routing
source flow/clock_balance.tcl
foreach round {1 2} {
    estimate_parasitics -placement
    balance_taps "tree round $round" $clock_pad_share
    balance_macro_leaves "tree round $round" $clock_pad_share
    detailed_placement
}

# Reorder the scan chains by clock leaf now that the leaves are known
source flow/restitch.tcl

# Read the constraints again behind the tree, so that port budgets follow it
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
add_fast_input_reference
report_clock_skew -digits 1

# Repair setup, then hold at both corners
# Hold goes through the tool set's step where it has one, so that only ends that miss the margin
# get cells. The plain repair also pads ends that meet the margin, by an amount that it decides
# for each build, and that padding moved the hold cells between 1,048 and 3,264 on one flow.
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
unset_dont_use $hold_delay_cells
if {[llength [info procs repair_hold]]} {
    repair_hold $hold_margin
} else {
    repair_timing -hold -hold_margin $hold_margin
}
set_dont_use $hold_delay_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Check and save
check_macros
check_supplies
check_constrained
save_stage cts

# Report timing at each corner
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 5 -digits 1 > $reports_dir/cts_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 > $reports_dir/cts_hold_$corner.rpt
}
puts "flow: worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
 worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
report_tns -digits 1
puts "flow: clock tree done"
