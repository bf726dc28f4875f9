// Equal mover outputs

module mover_outputs_equal #(
  parameter int NUM_BANKS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [NUM_BANKS-1:0] bank_valid_1_3,
  input  logic [NUM_BANKS-1:0] bank_valid_1_4,
  input  logic [NUM_BANKS-1:0] bank_half_1_3,
  input  logic [NUM_BANKS-1:0] bank_half_1_4,
  input  logic bank_write_1_3,
  input  logic bank_write_1_4,
  input  logic [15:0] bank_word_1_3,
  input  logic [15:0] bank_word_1_4,
  input  logic [255:0] bank_wdata_1_3,
  input  logic [255:0] bank_wdata_1_4,
  input  logic [4:0] status_1_3,
  input  logic [4:0] status_1_4,
  input  logic refill_read_1_3,
  input  logic refill_read_1_4,
  input  logic [5:0] refill_address_1_3,
  input  logic [5:0] refill_address_1_4,
  input  logic spill_write_1_3,
  input  logic spill_write_1_4,
  input  logic [5:0] spill_address_1_3,
  input  logic [5:0] spill_address_1_4,
  input  logic [255:0] spill_data_1_3,
  input  logic [255:0] spill_data_1_4
);

  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Compare every output in every cycle after the first reset edge
  // The write data and spill data come from registers without reset, which a reset edge may load
  // in one copy and not the other, so they are compared in the cycles in which the bank or the
  // spill buffer takes them.
  always_comb begin
    if (reset_seen) begin
      bank_valid_equal: assert (bank_valid_1_3 == bank_valid_1_4);
      bank_half_equal: assert (bank_half_1_3 == bank_half_1_4);
      bank_write_equal: assert (bank_write_1_3 == bank_write_1_4);
      bank_word_equal: assert (bank_word_1_3 == bank_word_1_4);
      if (|bank_valid_1_3 && bank_write_1_3) begin
        bank_wdata_equal: assert (bank_wdata_1_3 == bank_wdata_1_4);
      end
      status_equal: assert (status_1_3 == status_1_4);
      refill_read_equal: assert (refill_read_1_3 == refill_read_1_4);
      refill_address_equal: assert (refill_address_1_3 == refill_address_1_4);
      spill_write_equal: assert (spill_write_1_3 == spill_write_1_4);
      spill_address_equal: assert (spill_address_1_3 == spill_address_1_4);
      if (spill_write_1_3) begin
        spill_data_equal: assert (spill_data_1_3 == spill_data_1_4);
      end
    end
  end

endmodule
