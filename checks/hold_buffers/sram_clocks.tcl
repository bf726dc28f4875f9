# SRAM input hold paths and their clocks

source flow/setup.tcl
source flow/lib.tcl
set database $::env(SRAM_DATABASE)
set parasitics $::env(SRAM_PARASITICS)
set out_dir $::env(SRAM_OUT)
foreach file [list $database $parasitics] {
    if {![file readable $file]} {
        error "sram_clocks: cannot read $file"
    }
}
file mkdir $out_dir
puts "sram_clocks: $database"

# Load the design and its extracted wires at both corners, with scan_en free as the flow repairs
load_libraries {slow fast}
read_db $database
set_layer_settings
set ::clock_tree_built 1
read_constraints
foreach corner {slow fast} {
    read_spef -corner $corner $parasitics
}
set block [ord::get_db_block]

# Return the early arrival of a pin at the fast corner in ps
proc early_arrival {pin} {
    sta::time_sta_ui [sta::Pin_arrival $pin rise min]
}

# Return the cells that drive a clock pin, from the port down
proc clock_cells {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        lappend cells [list [$inst getName] [[$driver getMTerm] getName]]
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    lreverse $cells
}

# Time the worst fast-corner hold path into every SRAM input
set table [open $out_dir/sram_paths.tsv w]
puts $table "macro\tpin\tslack\tlaunch_ps\tcapture_ps\tcrpr_ps\tdata_ps\thold_cells\thold_delay_ps\tstart"
set sums [dict create]
set untimed {}
set macros [get_cells -filter "ref_name == fakeram_256x128 || ref_name == fakeram7_64x256" *]
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name eq "clk" || [$iterm getNet] eq "NULL"} {
        continue
    }
    set path [lindex [find_timing_paths -to $pin -path_delay min -corner fast -group_path_count 1] 0]
    if {$path eq ""} {
        lappend untimed [get_full_name $pin]
        continue
    }

    # Add up the hold cells along the path
    set hold_cells 0
    set hold_delay 0.0
    set previous ""
    foreach point [get_property $path points] {
        set name [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        if {[regexp {^hold[0-9]+/Y$} $name] && $previous ne ""} {
            incr hold_cells
            set hold_delay [expr {$hold_delay + $arrival - $previous}]
        }
        set previous [expr {[regexp {^hold[0-9]+/A$} $name] ? $arrival : ""}]
    }

    # Take the launching clock pin's arrival and the SRAM clock's from the path
    set start [get_property $path startpoint]
    set launch_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $start] -filter "name == CLK"]
    if {![llength $launch_pin]} {
        lappend untimed [get_full_name $pin]
        continue
    }
    set launch [early_arrival $launch_pin]
    set capture [sta::time_sta_ui [$path target_clk_delay]]
    set crpr [sta::time_sta_ui [$path crpr]]
    set data [expr {[sta::time_sta_ui [$path data_arrival_time]] - $launch}]
    set slack [get_property $path slack]
    set macro [[$iterm getInst] getName]
    regsub {\[\d+\]$} $pin_name {} bus
    puts $table [join [list $macro $pin_name [format %.1f $slack] [format %.1f $launch] [format %.1f $capture] \
        [format %.1f $crpr] [format %.1f $data] $hold_cells [format %.1f $hold_delay] [get_full_name $start]] \t]

    # Sum up each bus, keeping the launching register of its worst path
    set key [list $macro $bus]
    dict incr sums "$key pins"
    dict incr sums "$key hold_cells" $hold_cells
    dict incr sums "$key paths_held" [expr {$hold_cells > 0}]
    foreach {field value} [list launch $launch capture $capture crpr $crpr] {
        dict set sums "$key $field" [expr {[dict exists $sums "$key $field"] ? [dict get $sums "$key $field"] + $value : $value}]
    }
    set bare [expr {$slack - $hold_delay}]
    if {![dict exists $sums "$key bare"] || $bare < [dict get $sums "$key bare"]} {
        dict set sums "$key bare" $bare
        dict set sums "$key register" [get_full_name [get_cells -of_objects $start]]
    }
}
close $table
puts "sram_clocks: wrote $out_dir/sram_paths.tsv"
if {[llength $untimed]} {
    puts "sram_clocks: [llength $untimed] SRAM inputs have no hold path from a register, [lrange $untimed 0 4]"
}

# Report each SRAM bus with the clock cell that its clock shares last with the launching register
set report [open $out_dir/sram_clocks.rpt w]
puts $report "$database"
puts $report [format "%-40s %-8s %5s %5s %5s %8s %8s %6s %8s  %s" macro bus pins held cells launch_ps capt_ps crpr_ps bare_ps "last shared clock cell"]
foreach key [lsort -unique [lmap entry [dict keys $sums] {lrange $entry 0 1}]] {
    lassign $key macro bus
    set pins [dict get $sums "$key pins"]
    set register [dict get $sums "$key register"]
    set sram_cells [clock_cells [[$block findInst $macro] findITerm clk]]
    set register_cells [clock_cells [[$block findInst $register] findITerm CLK]]
    set shared -
    foreach sram_cell $sram_cells register_cell $register_cells {
        if {$sram_cell ne $register_cell} {
            break
        }
        lassign $sram_cell cell output
        set shared [format "%s %.1f ps" $cell [early_arrival [get_pins $cell/$output]]]
    }
    set line [format "%-40s %-8s %5d %5d %5d %8.1f %8.1f %6.1f %8.1f  %s" $macro $bus $pins \
        [dict get $sums "$key paths_held"] [dict get $sums "$key hold_cells"] \
        [expr {[dict get $sums "$key launch"] / $pins}] [expr {[dict get $sums "$key capture"] / $pins}] \
        [expr {[dict get $sums "$key crpr"] / $pins}] [dict get $sums "$key bare"] $shared]
    puts $report $line
    puts "sram_clocks: $line"
}
if {[llength $untimed]} {
    puts $report "\n[llength $untimed] SRAM inputs have no hold path from a register: [join $untimed { }]"
}
close $report
