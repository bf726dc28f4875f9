# Placement of tbm

source flow/setup.tcl
source flow/lib.tcl
load_stage scan
check_constrained
set_dont_use $dont_use_cells

# Place globally with timing
global_placement -timing_driven -routability_driven -density $place_density

# Add the spare cells where the logic lies
source flow/spares.tcl

# Stitch the scan chains by location and place again from there
# The spares stay where they were put and are legalized with the rest. The arbiters' and the
# decode's registers are held as well, because the second placement moved the mover's kind
# registers 8 um off the decode cluster laid beside them.
source flow/stitch.tcl
foreach inst $served_registers {
    $inst setPlacementStatus FIRM
}
global_placement -incremental -timing_driven -routability_driven -density $place_density
foreach inst $served_registers {
    $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# Buffer the ports, scan_mode too, which case analysis hides from buffer_ports
buffer_ports
insert_buffer -buffer_cell $port_buffer -net scan_mode -buffer_name scan_mode_buffer -net_name scan_mode_buffered

# Hold each input's buffer beside its pin
# Setup repair otherwise replaced some input buffers by one near the loads, up to 110 um from
# the pin, and the hand-off timing model then lumps that wire into the pin's capacitance, which
# makes its hold arcs up to 10 ps optimistic. The pin's net is kept from repair, so that the
# buffer stays the pin's only load.
set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 1.0]
set held 0
foreach port [get_ports -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} {
        continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] != 1} {
        continue
    }
    set load_inst [[sta::sta_to_db_pin $loads] getInst]
    if {![string match BUF* [[$load_inst getMaster] getName]]} {
        continue
    }
    set box [[$block findBTerm [get_full_name $port]] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
    $load_inst setLocation $x $y
    $load_inst setPlacementStatus PLACED
    set_dont_touch $net
    incr held
}
puts "flow: $held input buffers held beside their pins"

# Delay each reset into its synchronizer by four buffers
# In shift mode the reset is timed as data from the mean clock arrival, and the synchronizers sit
# on a leaf up to 45 ps later than the mean. Functional mode has no hold check on the resets, so
# repair cannot see this. Each buffer adds about 9 ps at the fast corner, and three left the
# removal check of the shift mode at the fast corner 2.4 ps short.
foreach inst [get_cells -filter "ref_name =~ DFFASRHQN*" *] {
    set pin [get_pins -of_objects $inst -filter "name == RESETN"]
    foreach stage {1 2 3 4} {
        set_dont_touch [insert_buffer -buffer_cell $port_buffer -load_pins $pin -buffer_name reset_delay -net_name reset_delay]
    }
}

# Repair slew, load and setup on the estimate
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Check and save
check_macros
check_supplies
check_constrained
save_stage place

# Report timing at the slow corner
set report $reports_dir/place_timing.rpt
report_checks -path_delay max -from [all_registers] -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay max -group_path_count 3 -digits 1 >> $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay min -digits 1 >> $report
puts "flow: worst slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
report_wns -digits 1
report_tns -digits 1

# Report the grant paths into the pool SRAMs and back to the ports
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] -filter "direction == input"]
report_checks -path_delay max -from [all_registers] -to $sram_inputs -group_path_count 5 -digits 1 > $reports_dir/place_grant.rpt
set grant_starts [get_cells -quiet $grant_back_starts]
if {[llength $grant_starts]} {
    report_checks -path_delay max -from $grant_starts -to [get_pins $grant_back_pins] -group_path_count 5 -digits 1 \
        > $reports_dir/place_grant_back.rpt
} else {
    puts "flow: no register matches $grant_back_starts, grant-back paths not reported"
}

# Estimate congestion with a global route
global_route -allow_congestion -verbose -congestion_report_file $reports_dir/place_congestion.rpt
puts "flow: placement done"
