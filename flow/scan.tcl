# Scan flop swap for tbm

source flow/setup.tcl
source flow/lib.tcl
load_stage floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# Swap every flop that has a scan twin
# ASAP7 has no working scan_replace, so each flop is rebuilt from its twin in the database.
# SI takes the D net until the chains are stitched, which keeps the function in both modes.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SI] connect [dict get $nets D]
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "flow: $swapped flops swapped for scan flops"

# Check and save
check_supplies
save_stage scan
