# Hold need of one stage's buffers

source flow/setup.tcl
source flow/lib.tcl
set stage $::env(NEED_STAGE)
set database $::env(NEED_DATABASE)
set before $::env(NEED_BEFORE)
set margin [dict get [list cts $hold_margin grt $global_route_hold_margin] $stage]
if {[info exists ::env(NEED_MARGIN)]} {
    set margin $::env(NEED_MARGIN)
}
set out_dir $::env(NEED_OUT)
set estimates [dict get {cts placement grt global_routing} $stage]
foreach file [list $database $before] {
    if {![file readable $file]} {
        error "hold_need: cannot read $file"
    }
}
file mkdir $out_dir
puts "hold_need: $database, buffers added at $stage, margin $margin ps"

# Load the stage as its repair saw it
load_libraries {slow fast}
read_db $database
set ::clock_tree_built 1
read_constraints
set_layer_settings
estimate_parasitics -$estimates
add_fast_input_reference
set block [ord::get_db_block]

# Take the buffers that the stage before does not name
set channel [open $before]
set known [dict create]
foreach {- name} [regexp -all -inline -line {^\s+\S+\s+(hold[0-9]+)\s+\(} [read $channel]] {
    dict set known $name 1
}
close $channel
set buffers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^hold[0-9]+$} $name] && ![dict exists $known $name]} {
        lappend buffers $inst
    }
}
puts "hold_need: [llength $buffers] buffers added at $stage, [dict size $known] before it"
if {![llength $buffers]} {
    error "hold_need: $database holds no buffer added at $stage"
}

# Return the worst hold path through or to a pin over both corners
proc worst_path {option pin} {
    set worst ""
    foreach corner {fast slow} {
        set path [lindex [find_timing_paths $option $pin -path_delay min -corner $corner -group_path_count 1] 0]
        if {$path ne "" && ($worst eq "" || [get_property $path slack] < [get_property $worst slack])} {
            set worst $path
        }
    }
    return $worst
}

# Name the class of a path as the buffer count does
proc path_class {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} {
        return output_port
    }
    set cell [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $end]]]
    set pin_name [get_property $end lib_pin_name]
    if {[[$cell getMaster] isBlock]} {
        return sram
    }
    if {$pin_name eq "SI"} {
        return scan_shift
    }
    if {$pin_name eq "SE" || ([get_property $start is_port] && [get_full_name $start] eq "scan_en")} {
        return scan_enable
    }
    if {[get_property $start is_port]} {
        return input_port
    }
    return register
}

# Find the end that each buffer serves
set end_of [dict create]
set class_of [dict create]
foreach inst $buffers {
    set path [worst_path -through [get_pins [$inst getName]/Y]]
    if {$path eq ""} {
        error "hold_need: no hold path runs through [$inst getName]"
    }
    set end [get_full_name [get_property $path endpoint]]
    dict set end_of [$inst getName] $end
    dict set class_of $end [path_class $path]
}
puts "hold_need: the buffers serve [dict size $class_of] ends"

# Take the stage's buffers out, joining each buffer's loads to its input net
foreach inst $buffers {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]]} {
        error "hold_need: [$inst getName] drives a port"
    }
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
estimate_parasitics -$estimates

# Time each end without the buffers and sort it by what it needed
# An end at or above the margin met the repair's aim before any buffer was added.
set need_of [dict create]
foreach end [dict keys $class_of] {
    set path [worst_path -to [get_pins $end]]
    if {$path eq ""} {
        error "hold_need: $end is untimed without the buffers"
    }
    set slack [get_property $path slack]
    set need [expr {$slack < 0 ? "missed_hold" : $slack < $margin ? "missed_margin" : "met_margin"}]
    dict set need_of $end [list $need $slack]
}

# Write each buffer with its end, and sum the buffers by class and need
set table [open $out_dir/hold_need_$stage.tsv w]
puts $table "buffer\tend\tclass\tneed\tslack_without"
set sums [dict create]
dict for {name end} $end_of {
    lassign [dict get $need_of $end] need slack
    set class [dict get $class_of $end]
    puts $table [join [list $name $end $class $need [format %.1f $slack]] \t]
    dict incr sums "$class $need"
    dict incr sums "all $need"
}
close $table
set report [open $out_dir/hold_need_$stage.rpt w]
puts $report "$database, buffers added at $stage, margin $margin ps"
puts $report [format "%-12s %12s %14s %11s" class missed_hold missed_margin met_margin]
foreach class {scan_shift scan_enable sram input_port output_port register all} {
    set counts [lmap need {missed_hold missed_margin met_margin} {
        expr {[dict exists $sums "$class $need"] ? [dict get $sums "$class $need"] : 0}
    }]
    if {[tcl::mathop::+ {*}$counts]} {
        puts $report [format "%-12s %12d %14d %11d" $class {*}$counts]
    }
}
close $report
set channel [open $out_dir/hold_need_$stage.rpt]
foreach line [split [string trimright [read $channel]] \n] {
    puts "hold_need: $line"
}
close $channel
