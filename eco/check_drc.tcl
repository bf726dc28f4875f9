# Design rules of a routed layout

source flow/setup.tcl
source flow/lib.tcl
set eco_dir $::env(ECO_DIR)
set layout $::env(ECO_DRC_LAYOUT)
set tag $::env(ECO_DRC_TAG)
load_libraries
if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    read_db $layout
}

# Check the whole layout with the tool set's own rule check
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
}
if {![llength [info procs check_routing_drc]]} {
    error "the tool set gives no rule check for a routed layout"
}
set count [check_routing_drc $eco_dir/drc_$tag.rpt]
puts "eco: $tag has $count DRC violations ([file tail $layout])"
