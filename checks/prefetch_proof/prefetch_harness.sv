// Proof harness: the engine's mover and the eight bank arbiters, wired as the block wires them
//
// The engine drives bank_valid, bank_write and reads bank_grant of the mover unchanged
// (tbm_engine), the top passes them to each bank (tbm), and each bank makes bank_valid its
// engine request, bank_write its engine_write, and returns the arbiter's engine grant
// (tbm_bank). Every other input is free: job starts, the ports' requests at each bank, the
// engine weight, clock gating on or off, refill grants and returns, at any cycle.
// Scan enable is held low, as in the functional mode.

module prefetch_harness (
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_cg_enable,
  input  logic [1:0] cfg_engine_weight,
  input  logic start,
  input  logic [1:0] start_kind,
  input  logic [2:0] start_attach,
  input  logic [4:0] start_page,
  input  logic [5:0] start_frame,
  input  logic [1:0] start_slot,
  input  logic return_low_valid,
  input  logic [127:0] return_low_data,
  input  logic return_high_valid,
  input  logic [127:0] return_high_data,
  input  logic refill_grant,
  input  logic [255:0] refill_data,
  input  logic [31:0] port_request
);

  localparam int NUM_BANKS = 8;

  logic [NUM_BANKS-1:0] bank_valid;
  logic [NUM_BANKS-1:0] bank_grant;
  logic bank_write;

  tbm_engine_mover #(
    .NUM_BANKS(NUM_BANKS),
    .FRAME_BITS(6)
  ) u_mover (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .cfg_cg_enable(cfg_cg_enable),
    .start(start),
    .start_kind(start_kind),
    .start_attach(start_attach),
    .start_page(start_page),
    .start_frame(start_frame),
    .start_slot(start_slot),
    .idle(),
    .fill_done(),
    .copy_done(),
    .copy_slot(),
    .bank_valid(bank_valid),
    .bank_half(),
    .bank_write(bank_write),
    .bank_word_low(),
    .bank_word_high(),
    .bank_wdata_low(),
    .bank_wdata_high(),
    .bank_grant(bank_grant),
    .return_low_valid(return_low_valid),
    .return_low_data(return_low_data),
    .return_high_valid(return_high_valid),
    .return_high_data(return_high_data),
    .refill_read(),
    .refill_address(),
    .refill_grant(refill_grant),
    .refill_data(refill_data),
    .spill_write(),
    .spill_address(),
    .spill_data()
  );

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
