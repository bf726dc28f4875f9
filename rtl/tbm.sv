// Lionrock-TBM tile buffer

module tbm #(
  parameter int NUM_BANKS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,

  // Pixel port 0
  input  logic px0_req_valid,
  output logic px0_req_ready,
  input  logic px0_req_write,
  input  logic [2:0] px0_req_attach,
  input  logic [1:0] px0_req_sample,
  input  logic [7:0] px0_req_quad,
  input  logic [127:0] px0_req_wdata,
  output logic px0_rsp_valid,
  output logic [127:0] px0_rsp_rdata,

  // Pixel port 1
  input  logic px1_req_valid,
  output logic px1_req_ready,
  input  logic px1_req_write,
  input  logic [2:0] px1_req_attach,
  input  logic [1:0] px1_req_sample,
  input  logic [7:0] px1_req_quad,
  input  logic [127:0] px1_req_wdata,
  output logic px1_rsp_valid,
  output logic [127:0] px1_rsp_rdata,

  // Pixel port 2
  input  logic px2_req_valid,
  output logic px2_req_ready,
  input  logic px2_req_write,
  input  logic [2:0] px2_req_attach,
  input  logic [1:0] px2_req_sample,
  input  logic [7:0] px2_req_quad,
  input  logic [127:0] px2_req_wdata,
  output logic px2_rsp_valid,
  output logic [127:0] px2_rsp_rdata,

  // Pixel port 3
  input  logic px3_req_valid,
  output logic px3_req_ready,
  input  logic px3_req_write,
  input  logic [2:0] px3_req_attach,
  input  logic [1:0] px3_req_sample,
  input  logic [7:0] px3_req_quad,
  input  logic [127:0] px3_req_wdata,
  output logic px3_rsp_valid,
  output logic [127:0] px3_rsp_rdata,

  // Descriptor port
  input  logic desc_valid,
  output logic desc_ready,
  input  logic [63:0] desc_data,
  output logic desc_done,
  output logic desc_error,

  // Configuration ring
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_capture,
  input  logic ring_shift,
  input  logic ring_update,
  input  logic ring_si,
  output logic ring_so,

  // AXI4 master
  output logic [1:0] m_axi_awid,
  output logic [39:0] m_axi_awaddr,
  output logic [7:0] m_axi_awlen,
  output logic [2:0] m_axi_awsize,
  output logic [1:0] m_axi_awburst,
  output logic [3:0] m_axi_awcache,
  output logic [2:0] m_axi_awprot,
  output logic [3:0] m_axi_awqos,
  output logic m_axi_awvalid,
  input  logic m_axi_awready,
  output logic [255:0] m_axi_wdata,
  output logic m_axi_wlast,
  output logic m_axi_wvalid,
  input  logic m_axi_wready,
  input  logic [1:0] m_axi_bid,
  input  logic [1:0] m_axi_bresp,
  input  logic m_axi_bvalid,
  output logic m_axi_bready,
  output logic [1:0] m_axi_arid,
  output logic [39:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  output logic [2:0] m_axi_arsize,
  output logic [1:0] m_axi_arburst,
  output logic [3:0] m_axi_arcache,
  output logic [2:0] m_axi_arprot,
  output logic [3:0] m_axi_arqos,
  output logic m_axi_arvalid,
  input  logic m_axi_arready,
  input  logic [1:0] m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rlast,
  input  logic m_axi_rvalid,
  output logic m_axi_rready
);

endmodule
