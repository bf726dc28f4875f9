// Port loss bound at one arbiter

module port_loss_bound #(
  parameter int PORTS = 4,
  parameter int LOSS_BOUND = 5
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [PORTS-1:0] request,
  input  logic [PORTS-1:0] grant
);

  localparam logic [3:0] RUN_CEILING = 4'd15;

  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar port = 0; port < PORTS; port++) begin : gen_port
    logic [3:0] loss_run;

    // Count the cycles in a row that the port requests and loses
    always @(posedge clk) begin
      if (!rst_n || !request[port] || grant[port]) begin
        loss_run <= '0;
      end else if (loss_run != RUN_CEILING) begin
        loss_run <= loss_run + 4'd1;
      end
    end

    // Check the bound, and that the traffic reaches it
    always_comb begin
      if (reset_seen && rst_n) begin
        loss_bound: assert (loss_run <= 4'(LOSS_BOUND));
        bound_reached: cover (loss_run == 4'(LOSS_BOUND));
      end
    end
  end

endmodule
