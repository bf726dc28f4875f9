// Configuration ring master

module tbm_ring_master
  import tbm_model_pkg::*;
(
  input  logic ring_clk,
  output logic ring_capture,
  output logic ring_shift,
  output logic ring_update,
  output logic ring_si,
  input  logic ring_so
);

  // Count of update pulses and the clk cycle of the last one, read by the
  // bench
  int updates = 0;
  longint unsigned update_cycle = 0;

  initial begin
    ring_capture = 0;
    ring_shift = 0;
    ring_update = 0;
    ring_si = 0;
  end

  // Drive and sample at the falling edge, half a ring period clear of the
  // segment's own edge
  task automatic idle(int cycles);
    repeat (cycles) begin
      @(negedge ring_clk);
      ring_capture = 0;
      ring_shift = 0;
      ring_update = 0;
    end
  endtask

  // Shift a whole word through, bit 0 first, and return what came out
  task automatic shift(input logic [RING_BITS-1:0] word_in, output logic [RING_BITS-1:0] word_out);
    for (int k = 0; k < RING_BITS; k++) begin
      @(negedge ring_clk);
      word_out[k] = ring_so;
      ring_si = word_in[k];
      ring_shift = 1;
      ring_capture = 0;
      ring_update = 0;
    end
    idle(1);
  endtask

  task automatic update();
    @(negedge ring_clk);
    ring_update = 1;
    ring_shift = 0;
    ring_capture = 0;
    @(posedge ring_clk);
    updates++;
    update_cycle = cycle;
    idle(1);
  endtask

  task automatic capture();
    @(negedge ring_clk);
    ring_capture = 1;
    ring_shift = 0;
    ring_update = 0;
    idle(1);
  endtask

endmodule
