# Clock tree picture

set platform_dir $::env(PLATFORM_DIR)
set def_file $::env(PICTURE_DEF)
set image_file $::env(PICTURE_FILE)

# Read the views and the stage
read_lef [glob $platform_dir/lef/asap7_tech_*.lef]
foreach flavour {L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram7_64x256} {
    read_lef $platform_dir/lef/$master.lef
}
read_def $def_file
set block [ord::get_db_block]

# Follow clk from its pin through the clock buffers, inverters and gates
set buffers [odb::dbGroup_create $block clock_buffers]
set gates [odb::dbGroup_create $block clock_gates]
set clock_nets {}
set queue [list [[$block findBTerm clk] getNet]]
set sinks 0
set branches {}
for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [lindex $queue $index]
    lappend clock_nets [$net getName]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            $buffers addInst $inst
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
            $gates addInst $inst
        } else {
            incr sinks
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver ne "NULL"} {
            lappend branches [$driver getInst]
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [$output getNet]
            }
        }
    }
}
set branches [lsort -unique $branches]
set branch_buffers [llength [lsearch -all -inline -not [lmap inst $branches {[$inst getMaster] getName}] ICG*]]
puts "picture: clk tree of [llength $clock_nets] nets, [llength [$buffers getInsts]] buffers and inverters\
    ($branch_buffers of them drive the tree below), [llength [$gates getInsts]] gates, $sinks sinks"
if {[llength [$buffers getInsts]] == 0} {
    puts "picture: the clock tree has no buffers, so $def_file is not after the clock tree"
    exit 1
}

# Draw the tree over faint cells and macros, with a legend below
# select and add_label need the GUI, so the drawing runs inside it without a window.
proc draw {clock_nets branches image_file block} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Detailed view" visible true
    foreach net $clock_nets {
        select -type Net -name $net -highlight 2
    }
    select -type Inst -filter "Group=clock_buffers" -highlight 1
    select -type Inst -filter "Group=clock_gates" -highlight 4

    # Mark the gates and the buffers that drive further tree cells, which are too small to see
    foreach inst [concat $branches [[$block findGroup clock_gates] getInsts]] {
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            add_label -position [list $x $y] -anchor center -color #ff0000 -size 10 "G"
        } else {
            add_label -position [list $x $y] -anchor center -color #ffff00 -size 10 "+"
        }
    }

    set die [$block getDieArea]
    set width [ord::dbu_to_microns [$die dx]]
    set height [ord::dbu_to_microns [$die dy]]
    set x 2.0
    foreach {text color} {"clk nets" #00ffff "clock buffers and inverters (+ drives the tree below)" #ffff00 "clock gates (G)" #ff0000} {
        add_label -position [list $x -6.0] -anchor "left center" -color $color -size 10 $text
        set x [expr {$x + 3.6 * ([string length $text] + 3)}]
    }
    set resolution 0.45
    if {[info exists ::env(PICTURE_RESOLUTION)]} {
        set resolution $::env(PICTURE_RESOLUTION)
    }
    save_image -resolution $resolution -area [list -1.0 -11.0 [expr {$width + 1.0}] [expr {$height + 1.0}]] $image_file
}
gui::show [list draw $clock_nets $branches $image_file $block] false
puts "picture: $image_file"
