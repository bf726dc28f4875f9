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

# Draw the whole die

save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $image_file
puts "picture: $image_file"
