// Configuration ring segment

module tbm_ring (
  // Ring clock domain
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_capture,
  input  logic ring_shift,
  input  logic ring_update,
  input  logic ring_si,
  output logic ring_so,

  // Main clock domain
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,

  // Configuration in force
  output logic [3:0] cfg_axi_cache,
  output logic [2:0] cfg_axi_prot,
  output logic [3:0] cfg_axi_qos,
  output logic [2:0] cfg_spill_limit,
  output logic [2:0] cfg_refill_limit,
  output logic [1:0] cfg_engine_weight,
  output logic cfg_cg_enable,

  // Status events
  input  logic desc_error_event,
  input  logic [2:0] desc_error_code,
  input  logic illegal_access_event,
  input  logic axi_error_event,
  input  logic [2:0] axi_error_attach,
  input  logic [4:0] axi_error_page,
  input  logic axi_error_read,
  input  logic [1:0] axi_error_resp,
  input  logic stray_response_event,
  input  logic spill_event,
  input  logic refill_event,
  input  logic stall_event,
  output logic desc_error
);

endmodule
