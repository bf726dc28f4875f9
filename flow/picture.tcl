# Layout picture of a stage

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

# Draw the whole die, the signal wires too where asked
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if {[info exists ::env(PICTURE_WIRES)] && !$::env(PICTURE_WIRES)} {
    lappend options -display_option {Nets/Signal false} -display_option {Nets/Clock false}
}
# Show only the supply grid and the SRAMs where asked, with M1 to M4 and their vias hidden
if {[info exists ::env(PICTURE_GRID)] && $::env(PICTURE_GRID)} {
    set options [list -display_option {Nets/Signal false} -display_option {Nets/Clock false}]
    foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 V5 V6} {
        lappend options -display_option "Layers/$layer false"
    }
}
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution {*}$options $image_file
puts "picture: $image_file"
