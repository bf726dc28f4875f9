// Arbiter wait proof harness

module arbiter_wait_harness #(
  parameter bit ENGINE_READS = 1'b1,
  parameter bit ENGINE_WRITES = 1'b1,
  parameter int WRITE_SPACING = 3,
  parameter int MAX_WEIGHT = 3,
  parameter int LOSS_BOUND = 5
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] cfg_engine_weight,
  input  logic [4:0] request,
  input  logic engine_write
);

  localparam int PORTS = 4;
  localparam int ENGINE = 4;
  localparam logic [2:0] LONG_AGO = 3'd7;

  logic [4:0] grant;
  logic engine_read;
  logic engine_fill;
  logic read_waiting;
  logic [2:0] since_engine_grant;
  logic [2:0] since_engine_write;
  logic [PORTS-1:0] port_lost;

  tbm_arbiter u_arbiter (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_engine_weight(cfg_engine_weight),
    .request(request),
    .engine_write(engine_write),
    .grant(grant)
  );

  port_loss_bound #(
    .PORTS(PORTS),
    .LOSS_BOUND(LOSS_BOUND)
  ) u_port_loss_bound (
    .clk(clk),
    .rst_n(rst_n),
    .request(request[PORTS-1:0]),
    .grant(grant[PORTS-1:0])
  );

  assign engine_read = request[ENGINE] && !engine_write;
  assign engine_fill = request[ENGINE] && engine_write;

  // Track the engine's last grants, a waiting read and the ports that lost
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
      since_engine_grant <= LONG_AGO;
      since_engine_write <= LONG_AGO;
      port_lost <= '0;
    end else begin
      read_waiting <= engine_read && !grant[ENGINE];

      if (grant[ENGINE]) begin
        since_engine_grant <= 3'd1;
      end else if (since_engine_grant != LONG_AGO) begin
        since_engine_grant <= since_engine_grant + 3'd1;
      end

      if (grant[ENGINE] && engine_write) begin
        since_engine_write <= 3'd1;
      end else if (since_engine_write != LONG_AGO) begin
        since_engine_write <= since_engine_write + 3'd1;
      end

      port_lost <= request[PORTS-1:0] & ~grant[PORTS-1:0];
    end
  end

  // Constrain the requests after reset
  // The engine's next beat at this bank comes at least three beats after its
  // last grant there, and each beat takes at least one cycle.
  always_comb begin
    if (rst_n) begin
      assume (!read_waiting || engine_read);
      assume (!request[ENGINE] || since_engine_grant >= 3'd3);
      assume (!engine_fill || since_engine_write >= 3'(WRITE_SPACING));
      assume (ENGINE_READS || !engine_read);
      assume (ENGINE_WRITES || !engine_fill);
      assume (cfg_engine_weight <= 2'(MAX_WEIGHT));
      assume ((port_lost & ~request[PORTS-1:0]) == '0);
    end
  end

endmodule
