// Scan shift through every chain

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int extra_cycles = 64;
  bit sent [CHAINS][$];
  int compared [CHAINS];
  int errors = 0;
  int cycles = 0;
  int longest = 0;
  logic [31:0] pattern = 32'h1d87_2b41;

  // Shift both domains at 100 MHz, the ring clock a quarter period later
  always #5 clk = ~clk;
  initial begin
    #2.5;
    forever #5 ring_clk = ~ring_clk;
  end

  tbm dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(1'b1),
    .ring_rst_n(1'b1),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Read the chain lengths
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "scan_shift: no length given for chain %0d", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "scan_shift: chain %0d has length %0d", chain, length[chain]);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      $display("scan_shift: chain %0d holds %0d flops", chain, length[chain]);
    end
  end

  // Drive a new pseudo-random bit into each chain after every falling edge
  // Each stage inverts, so a bit leaves a chain of odd length inverted.
  task automatic step_chains(input bit check);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int position;
      bit expected;
      position = sent[chain].size() - length[chain];
      if (check && position >= 0) begin
        expected = sent[chain][position] ^ length[chain][0];
        if (scan_out[chain] !== expected) begin
          errors++;
          if (errors <= 10) begin
            $error("scan_shift: chain %0d cycle %0d gives %b, expects %b", chain, cycles, scan_out[chain], expected);
          end
        end
        compared[chain]++;
      end
      pattern = {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
      scan_in[chain] = pattern[chain * 3];
      sent[chain].push_back(pattern[chain * 3]);
    end
  endtask

  // Flush the chains, then compare every bit that has passed through
  initial begin
    @(posedge clk);
    repeat (2 * longest + extra_cycles) begin
      @(negedge clk);
      #1;
      step_chains(cycles > 0);
      cycles++;
      if (cycles % 500 == 0) begin
        $display("scan_shift: %0d cycles shifted", cycles);
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d compared %0d bits", chain, compared[chain]);
      if (compared[chain] < length[chain]) begin
        $error("scan_shift: chain %0d compared too few bits", chain);
        errors++;
      end
    end
    if (errors) begin
      $error("scan_shift: FAIL with %0d errors", errors);
    end else begin
      $display("scan_shift: PASS");
    end
    $finish;
  end

endmodule
