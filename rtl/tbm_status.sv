// Error status and event counters

module tbm_status (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cfg_cg_enable,
  input  logic error_clear,

  // Events
  input  logic desc_error_event,
  input  logic [2:0] desc_error_code,
  input  logic illegal_access_event,
  input  logic axi_error_event,
  input  logic [2:0] axi_error_attach,
  input  logic [4:0] axi_error_page,
  input  logic axi_error_read,
  input  logic [1:0] axi_error_resp,
  input  logic stray_response_event,
  input  logic spill_event,
  input  logic refill_event,
  input  logic stall_event,

  // Live values
  output logic [17:0] error_status,
  output logic [15:0] spill_count,
  output logic [15:0] refill_count,
  output logic [31:0] stall_count,
  output logic desc_error
);

  logic desc_flag;
  logic [2:0] desc_code;
  logic illegal_flag;
  logic axi_flag;
  logic axi_read;
  logic [1:0] axi_resp;
  logic [2:0] axi_attach;
  logic [4:0] axi_page;
  logic stray_flag;

  logic desc_flag_next;
  logic illegal_flag_next;
  logic axi_flag_next;
  logic stray_flag_next;

  // Set flags after a clear in the same cycle, so no event is lost
  assign desc_flag_next = (desc_flag & ~error_clear) | desc_error_event;
  assign illegal_flag_next = (illegal_flag & ~error_clear) | illegal_access_event;
  assign axi_flag_next = (axi_flag & ~error_clear) | axi_error_event;
  assign stray_flag_next = (stray_flag & ~error_clear) | stray_response_event;

  // Error flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_flag <= 1'b0;
      illegal_flag <= 1'b0;
      axi_flag <= 1'b0;
      stray_flag <= 1'b0;
      desc_error <= 1'b0;
    end else begin
      desc_flag <= desc_flag_next;
      illegal_flag <= illegal_flag_next;
      axi_flag <= axi_flag_next;
      stray_flag <= stray_flag_next;
      desc_error <= desc_flag_next | illegal_flag_next | axi_flag_next | stray_flag_next;
    end
  end

  // Keep the first error of each kind
  logic desc_keep;
  logic axi_keep;
  logic first_load;
  logic first_clk;

  assign desc_keep = desc_error_event & (~desc_flag | error_clear);
  assign axi_keep = axi_error_event & (~axi_flag | error_clear);
  assign first_load = ~rst_n | error_clear | desc_keep | axi_keep;

  tbm_clock_gate u_first_gate (
    .clk(clk),
    .enable(first_load | ~cfg_cg_enable),
    .test_enable(scan_en),
    .gated_clk(first_clk)
  );

  always_ff @(posedge first_clk) begin
    if (!rst_n) begin
      desc_code <= 3'd0;
      axi_read <= 1'b0;
      axi_resp <= 2'd0;
      axi_attach <= 3'd0;
      axi_page <= 5'd0;
    end else begin
      if (error_clear) begin
        desc_code <= 3'd0;
      end
      if (desc_keep) begin
        desc_code <= desc_error_code;
      end

      if (error_clear) begin
        axi_read <= 1'b0;
        axi_resp <= 2'd0;
        axi_attach <= 3'd0;
        axi_page <= 5'd0;
      end
      if (axi_keep) begin
        axi_read <= axi_error_read;
        axi_resp <= axi_error_resp;
        axi_attach <= axi_error_attach;
        axi_page <= axi_error_page;
      end
    end
  end

  assign error_status = {stray_flag, axi_page, axi_attach, axi_resp, axi_read, axi_flag, illegal_flag, desc_code, desc_flag};

  // Saturating counters, one gate each
  logic spill_step;
  logic refill_step;
  logic stall_step;
  logic spill_clk;
  logic refill_clk;
  logic stall_clk;

  assign spill_step = spill_event & ~(&spill_count);
  assign refill_step = refill_event & ~(&refill_count);
  assign stall_step = stall_event & ~(&stall_count);

  tbm_clock_gate u_spill_gate (
    .clk(clk),
    .enable(~rst_n | spill_step | ~cfg_cg_enable),
    .test_enable(scan_en),
    .gated_clk(spill_clk)
  );

  tbm_clock_gate u_refill_gate (
    .clk(clk),
    .enable(~rst_n | refill_step | ~cfg_cg_enable),
    .test_enable(scan_en),
    .gated_clk(refill_clk)
  );

  tbm_clock_gate u_stall_gate (
    .clk(clk),
    .enable(~rst_n | stall_step | ~cfg_cg_enable),
    .test_enable(scan_en),
    .gated_clk(stall_clk)
  );

  always_ff @(posedge spill_clk) begin
    if (!rst_n) begin
      spill_count <= '0;
    end else if (spill_step) begin
      spill_count <= spill_count + 1'b1;
    end
  end

  always_ff @(posedge refill_clk) begin
    if (!rst_n) begin
      refill_count <= '0;
    end else if (refill_step) begin
      refill_count <= refill_count + 1'b1;
    end
  end

  always_ff @(posedge stall_clk) begin
    if (!rst_n) begin
      stall_count <= '0;
    end else if (stall_step) begin
      stall_count <= stall_count + 1'b1;
    end
  end

endmodule
