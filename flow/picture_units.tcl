# Layout picture by unit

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

# Start from the registers, gates and SRAMs, which keep their unit in their names
set units {
    ports      {gen_port}                                1 #ffff00
    banks      {gen_bank}                                4 #ff0000
    page_table {u_page_table}                            2 #00ffff
    allocator  {u_allocator}                             0 #00ff00
    engine     {u_engine u_spill_buffer u_refill_buffer} 3 #ff00ff
    ring       {u_ring}                                  7 #4040ff
}
set queue {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach {unit prefixes group color} $units {
        foreach prefix $prefixes {
            if {[string match "${prefix}*" $name]} {
                set unit_of($name) $unit
                lappend queue $inst
                break
            }
        }
    }
}
puts "picture: [llength $queue] named cells and SRAMs"

# Give each cell that synthesis left unnamed the unit of the nearest register that it feeds
# The netlist is flat, so a gate's name says nothing of its unit. Scan and clock pins are not
# followed, and buffers added by the flow are passed through but stay uncoloured.
for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    set unit $unit_of([$inst getName])
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"
            || [[$iterm getMTerm] getName] in {CLK SI SE}} {
            continue
        }
        foreach driver [$net getITerms] {
            set driver_inst [$driver getInst]
            set driver_name [$driver_inst getName]
            if {[$driver isOutputSignal] && ![info exists unit_of($driver_name)]} {
                set unit_of($driver_name) $unit
                lappend queue $driver_inst
            }
        }
    }
}

# Group the named cells and the synthesized gates of each unit
foreach {unit prefixes group color} $units {
    set groups($unit) [odb::dbGroup_create $block $unit]
    set count($unit) 0
}
set uncoloured 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {[info exists unit_of($name)] && ([regexp {^_\d+_$} $name] || [string match "*.*" $name])} {
        $groups($unit_of($name)) addInst $inst
        incr count($unit_of($name))
    } elseif {[regexp {^_\d+_$} $name]} {
        incr uncoloured
    }
}
foreach {unit prefixes group color} $units {
    puts "picture: $unit $count($unit) cells"
}
puts "picture: $uncoloured synthesized cells reach no register and stay grey"

# Draw the cells by unit over the macros, without wires, fill or names, with a legend below
# select and add_label need the GUI, so the drawing runs inside it without a window.
proc draw {units image_file block} {
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible false
    gui::set_display_controls "Misc/Detailed view" visible true
    foreach {unit prefixes group color} $units {
        select -type Inst -filter "Group=$unit" -highlight $group
    }
    set die [$block getDieArea]
    set width [ord::dbu_to_microns [$die dx]]
    set x 2.0
    foreach {unit prefixes group color} $units {
        set text [string map {_ " "} $unit]
        add_label -position [list $x -6.0] -anchor "left center" -color $color -size 10 $text
        set x [expr {$x + 3.6 * ([string length $text] + 3)}]
    }
    add_label -position [list $x -6.0] -anchor "left center" -color #a0a0a0 -size 10 "clock tree and repair"
    set resolution 0.5
    if {[info exists ::env(PICTURE_RESOLUTION)]} {
        set resolution $::env(PICTURE_RESOLUTION)
    }
    set height [ord::dbu_to_microns [$die dy]]
    save_image -resolution $resolution -area [list -1.0 -11.0 [expr {$width + 1.0}] [expr {$height + 1.0}]] $image_file
}
gui::show [list draw $units $image_file $block] false
puts "picture: $image_file"
