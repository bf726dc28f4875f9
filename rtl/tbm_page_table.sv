// Page table

module tbm_page_table #(
  parameter int FRAME_BITS = 6
) (
  input  logic clk,
  input  logic rst_n,

  // Four lookup ports
  input  logic [11:0] lookup_attach,
  input  logic [19:0] lookup_page,
  output logic [7:0] lookup_state,
  output logic [4*FRAME_BITS-1:0] lookup_frame,

  // Four bit-set ports
  input  logic [3:0] set_valid,
  input  logic [3:0] set_dirty,
  input  logic [11:0] set_attach,
  input  logic [19:0] set_page,

  // Engine read-write port
  input  logic access_valid,
  input  logic access_write,
  input  logic [2:0] access_attach,
  input  logic [4:0] access_page,
  input  logic [4:0] access_mask,
  input  logic [1:0] write_state,
  input  logic [FRAME_BITS-1:0] write_frame,
  input  logic write_dirty,
  input  logic write_in_memory,
  input  logic write_referenced,
  output logic [1:0] read_state,
  output logic [FRAME_BITS-1:0] read_frame,
  output logic read_dirty,
  output logic read_in_memory,
  output logic read_referenced,
  input  logic clear_all,

  // Whole-table view for the victim search and pass end
  output logic [319:0] all_state,
  output logic [159:0] all_dirty,
  output logic [159:0] all_in_memory,
  output logic [159:0] all_referenced
);

endmodule
