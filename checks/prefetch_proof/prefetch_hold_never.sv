// Property: the mover's hold of a prefetched refill entry never loads
//
// The hold (prefetch_arriving, then prefetch_valid and its 256-bit register) takes an entry
// read ahead while the beat before it still waits for a bank. Since every engine write wins
// its bank in its first cycle of request, no beat should wait, and the hold should stay empty.
// Checked from the first clock edge with rst_n low onwards.

module prefetch_hold_never (
  input  logic clk,
  input  logic rst_n,
  input  logic prefetch_arriving,
  input  logic prefetch_valid
);

  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    if (rst_n && reset_seen) begin
      assert (!prefetch_arriving && !prefetch_valid);
    end
  end

endmodule

bind tbm_engine_mover prefetch_hold_never u_prefetch_hold_never (
  .clk(clk),
  .rst_n(rst_n),
  .prefetch_arriving(prefetch_arriving),
  .prefetch_valid(prefetch_valid)
);
