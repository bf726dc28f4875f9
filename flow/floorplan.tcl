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
if {$core_rows ne ""} {
    set rows $core_rows
}
set core_height [expr {$rows * $row_height}]
set core_width [expr {$aspect_ratio * $core_height}]
puts [format "flow: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, %.1f%% utilization" $cell_area $macro_area \
    $core_width $core_height [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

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

# Remove the rows in narrow gaps between neighbouring SRAM halos
# A gap of a few microns beside the staging SRAMs holds short rows that no M7 strap of one net
# crosses, so cells there hang on the rails alone and showed the worst static drop.
set band_macros [lsort -integer -index 0 [lmap inst [concat $banks $staging] {
    set box [$inst getBBox]
    list [$box xMin] [$box xMax] [$box yMin] [$box yMax]
}]]
set halo [ord::microns_to_dbu $macro_halo]
set cut_rows 0
for {set i 1} {$i < [llength $band_macros]} {incr i} {
    lassign [lindex $band_macros [expr {$i - 1}]] - west_x1 west_y0 west_y1
    lassign [lindex $band_macros $i] east_x0 - east_y0 east_y1
    set gap_x0 [expr {$west_x1 + $halo}]
    set gap_x1 [expr {$east_x0 - $halo}]
    set band_low [expr {max($west_y0, $east_y0) - $halo}]
    set band_high [expr {min($west_y1, $east_y1) + $halo}]
    if {$gap_x1 <= $gap_x0 || $gap_x1 - $gap_x0 >= [ord::microns_to_dbu $narrow_gap]} {
        continue
    }
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $band_low || [$box yMin] >= $band_high || [$box xMax] <= $gap_x0 || [$box xMin] >= $gap_x1} {
            continue
        }
        set step [$row getSpacing]
        lassign [$row getOrigin] row_x row_y
        set sites [$row getSiteCount]
        set left_sites [expr {($gap_x0 - $row_x) / $step}]
        set right_start [expr {$row_x + (($gap_x1 - $row_x + $step - 1) / $step) * $step}]
        set right_sites [expr {$sites - ($right_start - $row_x) / $step}]
        set site [$row getSite]
        set orient [$row getOrient]
        set name [$row getName]
        odb::dbRow_destroy $row
        if {$left_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left_sites $step
        }
        if {$right_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $right_start $row_y $orient HORIZONTAL $right_sites $step
        }
        incr cut_rows
    }
}
puts "flow: $cut_rows rows cut at narrow gaps between SRAM halos"
set bank_y0 [ord::dbu_to_microns [[[lindex $banks 0] getBBox] yMin]]

# Cut rows around the halos and place taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Line the M7 straps up with the feed lattices
# Each net's straps repeat at a pitch that divides the feed pitch, from a column of its feed
# lattice, so that a strap of the net lies under every one of its feed sites.
if {abs($feed_pitch / $m7_pitch - round($feed_pitch / $m7_pitch)) > 1e-6} {
    error "M7 pitch $m7_pitch um does not divide the feed pitch $feed_pitch um"
}
set feed_vdd_x [lindex $feed_origin_vdd 0]
set feed_vss_x [lindex $feed_origin_vss 0]
set m7_offset [expr {fmod($feed_vdd_x, $m7_pitch)}]
set m7_vss_shift [expr {fmod($feed_vss_x - $feed_vdd_x + $m7_pitch, $m7_pitch)}]
if {$m7_vss_shift < $m7_strap_width + 0.4 || $m7_pitch - $m7_vss_shift < $m7_strap_width + 0.4} {
    error [format "VSS straps %.3f um east of the VDD straps leave no room between them" $m7_vss_shift]
}
puts [format "flow: M7 straps every %.3f um, VDD from %.3f um, VSS %.3f um east of each" \
    $m7_pitch [expr {$core_x0 + $m7_offset}] $m7_vss_shift]

# Put every VSS strap centre on a site boundary
# The scan flop's own V1 beside its VSS rail came within 30 nm, corner to corner, of a rail
# stack's outer V1 cut where a VSS strap centre lay 10 to 26 nm past a boundary, which the rule
# deck forbids (V1.S.3). The 8.1 um pitch of 150 sites kept every centre on one. Half a site
# off the lattice, every VSS feed site still lies on its strap.
set site_width [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]
proc site_snap {x} {
    global core_x0 site_width
    return [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
}
set strap_x [dict create VDD {} VSS {}]
for {set x [expr {$core_x0 + $m7_offset}]} {$x + $m7_strap_width / 2 < $core_x1} {set x [expr {$x + $m7_pitch}]} {
    dict lappend strap_x VDD $x
    if {$x + $m7_vss_shift + $m7_strap_width / 2 < $core_x1} {
        dict lappend strap_x VSS [site_snap [expr {$x + $m7_vss_shift}]]
    }
}

# Keep the row ends out from under the M7 straps
# A rail that ends inside an M7 strap gets a clipped stack, whose M5 pad can come out an even
# multiple of the minimum width, which the rule deck forbids (M5.W.3). Such a row is shortened
# to the strap's far edge, and its end cap moves with it.
set strap_half [ord::microns_to_dbu [expr {$m7_strap_width / 2}]]
set strap_centres [lsort -integer [lmap x [concat [dict get $strap_x VDD] [dict get $strap_x VSS]] {ord::microns_to_dbu $x}]]
set shortened 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set old_x0 [$box xMin]
    set old_x1 [$box xMax]
    set step [$row getSpacing]
    set x0 $old_x0
    set x1 $old_x1
    foreach centre $strap_centres {
        if {$x0 > $centre - $strap_half && $x0 < $centre + $strap_half} {
            set x0 [expr {$x0 + (($centre + $strap_half - $x0 + $step - 1) / $step) * $step}]
        }
        if {$x1 > $centre - $strap_half && $x1 < $centre + $strap_half} {
            set x1 [expr {$x1 - (($x1 - $centre + $strap_half + $step - 1) / $step) * $step}]
        }
    }
    if {$x0 == $old_x0 && $x1 == $old_x1} {
        continue
    }

    # Move the end caps to the new ends
    set row_y [$box yMin]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $tap_master} {
            continue
        }
        set cap [$inst getBBox]
        if {[$cap yMin] != $row_y || [$cap xMax] <= $old_x0 || [$cap xMin] >= $old_x1} {
            continue
        }
        set status [$inst getPlacementStatus]
        if {[$cap xMin] == $old_x0 && $x0 != $old_x0} {
            $inst setPlacementStatus PLACED
            $inst setLocation $x0 $row_y
            $inst setPlacementStatus $status
        } elseif {[$cap xMax] == $old_x1 && $x1 != $old_x1} {
            $inst setPlacementStatus PLACED
            $inst setLocation [expr {$x1 - [$cap dx]}] $row_y
            $inst setPlacementStatus $status
        } elseif {[$cap xMin] < $x0 || [$cap xMax] > $x1} {
            error "tap [$inst getName] lies in the part of a row under an M7 strap"
        }
    }

    # Replace the row by its shortened copy
    set site [$row getSite]
    set orient [$row getOrient]
    set name [$row getName]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $x0 $row_y $orient HORIZONTAL [expr {($x1 - $x0) / $step}] $step
    incr shortened
}
puts "flow: $shortened rows shortened to end clear of the M7 straps"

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

# Stack the rails up to the M7 straps
# Every via array of the grid is spread to a 78 nm cut pitch, because the rule deck wants 45 nm
# between V6 cuts where the technology LEF allows 34.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
foreach net {VDD VSS} {
    foreach x [dict get $strap_x $net] {
        add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -nets $net \
            -offset [expr {$x - $core_x0}] -pitch $core_width -number_of_straps 1
    }
}
add_pdn_connect -grid core -layers {M1 M7} -cut_pitch [list $strap_cut_pitch $strap_cut_pitch]

# Cross-connect the M7 straps with M6 straps
# The M6 straps form a grid of their own. In the rail grid, pdngen refuses every stack that
# meets an M6 strap of its own net, which would leave the rail under each strap open. The
# M6 to M7 cuts are spread to the deck's via spacing, which the default array breaks.
define_pdn_grid -name lateral -voltage_domains CORE
add_pdn_stripe -grid lateral -layer M6 -width $m6_strap_width -spacing $m6_spacing -pitch $m6_pitch \
    -offset $m6_vdd_offset -starts_with POWER
foreach net {VDD VSS} {
    foreach x [dict get $strap_x $net] {
        add_pdn_stripe -grid lateral -layer M7 -width $m7_strap_width -nets $net \
            -offset [expr {$x - $core_x0}] -pitch $core_width -number_of_straps 1
    }
}
add_pdn_connect -grid lateral -layers {M6 M7} -cut_pitch [list $strap_cut_pitch $strap_cut_rows]

# Tie the upright SRAMs' M4 supply pins to M5 straps, and run M6 straps across them
# Stacks from the M4 pins straight up to M7 would stand at every pin under each M7 strap and
# block the other net's M6 straps, which left a bank between two fed M7 straps with no sideways
# path and 7.8% of drop. The pins rise through M5 instead. Over each SRAM, M6 straps of the core's
# width lie in line with the core's, so that they join across the halos, and a second set lies
# half way between them. Each kind keeps one width, since M6 shapes must stay rectangles.
set upright_masters fakeram_256x128
if {$arrangement eq "upright"} {
    set upright_masters $sram_masters
}
set sram_m6_offset [expr {fmod($core_y0 + $m6_vdd_offset - $bank_y0, $m6_pitch)}]
if {$sram_m6_offset < 0} {
    set sram_m6_offset [expr {$sram_m6_offset + $m6_pitch}]
}
set sram_m5_spacing [expr {$sram_m5_pitch / 2 - $sram_m5_width}]
define_pdn_grid -name srams -macro -cells $upright_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid srams -layer M5 -width $sram_m5_width -spacing $sram_m5_spacing -pitch $sram_m5_pitch \
    -offset $sram_m5_offset -starts_with POWER
add_pdn_stripe -grid srams -layer M6 -width $m6_strap_width -spacing $m6_spacing -pitch $m6_pitch \
    -offset $sram_m6_offset -starts_with POWER -extend_to_boundary
set sram_m6_spacing [expr {$m6_pitch / 2 - $sram_m6_width}]
add_pdn_stripe -grid srams -layer M6 -width $sram_m6_width -spacing $sram_m6_spacing -pitch $m6_pitch \
    -offset [expr {fmod($sram_m6_offset + $m6_pitch / 4, $m6_pitch)}] -starts_with POWER -extend_to_boundary
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch [list $strap_cut_pitch $strap_cut_rows]

# Cross the turned SRAMs' M4 supply pins, which then run upright like M7, with M6 straps
if {$arrangement eq "turned" && [llength $staging]} {
    define_pdn_grid -name staging -macro -cells fakeram7_64x256 -voltage_domains CORE \
        -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
    add_pdn_stripe -grid staging -layer M6 -width $m6_strap_width -spacing $staging_m6_spacing \
        -pitch $staging_m6_pitch -starts_with POWER
    add_pdn_connect -grid staging -layers {M4 M6} -cut_pitch [list $strap_cut_pitch $strap_cut_pitch]
    add_pdn_connect -grid staging -layers {M6 M7} -cut_pitch [list $strap_cut_pitch $strap_cut_rows]
}
# Add an M7 strap of a net where a row of the bank band ends far from that net's straps
# Rows in the bank channels are about 10 um long, and the regular pitch leaves up to 8 um of rail
# past the last strap of one net. A clock buffer at such an end dropped more than 3% on the rail.
set strap_clearance [expr {$m7_strap_width + 0.4}]
set band_rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [ord::dbu_to_microns [$box yMin]]
    if {$y >= $bank_y0 && $y < $bank_y0 + $bank_height} {
        dict set band_rows [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]] 1
    }
}
set added 0
foreach span [dict keys $band_rows] {
    lassign $span row_x0 row_x1
    foreach net {VDD VSS} {
        set inside [lsort -real [lmap x [dict get $strap_x $net] {expr {$x > $row_x0 && $x < $row_x1 ? $x : [continue]}}]]
        set ends {}
        if {![llength $inside]} {
            lappend ends [expr {($row_x0 + $row_x1) / 2}]
        } else {
            if {[lindex $inside 0] - $row_x0 > $rail_reach} {
                lappend ends [expr {$row_x0 + ([lindex $inside 0] - $row_x0) / 2}]
            }
            if {$row_x1 - [lindex $inside end] > $rail_reach} {
                lappend ends [expr {[lindex $inside end] + ($row_x1 - [lindex $inside end]) / 2}]
            }
        }
        foreach wanted $ends {
            # Move the strap the least distance that keeps it clear of every strap of both nets
            set x ""
            foreach shift {0 0.3 -0.3 0.6 -0.6 0.9 -0.9 1.2 -1.2 1.5 -1.5} {
                set candidate [expr {$wanted + $shift}]
                if {$net eq "VSS"} {
                    set candidate [site_snap $candidate]
                }
                set clear 1
                foreach other [concat [dict get $strap_x VDD] [dict get $strap_x VSS]] {
                    if {abs($candidate - $other) < $strap_clearance} {
                        set clear 0
                        break
                    }
                }
                if {$clear && $candidate - $m7_strap_width / 2 > $row_x0 && $candidate + $m7_strap_width / 2 < $row_x1} {
                    set x $candidate
                    break
                }
            }
            if {$x eq ""} {
                continue
            }
            incr added
            puts [format "flow: %s strap at %.3f um for the rows from %.3f to %.3f um" $net $x $row_x0 $row_x1]
            foreach grid {core lateral} {
                add_pdn_stripe -grid $grid -layer M7 -width $m7_strap_width -nets $net \
                    -offset [expr {$x - $core_x0}] -pitch $core_width -number_of_straps 1
            }
            dict lappend strap_x $net $x
        }
    }
}
puts "flow: $added M7 straps added at row ends in the bank band"

# Check that no row ends under an M7 strap
set all_straps [concat [dict get $strap_x VDD] [dict get $strap_x VSS]]
foreach row [$block getRows] {
    set box [$row getBBox]
    foreach end [list [$box xMin] [$box xMax]] {
        foreach x $all_straps {
            if {abs($end - [ord::microns_to_dbu $x]) < $strap_half} {
                error [format "row [$row getName] ends at %.3f um under the M7 strap at %.3f um" [ord::dbu_to_microns $end] $x]
            }
        }
    }
}

# Build the grids without trimming
# Trimming drops an M6 strap that crosses only one M7 strap of its net, which removed every M6
# strap from the bank channels.
pdngen -skip_trim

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

# Bridge the M6 straps across the SRAM halos
# The SRAMs' M6 straps end at the macro edge and the core's at the halo edge, so each strap of
# the bank band is joined across the halo gap where no shape of the other net lies.
set m6_layer [[ord::get_db_tech] findLayer M6]
set bridge_gap [ord::microns_to_dbu [expr {2 * $macro_halo + 0.5}]]
set bridged 0
foreach net_name {VDD VSS} other_name {VSS VDD} {
    set others {}
    foreach swire [[$block findNet $other_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set on_m6 [expr {[$via getBottomLayer] eq $m6_layer || [$via getTopLayer] eq $m6_layer}]
            } else {
                set on_m6 [expr {[$box getTechLayer] eq $m6_layer}]
            }
            if {$on_m6} {
                lappend others [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    set lines [dict create]
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m6_layer && [$box getWireShapeType] eq "STRIPE"} {
                dict lappend lines [expr {([$box yMin] + [$box yMax]) / 2}] [list [$box xMin] [$box xMax] $swire [$box yMin] [$box yMax]]
            }
        }
    }
    dict for {centre segments} $lines {
        set segments [lsort -integer -index 0 $segments]
        for {set i 1} {$i < [llength $segments]} {incr i} {
            lassign [lindex $segments [expr {$i - 1}]] - left_end swire left_y0 left_y1
            lassign [lindex $segments $i] right_start - - right_y0 right_y1
            set y0 [expr {min($left_y0, $right_y0)}]
            set y1 [expr {max($left_y1, $right_y1)}]
            if {$right_start <= $left_end || $right_start - $left_end > $bridge_gap} {
                continue
            }
            set blocked 0
            foreach other $others {
                lassign $other ox0 oy0 ox1 oy1
                if {$ox0 < $right_start && $ox1 > $left_end && $oy0 < $y1 && $oy1 > $y0} {
                    set blocked 1
                    break
                }
            }
            if {!$blocked} {
                odb::dbSBox_create $swire $m6_layer $left_end $y0 $right_start $y1 STRIPE
                incr bridged
            }
        }
    }
}
puts "flow: $bridged M6 straps bridged across the SRAM halos"

# Check and save
check_macros
check_supplies
save_stage floorplan
