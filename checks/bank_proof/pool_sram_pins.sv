// Pool SRAM wrapper stand-in

// Replace the wrapper and its macro in both banks. The read data is the harness's free input,
// so both banks read the same word, and the harness reads the pins of each instance.
module tbm_pool_sram (
  input  logic clk,
  input  logic ce,
  input  logic we,
  input  logic [7:0] addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  assign rdata = bank_proof_harness.sram_rdata;

endmodule
