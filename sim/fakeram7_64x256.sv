// Staging SRAM model

module fakeram7_64x256 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [5:0] addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  logic [255:0] memory [64];

  // Replace the word on a write
  // Read data holds the old word for one cycle after any access and is unknown otherwise.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= 'x;
    end else if (ce_in === 1'b1 && !$isunknown({we_in, addr_in})) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
      for (int word = 0; word < 64; word++) begin
        memory[word] <= 'x;
      end
    end
  end

endmodule
