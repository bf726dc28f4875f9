// Mover equivalence harness, release 1.3 against release 1.4

module mover_equal_harness (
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

  logic [NUM_BANKS-1:0] bank_valid_1_3;
  logic [NUM_BANKS-1:0] bank_half_1_3;
  logic bank_write_1_3;
  logic [7:0] bank_word_low_1_3;
  logic [7:0] bank_word_high_1_3;
  logic [127:0] bank_wdata_low_1_3;
  logic [127:0] bank_wdata_high_1_3;
  logic [NUM_BANKS-1:0] bank_grant_1_3;
  logic idle_1_3;
  logic fill_done_1_3;
  logic copy_done_1_3;
  logic [1:0] copy_slot_1_3;
  logic refill_read_1_3;
  logic [5:0] refill_address_1_3;
  logic spill_write_1_3;
  logic [5:0] spill_address_1_3;
  logic [255:0] spill_data_1_3;

  logic [NUM_BANKS-1:0] bank_valid_1_4;
  logic [NUM_BANKS-1:0] bank_half_1_4;
  logic bank_write_1_4;
  logic [7:0] bank_word_low_1_4;
  logic [7:0] bank_word_high_1_4;
  logic [127:0] bank_wdata_low_1_4;
  logic [127:0] bank_wdata_high_1_4;
  logic [NUM_BANKS-1:0] bank_grant_1_4;
  logic idle_1_4;
  logic fill_done_1_4;
  logic copy_done_1_4;
  logic [1:0] copy_slot_1_4;
  logic refill_read_1_4;
  logic [5:0] refill_address_1_4;
  logic spill_write_1_4;
  logic [5:0] spill_address_1_4;
  logic [255:0] spill_data_1_4;

  // Release 1.3 mover and its arbiters
  tbm_engine_mover_1_3 #(
    .NUM_BANKS(NUM_BANKS),
    .FRAME_BITS(6)
  ) u_mover_1_3 (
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
    .idle(idle_1_3),
    .fill_done(fill_done_1_3),
    .copy_done(copy_done_1_3),
    .copy_slot(copy_slot_1_3),
    .bank_valid(bank_valid_1_3),
    .bank_half(bank_half_1_3),
    .bank_write(bank_write_1_3),
    .bank_word_low(bank_word_low_1_3),
    .bank_word_high(bank_word_high_1_3),
    .bank_wdata_low(bank_wdata_low_1_3),
    .bank_wdata_high(bank_wdata_high_1_3),
    .bank_grant(bank_grant_1_3),
    .return_low_valid(return_low_valid),
    .return_low_data(return_low_data),
    .return_high_valid(return_high_valid),
    .return_high_data(return_high_data),
    .refill_read(refill_read_1_3),
    .refill_address(refill_address_1_3),
    .refill_grant(refill_grant),
    .refill_data(refill_data),
    .spill_write(spill_write_1_3),
    .spill_address(spill_address_1_3),
    .spill_data(spill_data_1_3)
  );

  bank_arbiters #(
    .NUM_BANKS(NUM_BANKS)
  ) u_arbiters_1_3 (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_engine_weight(cfg_engine_weight),
    .port_request(port_request),
    .bank_valid(bank_valid_1_3),
    .bank_write(bank_write_1_3),
    .bank_grant(bank_grant_1_3)
  );

  // Release 1.4 mover and its arbiters
  tbm_engine_mover #(
    .NUM_BANKS(NUM_BANKS),
    .FRAME_BITS(6)
  ) u_mover_1_4 (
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
    .idle(idle_1_4),
    .fill_done(fill_done_1_4),
    .copy_done(copy_done_1_4),
    .copy_slot(copy_slot_1_4),
    .bank_valid(bank_valid_1_4),
    .bank_half(bank_half_1_4),
    .bank_write(bank_write_1_4),
    .bank_word_low(bank_word_low_1_4),
    .bank_word_high(bank_word_high_1_4),
    .bank_wdata_low(bank_wdata_low_1_4),
    .bank_wdata_high(bank_wdata_high_1_4),
    .bank_grant(bank_grant_1_4),
    .return_low_valid(return_low_valid),
    .return_low_data(return_low_data),
    .return_high_valid(return_high_valid),
    .return_high_data(return_high_data),
    .refill_read(refill_read_1_4),
    .refill_address(refill_address_1_4),
    .refill_grant(refill_grant),
    .refill_data(refill_data),
    .spill_write(spill_write_1_4),
    .spill_address(spill_address_1_4),
    .spill_data(spill_data_1_4)
  );

  bank_arbiters #(
    .NUM_BANKS(NUM_BANKS)
  ) u_arbiters_1_4 (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_engine_weight(cfg_engine_weight),
    .port_request(port_request),
    .bank_valid(bank_valid_1_4),
    .bank_write(bank_write_1_4),
    .bank_grant(bank_grant_1_4)
  );

  // Start only the three kinds of job that page control issues
  // A fourth kind would write the banks from a data register that no state of its job loads, and
  // that register has no reset, so its contents after a reset differ between the copies.
  always_comb begin
    job_kind_known: assume (!start || start_kind != 2'd3);
  end

  // Compare the two movers
  mover_outputs_equal #(
    .NUM_BANKS(NUM_BANKS)
  ) u_outputs_equal (
    .clk(clk),
    .rst_n(rst_n),
    .bank_valid_1_3(bank_valid_1_3),
    .bank_valid_1_4(bank_valid_1_4),
    .bank_half_1_3(bank_half_1_3),
    .bank_half_1_4(bank_half_1_4),
    .bank_write_1_3(bank_write_1_3),
    .bank_write_1_4(bank_write_1_4),
    .bank_word_1_3({bank_word_high_1_3, bank_word_low_1_3}),
    .bank_word_1_4({bank_word_high_1_4, bank_word_low_1_4}),
    .bank_wdata_1_3({bank_wdata_high_1_3, bank_wdata_low_1_3}),
    .bank_wdata_1_4({bank_wdata_high_1_4, bank_wdata_low_1_4}),
    .status_1_3({idle_1_3, fill_done_1_3, copy_done_1_3, copy_slot_1_3}),
    .status_1_4({idle_1_4, fill_done_1_4, copy_done_1_4, copy_slot_1_4}),
    .refill_read_1_3(refill_read_1_3),
    .refill_read_1_4(refill_read_1_4),
    .refill_address_1_3(refill_address_1_3),
    .refill_address_1_4(refill_address_1_4),
    .spill_write_1_3(spill_write_1_3),
    .spill_write_1_4(spill_write_1_4),
    .spill_address_1_3(spill_address_1_3),
    .spill_address_1_4(spill_address_1_4),
    .spill_data_1_3(spill_data_1_3),
    .spill_data_1_4(spill_data_1_4)
  );

endmodule
