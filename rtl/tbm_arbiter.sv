// Bank arbiter

module tbm_arbiter (
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] cfg_engine_weight,

  // Ports 0 to 3, then the engine
  input  logic [4:0] request,
  input  logic engine_write,
  output logic [4:0] grant
);

  localparam int REQUESTERS = 5;
  localparam int ENGINE = 4;

  logic [REQUESTERS-1:0] last_winner;
  logic [2:0] engine_wait;
  logic engine_urgent;
  logic [REQUESTERS-1:0] rotating_grant;
  logic position_kept;

  // Search round robin from the requester after the last winner
  always_comb begin
    rotating_grant = '0;
    for (int last = 0; last < REQUESTERS; last++) begin
      if (last_winner[last]) begin
        for (int step = REQUESTERS; step >= 1; step--) begin
          if (request[(last + step) % REQUESTERS]) begin
            rotating_grant = '0;
            rotating_grant[(last + step) % REQUESTERS] = 1'b1;
          end
        end
      end
    end
  end

  // Let an engine write win at once, and an engine read after waiting 4 - weight cycles
  // A port that reaches a filling page stalls for the whole fill, so fills
  // must not queue behind the ports.
  assign engine_urgent = request[ENGINE] && (engine_write || {1'b0, engine_wait} >= 4'd4 - 4'(cfg_engine_weight));
  assign grant = engine_urgent ? REQUESTERS'(1) << ENGINE : rotating_grant;

  // Keep the round-robin position through every urgent engine grant
  // An urgent grant on the engine's own turn keeps it too. The engine's next request at this
  // bank comes at least three cycles later, so the port after the last winner is served next.
  assign position_kept = engine_urgent;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_winner <= REQUESTERS'(1) << ENGINE;
      engine_wait <= '0;
    end else begin
      if (|request && !position_kept) begin
        last_winner <= grant;
      end
      if (request[ENGINE] && !grant[ENGINE]) begin
        engine_wait <= engine_wait + ((&engine_wait) ? 3'd0 : 3'd1);
      end else begin
        engine_wait <= '0;
      end
    end
  end

  // Check the engine's bound wait, and that a write never waits
  assert property (@(posedge clk) disable iff (!rst_n) engine_wait <= 3'd4);
  assert property (@(posedge clk) disable iff (!rst_n) (request[ENGINE] && engine_write) |-> grant[ENGINE]);
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(grant));
  assert property (@(posedge clk) disable iff (!rst_n) (grant & ~request) == '0);

endmodule
