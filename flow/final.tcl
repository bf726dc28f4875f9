# Fill and final views of tbm

source flow/setup.tcl
source flow/lib.tcl
set ::clock_tree_built 1
load_stage eco {slow fast}

# Fill the rows and connect the fill to the rails
filler_placement $fill_cells
global_connect
check_placement -verbose

# Check and save
check_macros
check_supplies
save_stage final
write_sdc $results_dir/${design_name}_final.sdc

# Report timing on extracted wires at each corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/${design_name}_final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/${design_name}_final.spef
}
foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -path_group clk -group_path_count 5 -digits 1 > $reports_dir/final_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -digits 1 > $reports_dir/final_hold_$corner.rpt
}
puts "flow: worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
 worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
report_tns -digits 1
puts "flow: final done"
