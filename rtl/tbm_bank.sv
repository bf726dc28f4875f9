// Pool bank channel

module tbm_bank #(
  parameter int BANK_INDEX = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cfg_cg_enable,
  input  logic [1:0] cfg_engine_weight,

  // Pixel port request registers
  input  logic [3:0] port_valid,
  input  logic [3:0] port_write,
  input  logic [31:0] port_word,
  input  logic [511:0] port_wdata,
  output logic [3:0] port_grant,

  // Engine request; the bank serves the half that selects it
  input  logic engine_valid,
  input  logic engine_half,
  input  logic engine_write,
  input  logic [7:0] engine_word_low,
  input  logic [7:0] engine_word_high,
  input  logic [127:0] engine_wdata_low,
  input  logic [127:0] engine_wdata_high,
  output logic engine_grant,

  // Return chains: four ports, then the engine's low and high halves
  input  logic [5:0] return_valid_in,
  input  logic [767:0] return_data_in,
  output logic [5:0] return_valid_out,
  output logic [767:0] return_data_out
);

endmodule
