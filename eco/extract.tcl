# Parasitics of a layout read from its DEF

set platform_dir $::env(PLATFORM_DIR)
read_lef [glob $platform_dir/lef/asap7_tech_*.lef]
foreach flavour {L SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram_256x128 fakeram7_64x256} {
    read_lef $platform_dir/lef/$master.lef
}
read_def $::env(ECO_EXTRACT_DEF)
define_process_corner -ext_model_index 0 slow
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(ECO_EXTRACT_SPEF)
puts "eco: parasitics written to $::env(ECO_EXTRACT_SPEF)"
