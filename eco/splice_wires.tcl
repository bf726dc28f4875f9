# Wiring of the changed nets into the patched design

source flow/setup.tcl
source flow/lib.tcl
source eco/eco_lib.tcl
set eco_dir $::env(ECO_DIR)
load_libraries
read_db $eco_dir/tbm_patched.odb
set block [ord::get_db_block]
set placed_before [placement_snapshot $block]

# Read the routed wiring of the scratch session
set wires [dict create]
set file [open $eco_dir/changed_wires.tcl]
while {[gets $file line] >= 0} {
    dict set wires {*}$line
}
close $file
set routing [routed_changed_nets $eco_dir/changed_nets.txt]
if {[lsort [dict keys $wires]] ne [lsort [dict keys $routing]]} {
    error "the routed wiring covers other nets than the changed ones"
}

# Build each changed net's wire and read it back
# An extended net keeps its old wire, and the new paths follow it in one wire.
dict for {name ops} $wires {
    set net [$block findNet $name]
    set old_ops {}
    if {[lindex [dict get $routing $name] 0] eq "extend"} {
        set old_ops [split_segments [wire_ops [$net getWire]] $ops [ord::get_db_tech]]
        odb::dbWire_destroy [$net getWire]
    }
    if {[$net getWire] ne "NULL" || [$net isSpecial]} {
        error "changed net $name already has wiring in the patched design"
    }
    if {[llength $old_ops]} {
        set ops [drop_covered $old_ops $ops [ord::get_db_tech]]
    }
    set ordered [order_paths $old_ops $ops [ord::get_db_tech]]
    if {[llength $ordered] != [llength $old_ops] + [llength $ops]} {
        error "wire of $name lost operations when its paths were ordered"
    }
    build_wire $net $ordered
    if {[wire_geometry [wire_ops [$net getWire]]] ne [wire_geometry $ordered]} {
        error "wire of $name differs from the routed one after the copy"
    }
}
puts "eco: [dict size $wires] wires copied from the scratch route"

# Check that every routed, extended or trimmed net joins all of its pins
set open_count 0
set file [open $eco_dir/changed_nets.txt]
while {[gets $file line] >= 0} {
    lassign [regexp -all -inline {\S+} $line] name kind action
    if {$action ni {route extend trim}} {
        continue
    }
    set open [open_pins [$block findNet $name]]
    if {[llength $open]} {
        puts "eco: $name leaves [join $open {, }] unjoined"
        incr open_count
    }
}
close $file
if {$open_count} {
    error "$open_count changed nets leave pins unjoined"
}
puts "eco: every changed net joins all of its pins"

# Check that no cell moved and the antennas hold
set differences [compare_placement $placed_before [placement_snapshot $block]]
if {[llength $differences]} {
    error "the splice changed the placement:\n[join [lrange $differences 0 19] \n]"
}
check_antennas -report_file $eco_dir/antennas.rpt
check_placement -verbose

# Save the ECO design
write_db $eco_dir/tbm_eco_final.odb
write_def $eco_dir/tbm_eco_final.def
write_verilog $eco_dir/tbm_eco_final.v
puts "eco: saved the ECO design"
