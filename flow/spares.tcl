# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]
set reach [ord::microns_to_dbu $spare_reach]
set row_dbu [ord::microns_to_dbu $row_height]

# Find the regions by the macros and the channel fences
set banks [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set inst
}]
set staging [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} continue
    set inst
}]
set band_y0 [tcl::mathfunc::min {*}[lmap inst $banks {[$inst getBBox] yMin}]]
set band_y1 [tcl::mathfunc::max {*}[lmap inst $banks {[$inst getBBox] yMax}]]
set west_x [tcl::mathfunc::min {*}[lmap inst $banks {[$inst getBBox] xMin}]]
set staging_x0 [tcl::mathfunc::min {*}[lmap inst $staging {[$inst getBBox] xMin}]]
set staging_x1 [tcl::mathfunc::max {*}[lmap inst $staging {[$inst getBBox] xMax}]]
set centre_x0 [tcl::mathfunc::max {*}[lmap inst $banks {
    set box [$inst getBBox]
    if {[$box xMax] > $staging_x0} continue
    $box xMax
}]]
set centre_x1 [tcl::mathfunc::min {*}[lmap inst $banks {
    set box [$inst getBBox]
    if {[$box xMin] < $staging_x1} continue
    $box xMin
}]]
set fences {}
foreach region [$block getRegions] {
    if {![regexp {^channel_(\d+)$} [$region getName] -> pair]} {
        continue
    }
    set box [lindex [$region getBoundaries] 0]
    lappend fences [list channel$pair [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$block findGroup [$region getName]]]
}
puts [format "flow: spare regions from %d banks, %d staging SRAMs and %d channel fences" \
    [llength $banks] [llength $staging] [llength $fences]]

# Name the region of a point
proc spare_region {x y} {
    global fences band_y0 band_y1 west_x centre_x0 centre_x1
    foreach fence $fences {
        lassign $fence name x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return $name
        }
    }
    if {$x < $west_x} {
        return west
    } elseif {$y < $band_y0} {
        return south
    } elseif {$y > $band_y1} {
        return north
    } elseif {$x >= $centre_x0 && $x <= $centre_x1} {
        return centre
    }
    return band
}

# Collect the logic cells, the blocked boxes and the registers that the targeted spares serve
# Macros block their halo too. A cluster takes a box of half its row length on two rows.
set logic {}
set blocked {}
set arbiters [dict create]
set decode_registers {}
set served_registers {}
set halo [ord::microns_to_dbu $macro_halo]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    lappend logic [$inst getLocation]
    set name [string map {\\ ""} [$inst getName]]
    set box [$inst getBBox]
    set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[regexp {^gen_bank\[(\d+)\]\.u_bank\.u_arbiter\.} $name -> bank]} {
        dict lappend arbiters $bank $centre
        lappend served_registers $inst
    } elseif {[string match ${spare_decode_registers}* $name]} {
        lappend decode_registers $centre
        lappend served_registers $inst
    }
}
if {[dict size $arbiters] == 0 || [llength $decode_registers] == 0} {
    error "found [dict size $arbiters] arbiters and [llength $decode_registers] decode registers"
}
puts [format "flow: %d arbiters with %d registers, %d registers matching %s" [dict size $arbiters] \
    [llength [concat {*}[dict values $arbiters]]] [llength $decode_registers] $spare_decode_registers]

# Leave out cells that global placement left over a macro or its halo
# Legalization moves them to the macro's edge, where the clusters beside it reach them.
set logic [lmap cell $logic {
    lassign $cell x y
    set over 0
    foreach box $blocked {
        lassign $box bx0 by0 bx1 by1
        if {$x > $bx0 && $x < $bx1 && $y > $by0 && $y < $by1} {
            set over 1
        }
    }
    if {$over} continue
    set cell
}]
# Measure the row length of a mix
proc mix_length {mix} {
    global db spare_flavour
    set length 0
    foreach {type master count} $mix {
        set length [expr {$length + $count * [[$db findMaster ${master}_ASAP7_75t_$spare_flavour] getWidth]}]
    }
    return $length
}
set cluster_length [mix_length [concat $spare_mix $spare_mix_full $spare_mix_flop]]
set core [$block getCoreArea]
set occupied {}

# Give the box of a cluster of a row length at a site
proc cluster_box {site length} {
    global row_dbu
    lassign $site x y rows
    set width [expr {$length / $rows + [ord::microns_to_dbu 0.5]}]
    return [list [expr {$x - $width / 2}] $y [expr {$x + $width / 2}] [expr {$y + $rows * $row_dbu}]]
}

# Check that a cluster of some rows at a point sits in the core, clear of macros and of the
# clusters laid so far, and wholly inside or outside a fence
proc cluster_fits {x y rows length} {
    global blocked fences core occupied
    lassign [cluster_box [list $x $y $rows] $length] x0 y0 x1 y1
    if {$x0 < [$core xMin] || $x1 > [$core xMax] || $y0 < [$core yMin] || $y1 > [$core yMax]} {
        return 0
    }
    foreach box [concat $blocked $occupied] {
        lassign $box bx0 by0 bx1 by1
        if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} {
            return 0
        }
    }
    foreach fence $fences {
        lassign $fence name bx0 by0 bx1 by1
        set inside [expr {$x0 >= $bx0 && $x1 <= $bx1 && $y0 >= $by0 && $y1 <= $by1}]
        set apart [expr {$x1 <= $bx0 || $x0 >= $bx1 || $y1 <= $by0 || $y0 >= $by1}]
        if {!$inside && !$apart} {
            return 0
        }
    }
    return 1
}

# Snap a point to a row and move it, within a number of steps, to where a cluster fits
# A cluster is laid on two rows, or on four in a strip too narrow for two.
proc cluster_site {x y steps {length ""}} {
    global row_dbu core cluster_length
    if {$length eq ""} {
        set length $cluster_length
    }
    set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_dbu) * $row_dbu}]
    set step [ord::microns_to_dbu 0.5]
    foreach rows {2 4} {
        for {set ring 0} {$ring <= $steps} {incr ring} {
            foreach {dx dy} [list 0 0 [expr {$ring * $step}] 0 [expr {-$ring * $step}] 0 \
                    0 [expr {$ring * $row_dbu}] 0 [expr {-$ring * $row_dbu}]] {
                if {[cluster_fits [expr {$x + $dx}] [expr {$y + $dy}] $rows $length]} {
                    return [list [expr {$x + $dx}] [expr {$y + $dy}] $rows]
                }
            }
        }
    }
    return {}
}

# Lay the clusters of a region on a diamond lattice of the reach
# Points at (i, j) times the reach with i + j even leave no spot more than the reach away, in
# Manhattan distance, from its nearest point, with one point for every two reach squares. A region
# narrower than twice the reach gets one line of points instead, at the pitch that covers its
# width, where that takes fewer points.
# Lattice points lie on the region's edges too, so that no cell there is left out.
# A point is moved off a macro's halo by up to 7.5 um, or dropped, and the next step covers the
# cells that a dropped point would have.
proc lay_region {x0 y0 x1 y1} {
    global reach
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set points {}
    set line_count 0
    if {min($width, $height) < 2 * $reach} {
        set line_count [expr {int(ceil(double(max($width, $height)) / (2 * ($reach - min($width, $height) / 2))))}]
    }
    set rows [expr {int(ceil(double($height) / $reach))}]
    set columns [expr {int(ceil(double($width) / $reach))}]
    if {$line_count && $line_count <= ($rows + 1) * ($columns + 1) / 2} {
        for {set k 0} {$k < $line_count} {incr k} {
            if {$width < $height} {
                lappend points [list [expr {($x0 + $x1) / 2}] [expr {$y0 + int(($k + 0.5) * $height / $line_count)}]]
            } else {
                lappend points [list [expr {$x0 + int(($k + 0.5) * $width / $line_count)}] [expr {($y0 + $y1) / 2}]]
            }
        }
    } else {
        set row_pitch [expr {$height / $rows}]
        set column_pitch [expr {$width / $columns}]
        for {set j 0} {$j <= $rows} {incr j} {
            for {set i [expr {$j % 2}]} {$i <= $columns} {incr i 2} {
                lappend points [list [expr {$x0 + $i * $column_pitch}] [expr {$y0 + $j * $row_pitch}]]
            }
        }
    }
    set sites {}
    foreach point $points {
        set site [cluster_site {*}$point 15]
        if {[llength $site]} {
            lappend sites $site
        }
    }
    return $sites
}

# Lay the regions: each channel fence, the west strip, the south strip, the north band and the centre
set sites {}
foreach fence $fences {
    lassign $fence name x0 y0 x1 y1
    lappend sites {*}[lay_region $x0 $y0 $x1 $y1]
}
lappend sites {*}[lay_region [$core xMin] $band_y0 [expr {$west_x - $halo}] $band_y1]
lappend sites {*}[lay_region [$core xMin] [$core yMin] [$core xMax] [expr {$band_y0 - $halo}]]
lappend sites {*}[lay_region [$core xMin] [expr {$band_y1 + $halo}] [$core xMax] [$core yMax]]
lappend sites {*}[lay_region [expr {$centre_x0 + $halo}] $band_y0 [expr {$centre_x1 - $halo}] $band_y1]
puts "flow: [llength $sites] spare clusters laid by region"

# Find the cells out of reach of every cluster
proc out_of_reach {cells sites} {
    global reach
    set far {}
    foreach cell $cells {
        lassign $cell cx cy
        set covered 0
        foreach site $sites {
            if {abs($cx - [lindex $site 0]) + abs($cy - [lindex $site 1]) <= $reach} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            lappend far $cell
        }
    }
    return $far
}

# Add clusters until every logic cell is within reach
# Each new cluster goes to the spot near a cell out of reach that covers most such cells.
set far [out_of_reach $logic $sites]
set added 0
while {[llength $far]} {
    set best_site {}
    set best_count 0
    lassign [lindex $far 0] fx fy
    foreach dx [list 0 [expr {-$reach / 2}] [expr {$reach / 2}]] {
        foreach dy [list 0 [expr {-$reach / 2}] [expr {$reach / 2}]] {
            set site [cluster_site [expr {$fx + $dx}] [expr {$fy + $dy}] 10]
            if {![llength $site] || abs($fx - [lindex $site 0]) + abs($fy - [lindex $site 1]) > $reach} {
                continue
            }
            set count [expr {[llength $far] - [llength [out_of_reach $far [list $site]]]}]
            if {$count > $best_count} {
                set best_count $count
                set best_site $site
            }
        }
    }
    if {![llength $best_site]} {
        puts [format "flow: no spare cluster fits within reach of the cell at %.1f %.1f um" \
            [ord::dbu_to_microns $fx] [ord::dbu_to_microns $fy]]
        set far [lrange $far 1 end]
        continue
    }
    lappend sites $best_site
    puts [format "flow: spare cluster added at %.1f %.1f um for %d cells" \
        [ord::dbu_to_microns [lindex $best_site 0]] [ord::dbu_to_microns [lindex $best_site 1]] $best_count]
    set far [out_of_reach $far [list $best_site]]
    incr added
}

# Measure the largest distance from a logic cell to its nearest cluster
set worst 0
foreach cell $logic {
    lassign $cell cx cy
    set best [expr {2 ** 40}]
    foreach site $sites {
        set best [expr {min($best, abs($cx - [lindex $site 0]) + abs($cy - [lindex $site 1]))}]
    }
    set worst [expr {max($worst, $best)}]
}
puts [format "flow: %d spare clusters added where cells were out of reach, %d in all, largest distance %.1f um" \
    $added [llength $sites] [ord::dbu_to_microns $worst]]

# Create each cluster's cells and tie their inputs low
# Spare flops take the clock and scan_en, and the chains are stitched through them next. A clock
# gate goes into the cluster nearest to the middle of each region.
set main_clock [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set counts [dict create]
set regions [dict create]
foreach site $sites {
    dict lappend regions [spare_region {*}[lrange $site 0 1]] $site
}
set gate_sites {}
dict for {region region_sites} $regions {
    set mean_x [expr {[tcl::mathop::+ {*}[lmap site $region_sites {lindex $site 0}]] / [llength $region_sites]}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap site $region_sites {lindex $site 1}]] / [llength $region_sites]}]
    set nearest [lindex [lsort -integer -index 0 [lmap site $region_sites {
        list [expr {abs([lindex $site 0] - $mean_x) + abs([lindex $site 1] - $mean_y)}] $site
    }]] 0 1]
    lappend gate_sites $nearest
}

proc spare_name {region type} {
    global counts
    dict incr counts "$region $type"
    return spare_${region}_${type}_[dict get $counts "$region $type"]
}

proc spare_cell {region type master x y group} {
    global block db spare_flavour
    set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_$spare_flavour] [spare_name $region $type]]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {$group ne ""} {
        $group addInst $inst
    }
    return $inst
}

# Lay a cluster of a mix at a site, its tie cell first
# A cluster inside a fence joins the fence's group.
proc spare_cluster {region site mix length} {
    global block fences row_dbu main_clock scan_enable spares cluster_count
    incr cluster_count
    lassign $site x y rows
    set width [expr {$length / $rows + [ord::microns_to_dbu 0.5]}]
    set group ""
    foreach fence $fences {
        lassign $fence name x0 y0 x1 y1 fence_group
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set group $fence_group
        }
    }
    set tie [spare_cell $region tie TIELOx1 [expr {$x - $width / 2}] $y $group]
    set tie_net [odb::dbNet_create $block [$tie getName]_net]
    [$tie findITerm L] connect $tie_net
    set cursor [expr {$x - $width / 2 + [[$tie getMaster] getWidth]}]
    set row_y $y
    foreach {type master count} $mix {
        for {set copy 0} {$copy < $count} {incr copy} {
            if {$cursor > $x + $width / 2 && $row_y < $y + ($rows - 1) * $row_dbu} {
                set cursor [expr {$x - $width / 2}]
                set row_y [expr {$row_y + $row_dbu}]
            }
            set inst [spare_cell $region $type $master $cursor $row_y $group]
            set cursor [expr {$cursor + [[$inst getMaster] getWidth]}]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
                    continue
                }
                switch -- "$type [[$iterm getMTerm] getName]" {
                    "dff CLK" {
                        $iterm connect $main_clock
                    }
                    "dff SE" {
                        set held [$scan_enable isDoNotTouch]
                        $scan_enable setDoNotTouch 0
                        $iterm connect $scan_enable
                        $scan_enable setDoNotTouch $held
                    }
                    "dff SI" {}
                    default {
                        $iterm connect $tie_net
                    }
                }
            }
            lappend spares $inst
        }
    }
    lappend spares $tie
}

set spares {}
set cluster_count 0
set region_count [dict create]
foreach site [lsort -integer -index 1 [lsort -integer -index 0 $sites]] {
    set region [spare_region {*}[lrange $site 0 1]]
    set mix $spare_mix
    dict incr region_count $region
    if {[dict get $region_count $region] % 2} {
        lappend mix {*}$spare_mix_full
    }
    if {[dict get $region_count $region] % 4 == 1} {
        lappend mix {*}$spare_mix_flop
    }
    if {$site in $gate_sites} {
        lappend mix icg $spare_gate_master 1
    }
    spare_cluster $region $site $mix $cluster_length
}
set occupied [lmap site $sites {cluster_box $site $cluster_length}]

# Give the mean of a list of points, and the Manhattan distance from a point to a box
proc mean_point {points} {
    set count [llength $points]
    return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]]
}

proc box_distance {point box} {
    lassign $point x y
    lassign $box x0 y0 x1 y1
    return [expr {max($x0 - $x, 0, $x - $x1) + max($y0 - $y, 0, $y - $y1)}]
}

# Pick the free site near a point that puts a cluster closest to the farthest of some targets
# Candidates lie on a half-micron grid within a span of the point, and a filter may reject one.
proc nearest_site {point span length targets {filter ""}} {
    lassign $point px py
    set step [ord::microns_to_dbu 0.5]
    set reach [expr {$span / $step}]
    set best {}
    set best_distance 0
    for {set i -$reach} {$i <= $reach} {incr i} {
        for {set j -$reach} {$j <= $reach} {incr j} {
            set site [cluster_site [expr {$px + $i * $step}] [expr {$py + $j * $step}] 0 $length]
            if {![llength $site] || ($filter ne "" && ![{*}$filter $site $length])} {
                continue
            }
            set box [cluster_box $site $length]
            set distance [tcl::mathfunc::max {*}[lmap target $targets {box_distance $target $box}]]
            if {![llength $best] || $distance < $best_distance} {
                set best $site
                set best_distance $distance
            }
        }
    }
    return $best
}

# Lay the decode cluster beside the engine registers whose decode reaches every arbiter
# It goes on the side toward the arbiters, where a new copy of the decode is headed, and as
# close to the farthest of those registers as a free site allows.
set decode_centre [mean_point $decode_registers]
set arbiter_centre [mean_point [concat {*}[dict values $arbiters]]]
set toward [list [expr {[lindex $arbiter_centre 0] - [lindex $decode_centre 0]}] \
    [expr {[lindex $arbiter_centre 1] - [lindex $decode_centre 1]}]]

# Take a site on the arbiters' side whose cluster keeps half a micron off every register centre
# A cluster laid over a register would push it aside at legalization. The cluster's centre must
# also lie a margin ahead of the registers toward the arbiters, because later legalization moves
# the registers by up to a micron, and a cluster level with them ended on the far side.
proc decode_site_ok {site length} {
    global decode_centre decode_registers toward spare_decode_side
    set box [cluster_box $site $length]
    lassign $box x0 y0 x1 y1
    set dx [expr {($x0 + $x1) / 2 - [lindex $decode_centre 0]}]
    set dy [expr {($y0 + $y1) / 2 - [lindex $decode_centre 1]}]
    set ahead [expr {($dx * [lindex $toward 0] + $dy * [lindex $toward 1]) / hypot([lindex $toward 0], [lindex $toward 1])}]
    if {$ahead < [ord::microns_to_dbu $spare_decode_side]} {
        return 0
    }
    foreach point $decode_registers {
        if {[box_distance $point $box] < [ord::microns_to_dbu 0.5]} {
            return 0
        }
    }
    return 1
}

set decode_length [mix_length $spare_decode_mix]
set decode_site [nearest_site $decode_centre [ord::microns_to_dbu $spare_decode_distance] $decode_length \
    $decode_registers decode_site_ok]
if {![llength $decode_site]} {
    error "no site for the decode cluster within $spare_decode_distance um of $spare_decode_registers"
}
spare_cluster decode $decode_site $spare_decode_mix $decode_length
set decode_box [cluster_box $decode_site $decode_length]
lappend occupied $decode_box
puts [format "flow: decode cluster at %.1f %.1f um, %.1f um from the farthest of its registers" \
    [ord::dbu_to_microns [lindex $decode_site 0]] [ord::dbu_to_microns [lindex $decode_site 1]] \
    [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap point $decode_registers {box_distance $point $decode_box}]]]]

# Lay a buffer beside the two arbiters of each bank pair
# The arbiters are placed by their connections, not in their pair's channel, so each buffer goes
# where its own two arbiters lie.
set pair_length [mix_length $spare_pair_mix]
for {set pair 0} {2 * $pair + 1 < [dict size $arbiters]} {incr pair} {
    set own [list [mean_point [dict get $arbiters [expr {2 * $pair}]]] [mean_point [dict get $arbiters [expr {2 * $pair + 1}]]]]
    set site [nearest_site [mean_point $own] [ord::microns_to_dbu $spare_pair_distance] $pair_length $own]
    if {![llength $site]} {
        error "no site for pair $pair's buffer within $spare_pair_distance um of its arbiters"
    }
    spare_cluster pair$pair $site $spare_pair_mix $pair_length
    set box [cluster_box $site $pair_length]
    lappend occupied $box
    puts [format "flow: pair %d buffer at %.1f %.1f um, %.1f um from the farther of its arbiters" $pair \
        [ord::dbu_to_microns [lindex $site 0]] [ord::dbu_to_microns [lindex $site 1]] \
        [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap point $own {box_distance $point $box}]]]]
}

# Count the spares of each kind near the arbiters, within a radius
proc arbiter_counts {radius} {
    global spares arbiter_centre
    set counts [dict create]
    foreach inst $spares {
        if {![regexp {^spare_[a-z0-9]+_([a-z0-9]+)_\d+$} [$inst getName] -> type] || $type eq "tie"} {
            continue
        }
        set box [$inst getBBox]
        set centre [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        set distance [expr {abs([lindex $centre 0] - [lindex $arbiter_centre 0]) + abs([lindex $centre 1] - [lindex $arbiter_centre 1])}]
        if {$distance <= $radius} {
            dict incr counts $type
        }
    }
    return $counts
}

# Add full clusters near the arbiters until every kind is as plentiful there as it must be
# Sites are tried nearest first on a grid of half the reach, within the radius less a cluster.
# The count is kept 2 um inside the radius, because repair and the clock tree still move the
# arbiters' registers and so their mean.
set radius [ord::microns_to_dbu $spare_arbiter_radius]
set counted_radius [expr {$radius - [ord::microns_to_dbu 2.0]}]
set pitch [expr {$reach / 2}]
set candidates {}
for {set i [expr {-$radius / $pitch}]} {$i <= $radius / $pitch} {incr i} {
    for {set j [expr {-$radius / $pitch}]} {$j <= $radius / $pitch} {incr j} {
        set distance [expr {abs($i * $pitch) + abs($j * $pitch)}]
        if {$distance <= $radius - [ord::microns_to_dbu 5.0]} {
            lappend candidates [list $distance [expr {[lindex $arbiter_centre 0] + $i * $pitch}] \
                [expr {[lindex $arbiter_centre 1] + $j * $pitch}]]
        }
    }
}
set full_mix [concat $spare_mix $spare_mix_full]
set extra 0
foreach candidate [lsort -integer -index 0 $candidates] {
    set counts_near [arbiter_counts $counted_radius]
    set short [lmap {type count} $spare_arbiter_minimum {
        if {[dict exists $counts_near $type] && [dict get $counts_near $type] >= $count} continue
        set type
    }]
    if {![llength $short]} {
        break
    }
    set site [cluster_site [lindex $candidate 1] [lindex $candidate 2] 4]
    if {![llength $site]} {
        continue
    }
    set mix $full_mix
    if {"dff" in $short} {
        lappend mix {*}$spare_mix_flop
    }
    spare_cluster [spare_region {*}[lrange $site 0 1]] $site $mix $cluster_length
    lappend occupied [cluster_box $site $cluster_length]
    incr extra
}
set counts_near [arbiter_counts $counted_radius]
set near_total [tcl::mathop::+ {*}[dict values $counts_near]]
puts [format "flow: %d spare clusters added near the arbiters, %d spares within %.1f um of them: %s" \
    $extra $near_total [ord::dbu_to_microns $counted_radius] $counts_near]
foreach {type count} $spare_arbiter_minimum {
    if {![dict exists $counts_near $type] || [dict get $counts_near $type] < $count} {
        puts "flow: only [expr {[dict exists $counts_near $type] ? [dict get $counts_near $type] : 0}] $type spares near the arbiters, $count wanted"
    }
}

# Keep repair off the spare gates and the tie nets
# The flops stay free, because a flop under dont_touch stops the clock tree builder.
foreach inst $spares {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
foreach net [$block getNets] {
    if {[regexp {^spare_.*_tie_\d+_net$} [$net getName]]} {
        set_dont_touch [get_nets [$net getName]]
    }
}

# Report the spares by region and type, and their share of the cell area
set spare_area 0
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    }
}
set table [open $reports_dir/spares.txt w]
foreach key [lsort [dict keys $counts]] {
    puts $table "$key [dict get $counts $key]"
}
close $table
dict for {region region_sites} $regions {
    puts "flow: spare region $region holds [llength $region_sites] lattice clusters"
}
puts [format "flow: %d spare cells in %d clusters, %.1f um2, %.2f%% of %.0f um2 of cells" \
    [llength $spares] $cluster_count $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
