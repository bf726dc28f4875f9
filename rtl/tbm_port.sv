// Pixel port

module tbm_port #(
  parameter int NUM_BANKS = 8,
  parameter int FRAME_BITS = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cfg_cg_enable,

  // Blend unit side
  input  logic req_valid,
  output logic req_ready,
  input  logic req_write,
  input  logic [2:0] req_attach,
  input  logic [1:0] req_sample,
  input  logic [7:0] req_quad,
  input  logic [127:0] req_wdata,
  output logic rsp_valid,
  output logic [127:0] rsp_rdata,

  // Pass state from the allocator
  input  logic ports_open,
  input  logic [4:0] slot_valid,
  input  logic [9:0] slot_log2_samples,
  output logic idle,

  // Page table lookup and bit-set port
  output logic [2:0] lookup_attach,
  output logic [4:0] lookup_page,
  input  logic [1:0] lookup_state,
  input  logic [FRAME_BITS-1:0] lookup_frame,
  output logic set_valid,
  output logic set_dirty,
  output logic [2:0] set_attach,
  output logic [4:0] set_page,

  // Fault request and held pages, to the engine
  output logic fault_valid,
  output logic [2:0] fault_attach,
  output logic [4:0] fault_page,
  output logic [2:0] hold_valid,
  output logic [8:0] hold_attach,
  output logic [14:0] hold_page,

  // Request register, broadcast to the banks
  output logic bank_req_valid,
  output logic [NUM_BANKS-1:0] bank_req_select,
  output logic bank_req_write,
  output logic [7:0] bank_req_word,
  output logic [127:0] bank_req_wdata,
  input  logic [NUM_BANKS-1:0] bank_grant,

  // Ends of the return network
  input  logic return_west_valid,
  input  logic [127:0] return_west_data,
  input  logic return_east_valid,
  input  logic [127:0] return_east_data,

  // Events
  output logic illegal_access,
  output logic stalled
);

endmodule
