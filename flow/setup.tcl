# Flow settings for tbm

set design_name tbm
set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set sdc_file constraints/func.sdc

# Libraries, slow corner only
set lib_dir $platform_dir/lib/NLDM
set vt_flavours {LVT SLVT}
set lef_flavours {L SL}
set sram_masters {fakeram_256x128 fakeram7_64x256}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Floorplan
set target_utilization 0.48
set aspect_ratio 2.0
set core_margin 2.16
set site_name asap7sc7p5t
set row_height 0.27
set macro_halo 2.0
set west_strip 12.0
set south_strip 20.0
set bank_channel 14.0
set centre_channel_min 10.0
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set axi_pin_span 200.0

# Power grid
set rail_width 0.018
set m6_strap_width 0.288
set m6_pitch_rows 42
set m6_offset_rows 9
set m7_strap_width 0.544
set m7_pitch 8.1
set m7_offset 2.7
set strap_cut_pitch 0.078

# Placement and repair
set place_density 0.60
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG* DHL* DLL*}
set grant_back_starts {gen_port*u_port.request_pending* gen_port*u_port.request_select* gen_bank*u_arbiter.last_winner*}
set grant_back_pins {gen_port*u_port*request*/D}
