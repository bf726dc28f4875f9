# Flow library for tbm

# Read the technology, cells and macros at the slow corner, and at the fast one for hold
proc load_libraries {{corners slow}} {
    global platform_dir lib_dir vt_flavours lef_flavours sram_masters
    read_lef [glob $platform_dir/lef/asap7_tech_*.lef]
    foreach flavour $lef_flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach master $sram_masters {
        read_lef $platform_dir/lef/$master.lef
    }
    set corner_option {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set corner_option [list -corner $corner]
        }
        set tag [dict get {slow SS fast FF} $corner]
        foreach vt $vt_flavours {
            foreach group {INVBUF SIMPLE AO OA SEQ} {
                read_liberty {*}$corner_option [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]
            }
        }
        # The SRAMs have one view, which serves both corners
        foreach master $sram_masters {
            read_liberty {*}$corner_option $lib_dir/$master.lib
        }
    }
}

# Read the constraints and stop on any object that they name but do not find
# Scan enable is freed from its case analysis, so that hold repair also covers the shift paths.
# Its delay counts from the mean clock arrival, as in the shift constraints. Counted from the
# clock port, its hold check asked for the whole insertion delay in buffers.
proc read_constraints {} {
    global sdc_file
    utl::teeStringBegin
    read_sdc $sdc_file
    set log [utl::teeStringEnd]
    set misses [regexp -all -inline -line {^\[WARNING STA-\d+\].*not found.*$} $log]
    if {[llength $misses]} {
        error "constraints name objects that do not exist:\n[join $misses \n]"
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}[at_mean_arrival clk] 0 [get_ports scan_en]
    puts "flow: constraints read from $sdc_file"
}

# Count the inputs' minimum delays from the fast corner's own mean clock arrival too
# Sign-off times each corner alone and counts the port budgets from the register nearest that
# corner's mean arrival. With both corners loaded the flow takes the register nearest both means,
# which arrived 7.3 ps later at the fast corner, so hold repair saw the inputs 7.3 ps better than
# sign-off does. The added delay has the earlier reference, which hold then takes. The register
# is chosen on estimated wires at least, since arrivals without wires picked one that arrived
# 9 ps early once the wires were extracted, and the inputs then took 1,100 hold cells too many.
proc add_fast_input_reference {} {
    set found [::clock_arrival::sinks clk]
    if {![dict exists $found fast]} {
        error "no clock arrival at the fast corner, so the inputs get no fast reference"
    }
    set arrivals [dict get $found fast]
    set mean [::clock_arrival::mean $arrivals]
    set best ""
    set best_off 0
    dict for {pin time} $arrivals {
        set off [expr {abs($time - $mean)}]
        if {$best eq "" || $off < $best_off} {
            set best $pin
            set best_off $off
        }
    }
    set inputs [get_ports {px*_req_valid px*_req_write px*_req_attach* px*_req_sample* px*_req_quad* px*_req_wdata*
        desc_valid desc_data* m_axi_awready m_axi_wready m_axi_bid* m_axi_bresp* m_axi_bvalid m_axi_arready
        m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid scan_en
        scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
    set_input_delay -clock clk -reference_pin $best -min -add_delay 0 $inputs
    puts [format "flow: minimum input delays also from %s, %.1f ps from the fast corner's mean arrival %.1f ps" \
        [get_full_name $best] $best_off $mean]
}

# Set the wire model and the routing layers
proc set_layer_settings {} {
    global platform_dir signal_layers clock_layers
    source $platform_dir/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Restart from a saved stage
proc load_stage {name {corners slow}} {
    global results_dir design_name
    load_libraries $corners
    read_db $results_dir/${design_name}_$name.odb
    read_constraints
    set_layer_settings

    # Load the tool set's hooks and their repair settings
    if {[info exists ::env(FLOW_HOOKS)]} {
        uplevel #0 [list source $::env(FLOW_HOOKS)]
    }
    if {[llength [info procs repair_settings]]} {
        repair_settings
    }
    puts "flow: restarted from $name"
}

# Save a stage as a database and a DEF
proc save_stage {name} {
    global results_dir design_name
    write_db $results_dir/${design_name}_$name.odb
    write_def $results_dir/${design_name}_$name.def
    write_verilog $results_dir/${design_name}_$name.v
    puts "flow: saved $name"
}

# Stop on an endpoint that no constraint reaches
# An input port that drives nothing shows as an endpoint once the tree is built. It is named
# here and left to the sign-off structure check, which judges unread inputs.
proc check_constrained {} {
    utl::teeStringBegin
    set clean [check_setup -verbose]
    set log [utl::teeStringEnd]
    if {$clean} {
        puts "flow: every endpoint is constrained"
        return
    }
    set faults {}
    foreach line [split $log \n] {
        if {![regexp {^  (\S+)$} $line -> name]} {
            continue
        }
        set port [get_ports -quiet $name]
        if {[llength $port] && [get_property $port direction] eq "input" &&
            ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
            puts "flow: input $name drives nothing"
            continue
        }
        lappend faults $name
    }
    if {[llength $faults] || ![regexp {unconstrained endpoint} $log]} {
        error "timing setup is not clean: unconstrained endpoints or missing port delays"
    }
    puts "flow: every endpoint is constrained but for inputs that drive nothing"
}

# Stop on a macro outside the core, off the grid, unfixed or overlapping another
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign $corners x0 y0 x1 y1
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            error "macro $name is not fixed"
        }
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            error "macro $name lies outside the core"
        }
        if {$x0 % $grid || $y0 % $grid} {
            error "macro $name is off the manufacturing grid"
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                error "macros $name and $other overlap"
            }
        }
        lappend boxes $name {*}$corners
    }
    puts "flow: [expr {[llength $boxes] / 5}] macros are legal"
}

# Stop on a supply pin without a net or a supply net that the grid does not reach
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "flow: [$inst getName]/[[$iterm getMTerm] getName] has no supply net"
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are unconnected"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    puts "flow: every supply pin is connected"
}

# Fence or guide the cells whose names match a pattern (and, where the pattern captures an index,
# whose index is listed) into a box given in microns
proc guide_region {name type box indexes pattern} {
    set block [ord::get_db_block]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType $type
    lassign [lmap value $box {ord::microns_to_dbu $value}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    set area 0.0
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![regexp $pattern [$inst getName] -> index]} {
            continue
        }
        if {[llength $indexes] && $index ni $indexes} {
            continue
        }
        $group addInst $inst
        set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        incr count
    }
    set box_area [expr {([lindex $box 2] - [lindex $box 0]) * ([lindex $box 3] - [lindex $box 1])}]
    puts [format "flow: region %s holds %d cells, %.0f of %.0f um2" $name $count $area $box_area]
}
