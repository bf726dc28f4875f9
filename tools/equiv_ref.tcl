# Equivalence reference of tbm

lassign $argv out_file platform_dir num_banks
set rtl_files [lrange $argv 3 end]

# Read the slow corner and the macros, as synthesis does
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# Write the RTL without scan_out, which the layout rewires
read_rtl -top tbm -parameter NUM_BANKS=$num_banks {*}$rtl_files
remove_ports scan_out
write_reference -findings $out_file.found $out_file
puts "equiv: reference in $out_file"
