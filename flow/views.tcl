# Hand-off views of tbm

source flow/setup.tcl
source flow/lib.tcl
set views_dir $::env(VIEWS_DIR)
set view $::env(VIEW)
set ::clock_tree_built 1

# Stop on a view that is missing or empty
proc check_written {path} {
    if {![file exists $path] || [file size $path] == 0} {
        error "views: $path is missing or empty"
    }
    puts "views: wrote $path ([file size $path] bytes)"
}

# Check the inputs
set final_db $results_dir/${design_name}_final.odb
set final_spef $results_dir/${design_name}_final.spef
foreach path [list $final_db $final_spef] {
    if {![file exists $path] || [file size $path] == 0} {
        error "views: input $path is missing or empty"
    }
}
file mkdir $views_dir
puts "views: writing the $view view of $final_db"

switch $view {
    slow -
    fast -
    shift_slow -
    shift_fast {
        # Load one corner alone
        # A model written with both corners loaded can give the fast corner the slow
        # clock-to-output, which would hide hold misses at the top.
        set corner [regsub {^shift_} $view {}]
        set scan_enable [string match shift_* $view]
        set sdc_file [expr {$scan_enable ? $::env(VIEW_SHIFT_SDC) : $::env(VIEW_SDC)}]
        load_stage final $corner
        read_spef $final_spef

        # Hold scan enable again
        # The flow frees it so that hold repair covers the shift paths. The chip holds it low
        # in functional operation and the tester holds it high while it shifts.
        set_case_analysis $scan_enable [get_ports scan_en]

        # Report the corner's slack on the extracted wires
        puts [format "views: %s view, worst setup slack %.1f ps, worst hold slack %.1f ps" $view \
            [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

        # Write the timing model
        set lib_file $views_dir/${design_name}_$view.lib
        write_timing_model -library_name ${design_name}_$view -cell_name $design_name $lib_file
        check_written $lib_file
    }
    abstract {
        load_libraries slow
        read_db $final_db

        # Write the abstract with M1 to M7 blocked over the die
        set full_lef $::env(REPORTS_DIR)/${design_name}_abstract_full.lef
        write_abstract_lef -bloat_occupied_layers $full_lef
        check_written $full_lef

        # Drop the implant obstructions
        # The abstract also blocks the cells' threshold-voltage implant layers over the die, which
        # write_abstract_lef cannot leave out. The hand-off copy keeps the obstructions on M1 to
        # M7 alone, so that the top reads the block as metal.
        set lef_file $views_dir/$design_name.lef
        set source [open $full_lef]
        set target [open $lef_file w]
        set in_obstructions 0
        set keep 1
        while {[gets $source line] >= 0} {
            if {[regexp {^\s*OBS\s*$} $line]} {
                set in_obstructions 1
            } elseif {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
                set keep [regexp {^M[1-7]$} $layer]
            } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
                set in_obstructions 0
                set keep 1
            }
            if {$keep} {
                puts $target $line
            }
        }
        close $source
        close $target
        check_written $lef_file

        # Check the layers and the size against the die
        set channel [open $lef_file]
        set text [read $channel]
        close $channel
        set layers [lsort -unique [lmap {match name} [regexp -all -inline -line {^\s*LAYER\s+(\S+)} $text] {set name}]]
        foreach layer $layers {
            if {![regexp {^M[1-7]$} $layer]} {
                error "views: the abstract has shapes on $layer"
            }
        }
        set die [[ord::get_db_block] getDieArea]
        set die_size [format "%.3f %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
        if {![regexp {SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $text -> width height]} {
            error "views: the abstract has no SIZE"
        }
        if {[format "%.3f %.3f" $width $height] ne $die_size} {
            error "views: the abstract is $width by $height um, the die $die_size um"
        }
        puts "views: abstract of $width by $height um on [join $layers {, }]"

        # Write the netlist without fill, decap and tap cells
        set netlist_file $views_dir/$design_name.v
        write_verilog -remove_cells [concat $fill_cells $tap_master] $netlist_file
        check_written $netlist_file
    }
    func -
    shift {
        # Read the mode's constraints behind the tree, on the extracted wires
        # The port budgets follow the mean clock arrival, which the constraints resolve to a
        # register's clock pin when they are read, so the written file needs no helper script.
        load_libraries slow
        read_db $final_db
        read_spef $final_spef
        read_sdc constraints/$view.sdc
        set_propagated_clock [all_clocks]

        # Write the constraints as the block's own
        set sdc_out $views_dir/$design_name.sdc
        if {$view eq "shift"} {
            set sdc_out $views_dir/${design_name}_shift.sdc
        }
        write_sdc $sdc_out
        check_written $sdc_out
    }
    default {
        error "views: VIEW must be slow, fast, shift_slow, shift_fast, abstract, func or shift, not $view"
    }
}
puts "views: $view done"
