// Attachment allocator

module tbm_allocator #(
  parameter int NUM_BANKS = 8,
  parameter int FRAME_BITS = 6
) (
  input  logic clk,
  input  logic rst_n,

  // Descriptor port
  input  logic desc_valid,
  output logic desc_ready,
  input  logic [63:0] desc_data,
  output logic desc_done,

  // Attachment slots
  output logic [4:0] slot_valid,
  output logic [9:0] slot_log2_samples,
  output logic [14:0] slot_priority,
  output logic [4:0] slot_load,
  output logic [4:0] slot_store,
  output logic [154:0] slot_base,

  // Pixel ports
  output logic ports_open,
  input  logic ports_idle,

  // Page assignments to the engine, one per page of the pass
  output logic assign_valid,
  input  logic assign_ready,
  output logic [2:0] assign_attach,
  output logic [4:0] assign_page,
  output logic assign_has_frame,
  output logic [FRAME_BITS-1:0] assign_frame,
  output logic assign_last,

  // Pass end handshake with the engine
  output logic end_request,
  input  logic end_done,

  // Errors
  output logic desc_error_event,
  output logic [2:0] desc_error_code
);

endmodule
