# Flow settings for tbm

set design_name tbm
set platform_dir $::env(PLATFORM_DIR)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set sdc_file constraints/func.sdc

# Libraries
set lib_dir $platform_dir/lib/NLDM
set vt_flavours {LVT SLVT}
set lef_flavours {L SL}
set sram_masters {fakeram_256x128 fakeram7_64x256}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Floorplan
set target_utilization 0.48
# A trial on partial RTL may start emptier, so that the bank row fits
if {[info exists ::env(FLOW_UTILIZATION)]} {
    set target_utilization $::env(FLOW_UTILIZATION)
}
set aspect_ratio 2.0
# Outline fixed at RTL freeze, 550 rows of 0.27 um, where synthesis gave 48%
set core_rows 550
set core_margin 2.16
set site_name asap7sc7p5t
set row_height 0.27
set macro_halo 2.0
set narrow_gap 5.0
set west_strip 12.0
set west_strip_min 4.0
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
set m6_pitch_rows 22
set m6_offset_rows 9
set m7_strap_width 0.544
set m7_pitch 8.0
# Feed points, a lattice for each net at the feed pitch, origin from the core's lower left corner
# in um. The VSS rows lie 20 um from the VDD rows, so that the bumps of the two nets alternate by
# rows. The columns of both nets lie over six pool banks and both staging SRAMs, and banks 2 and
# 5 lie 4.5 to 7.4 um from a fed column over their neighbour. Within that, the x origins keep
# the row ends at the halos clear of the straps, except in the engine channel. The M7 straps
# start from these columns, and their pitch must divide the feed pitch.
set feed_pitch 40.0
set feed_origin_vdd {11.44 24.0}
set feed_origin_vss {12.94 4.0}
set rail_reach 3.0
set strap_cut_pitch 0.078
set strap_cut_rows 0.234
set staging_m6_pitch 5.4
set staging_m6_spacing 2.412
set sram_m5_width 0.12
set sram_m5_pitch 4.0
set sram_m5_offset 1.0
# The M6 straps half way between the core's over the SRAMs take tracks of their own across the
# whole bank row. At 0.576 um they took the grid to 29.9% of the M6 tracks, and at the core's
# 0.288 um to 24.4%.
set sram_m6_width 0.288

# Clock structure
set clock_trunk_buffer BUFx24_ASAP7_75t_SL
set clock_tap_buffer BUFx16f_ASAP7_75t_SL
# A tap and its lead tap in the north and south bands stand this far west and east of their
# place, in um. At one place with the spine buffer, the three shared their rails and the centre's
# south cluster dropped 3.26% of VDD at the 40 um feed lattice.
set clock_tap_split 4.0
set clock_upper_layers M6-M7
set clock_gate_group 96
set clock_gate_span 50
set clock_gate_driver ICGx4_ASAP7_75t_L
# A gate that drives its registers directly gets a copy for every group of at most this many.
# Sign-off holds clock pins to 60 ps of slew at the typical corner, where the synthesized ICGx2
# reached 50.3 ps with up to 7 registers, 57.7 ps with 8 to 11 and 76.4 ps with 24 (run record
# "Closing sign-off and release 1.1"). Larger gates in their place met the slew too, but moved
# the tree's arrivals and doubled the hold cells.
set clock_gate_direct_size 7
set clock_pad_buffer BUFx2_ASAP7_75t_SL
set clock_pad_delay 16
set clock_pad_share 0.3
set clock_port_lead 30
set clock_lead_depth 3
set clock_gate_input_depth 8
set clock_gate_late_ports {^desc_}
set clock_lead_ports {^(px[0-3]_req_|desc_|m_axi_)}

# Trees under the taps
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_max_skew 60
set clock_cluster_size 24
set clock_cluster_diameter 40
# Hold repair aims this far past the hold check, after the clock tree and on extracted wires.
# Sign-off's extraction reads some paths between two taps up to 7 ps worse than the flow's.
set hold_margin 6
# Setup repair aims this far past the clock. The flow read the descriptor port's paths about
# 6 ps later than sign-off does, and the base of a metal-only change wants 10 ps at sign-off.
set setup_margin 6
# Global routing repairs hold only where it fails and leaves the margin to the repair on
# extracted wires after detailed routing. A margin just under 0 ends the padding of ends that
# meet hold, which at 0 or more still took over 2,000 cells that the final wires did not need.
set global_route_hold_margin -1
# The platform bars the HB delay cells with the other fractional drives. Hold repair gets the
# LVT ones back, because they give about twice the delay of a BUFx2 for the same area.
set hold_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Spare cells
# Every logic cell lies within the reach of a cluster, in Manhattan distance. At the slow corner
# an x1 driver loads 5 ps/fF and an x2 spare 2.6 ps/fF, and a wire 0.173 fF/um, so a spare joined
# at the reach adds about 20 ps of wire to its path (plan, "Spare cells").
set spare_reach 15.0
set spare_flavour L
set spare_gate_master ICGx2
set spare_mix {
    inv1 INVx1 1  buf2 BUFx2 1  nand2 NAND2x1 1  nor2 NOR2x1 1
    and2 AND2x2 1  or2 OR2x2 1  aoi21 AOI21x1 1  oai21 OAI21x1 1
}
# Every other cluster of a region also holds these, and every fourth a scan flop
# A spare flop is a sink of the free-running tree, and at one in every cluster the flops took
# 29 leaf buffers of their own and 0.62 mW.
set spare_mix_full {
    inv1 INVx1 1  inv3 INVx3 1  buf4 BUFx4 1  nand2 NAND2x1 1
    ao22 AO22x1 1  xor2 XOR2x1 1  xnor2 XNOR2x1 1
}
set spare_mix_flop {dff SDFHx1 1}
# The mover's kind registers alone decode bank_write, which every arbiter reads. A cluster beside
# them, on the arbiters' side, starts a new copy of that decode.
set spare_decode_registers u_engine.u_mover.kind
set spare_decode_mix {or2 OR2x2 2 nor2 NOR2x1 2 inv3 INVx3 2}
set spare_decode_distance 5.0
set spare_decode_side 1.5
# A buffer beside the two arbiters of each bank pair ends a new net to the arbiters
set spare_pair_mix {buf4 BUFx4 1}
set spare_pair_distance 8.0
# Spares within this Manhattan distance of the arbiters' registers' mean position, by kind, ties
# left out. The counts are those of release 1.2's layout, before release 1.3 used 24 of them.
set spare_arbiter_radius 40.0
set spare_arbiter_minimum {
    inv1 14  nand2 14  and2 9  buf2 9  nor2 9  aoi21 8  oai21 8  or2 8
    xor2 6  xnor2 6  ao22 5  buf4 5  inv3 5  dff 2
}

# Placement and repair
set place_density 0.60
set port_buffer BUFx2_ASAP7_75t_L
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* ICG* DHL* DLL*}
set grant_back_starts {gen_port*u_port.request_pending* gen_port*u_port.request_select* gen_bank*u_arbiter.last_winner*}
set grant_back_pins {gen_port*u_port*request*/D}

# Power recovery after routing
# A cell changes flavour or size only where every path through it keeps this much setup slack
# on extracted wires. Sign-off read the register path that the recovery left nearest the margin
# 6.6 ps better than the flow (18.8 against 12.2 ps), so 12 ps leaves sign-off more than the
# 10 ps that the base of a metal-only change wants.
set recover_setup_margin 12
# Resizing needs more, because the nets of a resized cell are routed again. At 12 ps the new
# wires took the worst path from 6.8 to 1.4 ps, and at 30 ps it held while the resizing saved
# nearly as much leakage (run record "Power recovery after routing").
set recover_size_margin 30
# Resizing is off. The nets of the resized cells are routed again, and in the integration trial
# of release 1.4 that left 21 nets above the slew limit, which the stage refuses; it takes none
# of those moves back yet.
set recover_resize 0
# A failing copy of the stage takes another margin from the environment
if {[info exists ::env(RECOVER_SETUP_MARGIN)]} {
    set recover_setup_margin $::env(RECOVER_SETUP_MARGIN)
}

# Routing
set route_adjustment 0.25
set route_iterations 100
set antenna_margin 10
set v1_corner_spacing 0.030
set eco_rounds 3
set fill_cells {}
foreach flavour {L SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
