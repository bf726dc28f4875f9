# Floorplan of tbm

source flow/setup.tcl
source flow/lib.tcl

# Read the synthesized netlist
load_libraries
read_verilog $::env(SYNTH_NETLIST_FILES)
link_design $design_name
read_constraints
set block [ord::get_db_block]

# Size the core from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set rows [expr {round(sqrt($core_area / $aspect_ratio) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {$aspect_ratio * $core_height}]
puts [format "flow: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um" $cell_area $macro_area $core_width $core_height]

# Make the die, rows and tracks
set core_x0 $core_margin
set core_y0 $core_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
set die_x1 [expr {$core_x1 + $core_margin}]
set die_y1 [expr {$core_y1 + $core_margin}]
initialize_floorplan -site $site_name -die_area [list 0 0 $die_x1 $die_y1] -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# Find the pool banks by master, in bank order
set banks {}
set staging {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram_256x128"} {
        if {![regexp {gen_bank\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
            error "pool bank [$inst getName] has no bank index"
        }
        lappend banks [list $index $inst]
    } elseif {$master eq "fakeram7_64x256"} {
        lappend staging $inst
    }
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
if {[llength $banks] % 2 || [llength $staging] ni {0 2}} {
    error "expected an even number of pool banks and two staging SRAMs"
}
if {![llength $staging]} {
    puts "flow: no staging SRAM in the netlist, the centre region is left to logic"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

# Size the centre region for each arrangement of the staging SRAMs
# Upright, they stand side by side with the engine between their pin edges. Turned, they are
# stacked with their pin edges facing a horizontal engine channel at mid-height of the band.
set pairs [expr {[llength $banks] / 2}]
set west_pairs [expr {($pairs + 1) / 2}]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set pair_step [expr {$pair_width + 2 * $macro_halo}]
set staging_width 0.0
set staging_height 0.0
if {[llength $staging]} {
    set staging_width [ord::dbu_to_microns [[[lindex $staging 0] getMaster] getWidth]]
    set staging_height [ord::dbu_to_microns [[[lindex $staging 0] getMaster] getHeight]]
}
set upright_centre [expr {2 * $staging_width + 4 * $macro_halo + $centre_channel_min}]
set turned_centre [expr {$staging_height + 2 * $macro_halo + $centre_channel_min}]
set turned_channel [expr {$bank_height - 2 * $staging_width}]

# Narrow the west strip first, and turn the staging SRAMs only when upright ones do not fit
# Turned, their M4 pins lie along a horizontal edge and off the M4 tracks, and the router found
# no access point for 521 of them.
set row_width [expr {$pairs * $pair_step}]
set arrangement ""
foreach {wanted needed} [list upright $upright_centre turned $turned_centre] {
    foreach strip [list $west_strip $west_strip_min] {
        set centre [expr {$core_width - $strip - $macro_halo - $row_width}]
        if {$centre >= $needed && ($wanted eq "upright" || $turned_channel >= $centre_channel_min)} {
            set arrangement $wanted
            break
        }
    }
    if {$arrangement ne ""} {
        break
    }
}
if {$arrangement eq ""} {
    error [format "core of %.1f um leaves %.1f um for the centre region, %.1f um needed" $core_width $centre $turned_centre]
}
puts [format "flow: west strip %.1f um, centre region %.1f um, staging SRAMs %s" $strip $centre $arrangement]

# Place the bank pairs, west half from the west strip and east half flush with the east edge
# The west bank of a pair is mirrored (FN) so that both pin edges face the shared channel.
set band_y0 [expr {$core_y0 + $south_strip}]
for {set pair 0} {$pair < $pairs} {incr pair} {
    if {$pair < $west_pairs} {
        set x [expr {$core_x0 + $strip + $macro_halo + $pair * $pair_step}]
    } else {
        set x [expr {$core_x1 - $pair_width - ($pairs - 1 - $pair) * $pair_step}]
    }
    set west_bank [lindex $banks [expr {2 * $pair}]]
    set east_bank [lindex $banks [expr {2 * $pair + 1}]]
    place_macro -macro_name [$west_bank getName] -location [list $x $band_y0] -orientation MY
    place_macro -macro_name [$east_bank getName] -location [list [expr {$x + $bank_width + $bank_channel}] $band_y0] -orientation R0
}

# Place the staging SRAMs in the centre region, pins facing the engine
# The spill buffer is the west or lower one, so that its data runs from the banks to the AXI side.
set centre_x0 [expr {$core_x0 + $strip + $west_pairs * $pair_step}]
set centre_x1 [expr {$core_x1 - ($pairs - $west_pairs) * $pair_step + $macro_halo}]
set staging [lsort -command {apply {{a b} {expr {[string match *spill* [$b getName]] - [string match *spill* [$a getName]]}}}} $staging]
set engine_channel 0.0
if {$arrangement eq "upright" && [llength $staging]} {
    set engine_channel [expr {$centre_x1 - $centre_x0 - 2 * $staging_width - 4 * $macro_halo}]
    place_macro -macro_name [[lindex $staging 0] getName] -location [list [expr {$centre_x0 + 2 * $macro_halo}] $band_y0] -orientation MY
    place_macro -macro_name [[lindex $staging 1] getName] -location [list [expr {$centre_x1 - 2 * $macro_halo - $staging_width}] $band_y0] -orientation R0
} elseif {[llength $staging]} {
    set engine_channel $turned_channel
    set x [expr {($centre_x0 + $centre_x1 - $staging_height) / 2}]
    place_macro -macro_name [[lindex $staging 0] getName] -location [list $x $band_y0] -orientation R270
    place_macro -macro_name [[lindex $staging 1] getName] -location [list $x [expr {$band_y0 + $bank_height - $staging_width}]] -orientation R90

    # Shift each turned SRAM so that its M4 pins, now on a horizontal edge, sit on M5 tracks
    set m5_x [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
    set m5_offset [lindex $m5_x 0]
    set m5_pitch [expr {[lindex $m5_x 1] - [lindex $m5_x 0]}]
    foreach inst $staging {
        lassign [[$inst findITerm {wd_in[0]}] getAvgXY] found pin_x pin_y
        set shift [expr {($pin_x - $m5_offset) % $m5_pitch}]
        lassign [$inst getLocation] inst_x inst_y
        $inst setPlacementStatus PLACED
        place_macro -macro_name [$inst getName] -orientation [$inst getOrient] -exact \
            -location [list [ord::dbu_to_microns [expr {$inst_x - $shift}]] [ord::dbu_to_microns $inst_y]]
    }
}
foreach inst [concat $banks $staging] {
    $inst setPlacementStatus FIRM
}
puts [format "flow: %d bank pairs, engine channel %.1f um" $pairs $engine_channel]
check_macros

# Fence each pair's own registers into its channel
# Only the pair's arbiters, muxes and read registers may sit between the banks. The ports are
# not guided into their quarters, because that cost 780 ps on the grant paths in trial placement.
for {set pair 0} {$pair < $pairs} {incr pair} {
    set west_box [[lindex $banks [expr {2 * $pair}]] getBBox]
    set east_box [[lindex $banks [expr {2 * $pair + 1}]] getBBox]
    set box [list [ord::dbu_to_microns [$west_box xMax]] $band_y0 [ord::dbu_to_microns [$east_box xMin]] [expr {$band_y0 + $bank_height}]]
    guide_region channel_$pair EXCLUSIVE $box [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {^gen_bank\\?\[(\d+)\\?\]\.}
}

# Cut rows around the halos and place taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pixel ports on the north edge, each above its quarter of the row, port 0 westmost
set quarter [expr {$core_width / 4}]
for {set port 0} {$port < 4} {incr port} {
    set x0 [expr {$core_x0 + $port * $quarter}]
    set names [lmap pin [get_ports px${port}_*] {get_full_name $pin}]
    set_io_pin_constraint -pin_names $names -region [format "top:%.3f-%.3f" $x0 [expr {$x0 + $quarter}]]
}

# AXI4 on the south edge, over the middle
set middle [expr {($core_x0 + $core_x1) / 2}]
set names [lmap pin [get_ports m_axi_*] {get_full_name $pin}]
set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" [expr {$middle - $axi_pin_span / 2}] [expr {$middle + $axi_pin_span / 2}]]

# Clock at the south-west corner, then resets and scan, ring and descriptor up the west edge
set third [expr {$core_height / 3}]
set_io_pin_constraint -pin_names clk -region [format "left:%.3f-%.3f" $core_y0 [expr {$core_y0 + 2}]]
set names [lmap pin [get_ports {rst_n scan_*}] {get_full_name $pin}]
set_io_pin_constraint -pin_names $names -region [format "left:%.3f-%.3f" [expr {$core_y0 + 3}] [expr {$core_y0 + $third}]]
set names [lmap pin [get_ports ring_*] {get_full_name $pin}]
set_io_pin_constraint -pin_names $names -region [format "left:%.3f-%.3f" [expr {$core_y0 + $third}] [expr {$core_y0 + 2 * $third}]]
set names [lmap pin [get_ports desc_*] {get_full_name $pin}]
set_io_pin_constraint -pin_names $names -region [format "left:%.3f-%.3f" [expr {$core_y0 + 2 * $third}] $core_y1]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the grid: M1 rails, M6 and M7 straps
# Rows start in R0, so VSS runs on the core's lower edge and VDD rails lie at odd row counts.
# Each M6 strap is centred on a rail of its own net and kept narrow, so that the stacks from M7
# down to the other net's rails pass beside it. The M6 pitch is an even number of rows with the
# VSS strap half way, at an odd count.
if {[[lindex [$block getRows] 0] getOrient] ne "R0"} {
    error "first row is not R0, so the rail parity below is wrong"
}
set m6_vdd_offset [expr {$m6_offset_rows * $row_height}]
set m6_pitch [expr {$m6_pitch_rows * $row_height}]
set m6_spacing [expr {$m6_pitch / 2 - $m6_strap_width}]
set m7_spacing [expr {$m7_pitch / 2 - $m7_strap_width}]

# Stack the rails up to the M7 straps
# Every via array of the grid is spread to a 78 nm cut pitch, because the rule deck wants 45 nm
# between V6 cuts where the technology LEF allows 34.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_spacing -pitch $m7_pitch \
    -offset $m7_offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M7} -cut_pitch [list $strap_cut_pitch $strap_cut_pitch]

# Cross-connect the M7 straps with M6 straps
# The M6 straps form a grid of their own. In the rail grid, pdngen refuses every stack that
# meets an M6 strap of its own net, which would leave the rail under each strap open. The
# M6 to M7 cuts are spread to the deck's via spacing, which the default array breaks.
define_pdn_grid -name lateral -voltage_domains CORE
add_pdn_stripe -grid lateral -layer M6 -width $m6_strap_width -spacing $m6_spacing -pitch $m6_pitch \
    -offset $m6_vdd_offset -starts_with POWER
add_pdn_stripe -grid lateral -layer M7 -width $m7_strap_width -spacing $m7_spacing -pitch $m7_pitch \
    -offset $m7_offset -starts_with POWER
add_pdn_connect -grid lateral -layers {M6 M7} -cut_pitch [list $strap_cut_pitch $strap_cut_rows]

# Tie the upright SRAMs' M4 supply pins up to the M7 straps
set upright_masters fakeram_256x128
if {$arrangement eq "upright"} {
    set upright_masters $sram_masters
}
define_pdn_grid -name srams -macro -cells $upright_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid srams -layers {M4 M7} -cut_pitch [list $strap_cut_pitch $strap_cut_pitch]

# Cross the turned SRAMs' M4 supply pins, which then run upright like M7, with M6 straps
if {$arrangement eq "turned" && [llength $staging]} {
    define_pdn_grid -name staging -macro -cells fakeram7_64x256 -voltage_domains CORE \
        -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    add_pdn_stripe -grid staging -layer M6 -width $m6_strap_width -spacing $staging_m6_spacing \
        -pitch $staging_m6_pitch -starts_with POWER
    add_pdn_connect -grid staging -layers {M4 M6} -cut_pitch [list $strap_cut_pitch $strap_cut_pitch]
    add_pdn_connect -grid staging -layers {M6 M7} -cut_pitch [list $strap_cut_pitch $strap_cut_rows]
}
pdngen

# Run each M6 strap that stops inside an M7 strap on to that strap's far edge
# pdngen cuts the M6 straps at the SRAM halos, and where the cut falls inside an M7 strap the
# strap end and the pad of the last rail stack make a shape that is not a rectangle.
set extended 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set m7_spans {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                lappend m7_spans [list [$box xMin] [$box xMax]]
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M6" || [$box getWireShapeType] ne "STRIPE"} {
                continue
            }
            set x0 [$box xMin]
            set x1 [$box xMax]
            foreach span $m7_spans {
                lassign $span low high
                if {$x1 > $low && $x1 < $high} {
                    set x1 $high
                }
                if {$x0 > $low && $x0 < $high} {
                    set x0 $low
                }
            }
            if {$x0 != [$box xMin] || $x1 != [$box xMax]} {
                odb::dbSBox_create $swire [$box getTechLayer] $x0 [$box yMin] $x1 [$box yMax] STRIPE
                odb::dbSBox_destroy $box
                incr extended
            }
        }
    }
}
puts "flow: $extended M6 strap ends run on to their M7 strap"

# Check and save
check_macros
check_supplies
save_stage floorplan
