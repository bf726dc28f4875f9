# Functional boundary of tbm for the model check

# Clocks at the block's pins
create_clock -name clk -period 938 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# Scan held off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# Derates, 5% on cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derates on the SRAMs
# The SRAM macros have a typical view only, so their delays get 10% each way in place of 5%.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_64x256}]
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late 1.10 -cell_delay $sram_cells
}

# Boundary drive and load, clocks included
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Pixel ports
set pixel_inputs [get_ports {px*_req_valid px*_req_write px*_req_attach* px*_req_sample* px*_req_quad* px*_req_wdata*}]
set pixel_outputs [get_ports {px*_req_ready px*_rsp_valid px*_rsp_rdata*}]
set_input_delay -clock clk -max 330 $pixel_inputs
set_input_delay -clock clk -min 0 $pixel_inputs
set_output_delay -clock clk -max 330 $pixel_outputs
set_output_delay -clock clk -min 0 $pixel_outputs

# Descriptor port
set descriptor_inputs [get_ports {desc_valid desc_data*}]
set descriptor_outputs [get_ports {desc_ready desc_done desc_error}]
set_input_delay -clock clk -max 420 $descriptor_inputs
set_input_delay -clock clk -min 0 $descriptor_inputs
set_output_delay -clock clk -max 420 $descriptor_outputs
set_output_delay -clock clk -min 0 $descriptor_outputs

# AXI4 master
set axi_inputs [get_ports {m_axi_awready m_axi_wready m_axi_bid* m_axi_bresp* m_axi_bvalid m_axi_arready m_axi_rid* m_axi_rdata* m_axi_rresp* m_axi_rlast m_axi_rvalid}]
set axi_outputs [get_ports {m_axi_awid* m_axi_awaddr* m_axi_awlen* m_axi_awsize* m_axi_awburst* m_axi_awcache* m_axi_awprot* m_axi_awqos* m_axi_awvalid m_axi_wdata* m_axi_wlast m_axi_wvalid m_axi_bready m_axi_arid* m_axi_araddr* m_axi_arlen* m_axi_arsize* m_axi_arburst* m_axi_arcache* m_axi_arprot* m_axi_arqos* m_axi_arvalid m_axi_rready}]
set_input_delay -clock clk -max 470 $axi_inputs
set_input_delay -clock clk -min 0 $axi_inputs
set_output_delay -clock clk -max 470 $axi_outputs
set_output_delay -clock clk -min 0 $axi_outputs

# Configuration ring
set ring_inputs [get_ports {ring_capture ring_shift ring_update ring_si}]
set ring_outputs [get_ports ring_so]
set_input_delay -clock ring_clk -max 4000 $ring_inputs
set_input_delay -clock ring_clk -min 0 $ring_inputs
set_output_delay -clock ring_clk -max 4000 $ring_outputs
set_output_delay -clock ring_clk -min 0 $ring_outputs

# Scan ports, held still by scan_en
set main_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set main_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay -clock clk -max 330 $main_scan_inputs
set_input_delay -clock clk -min 0 $main_scan_inputs
set_output_delay -clock clk -max 330 $main_scan_outputs
set_output_delay -clock clk -min 0 $main_scan_outputs
set_input_delay -clock ring_clk -max 4000 [get_ports {scan_in[7]}]
set_input_delay -clock ring_clk -min 0 [get_ports {scan_in[7]}]
set_output_delay -clock ring_clk -max 4000 [get_ports {scan_out[7]}]
set_output_delay -clock ring_clk -min 0 [get_ports {scan_out[7]}]

# Asynchronous resets
# Both resets keep the block's own bounds from their pins, one period of their clock with
# clock latency ignored, and no hold check.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 938 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay -clock ring_clk -max 4000 [get_ports ring_rst_n]
set_input_delay -clock ring_clk -min 0 [get_ports ring_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk, bounded by one clk period
set_max_delay 938 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 938 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
