# Synthesis of tbm

lassign $argv out_dir platform_dir num_banks sdc_file
set rtl_files [lrange $argv 4 end]
file mkdir $out_dir

# Pin eight threads unless told otherwise
# The netlist is the same at any thread count, so a smaller share of the machine changes only the run time.
set threads 8
if {[info exists ::env(SYNTH_THREADS)]} {
    set threads $::env(SYNTH_THREADS)
}
set_thread_count $threads

# Read the slow corner, LVT first, then SLVT, then the macros
set lib_dir $platform_dir/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_64x256.lib
puts "synth: libraries read"

# Bar cells without a scan twin, scan cells, latches and clock gates
# Scan flops and the ICGs are placed by the flow and the RTL, not by synthesis.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* SDF* ICG* DHL* DLL*}

# Map onto the listed cells alone when SYNTH_ONLY_CELLS names them
# A metal-only ECO maps its logic onto spare cells, so every other master is barred. Cells that
# the RTL instantiates (clock gates, SRAMs) are kept whatever this list holds.
if {[info exists ::env(SYNTH_ONLY_CELLS)] && [llength $::env(SYNTH_ONLY_CELLS)]} {
    set_dont_use {*}
    unset_dont_use $::env(SYNTH_ONLY_CELLS)
    puts "synth: mapping onto [llength $::env(SYNTH_ONLY_CELLS)] listed cells alone"
}

# Keep registers as written
# The layout and the sign-off checks pair registers by name, and synthesis would otherwise join
# registers that are constant or equal from reset on.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
read_rtl -top tbm -parameter NUM_BANKS=$num_banks {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file
puts "synth: RTL and constraints read, NUM_BANKS=$num_banks"

# Synthesize and keep the stages for the equivalence check
synthesize -stages $out_dir/stages
puts "synth: mapped"

# Write the netlist, the reference and reports
write_netlist $out_dir/tbm_synth.v
write_reference -findings $out_dir/tbm_ref.found $out_dir/tbm_ref.v
report_results
report_cell_usage
write_cell_counts -netlist $out_dir/tbm_synth.v -top tbm \
    -macro_lib $lib_dir/fakeram_256x128.lib $out_dir/tbm_cells.txt
puts "synth: netlist in $out_dir/tbm_synth.v"
