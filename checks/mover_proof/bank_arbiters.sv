// Eight bank arbiters of one mover

module bank_arbiters #(
  parameter int NUM_BANKS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] cfg_engine_weight,
  input  logic [4*NUM_BANKS-1:0] port_request,
  input  logic [NUM_BANKS-1:0] bank_valid,
  input  logic bank_write,
  output logic [NUM_BANKS-1:0] bank_grant
);

  // Give the mover the fifth request at each bank, as tbm_bank does
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_bank
    logic [4:0] grant;

    tbm_arbiter u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .cfg_engine_weight(cfg_engine_weight),
      .request({bank_valid[bank], port_request[4*bank +: 4]}),
      .engine_write(bank_write),
      .grant(grant)
    );

    assign bank_grant[bank] = grant[4];
  end

endmodule
