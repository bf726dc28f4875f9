// Error status and event counters

module tbm_status (
  input  logic clk,
  input  logic rst_n,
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
  always_ff @(posedge clk) begin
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
      if (desc_error_event && (!desc_flag || error_clear)) begin
        desc_code <= desc_error_code;
      end

      if (error_clear) begin
        axi_read <= 1'b0;
        axi_resp <= 2'd0;
        axi_attach <= 3'd0;
        axi_page <= 5'd0;
      end
      if (axi_error_event && (!axi_flag || error_clear)) begin
        axi_read <= axi_error_read;
        axi_resp <= axi_error_resp;
        axi_attach <= axi_error_attach;
        axi_page <= axi_error_page;
      end
    end
  end

  assign error_status = {stray_flag, axi_page, axi_attach, axi_resp, axi_read, axi_flag, illegal_flag, desc_code, desc_flag};

  // Saturating counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_count <= '0;
      refill_count <= '0;
      stall_count <= '0;
    end else begin
      if (spill_event && !(&spill_count)) begin
        spill_count <= spill_count + 1'b1;
      end
      if (refill_event && !(&refill_count)) begin
        refill_count <= refill_count + 1'b1;
      end
      if (stall_event && !(&stall_count)) begin
        stall_count <= stall_count + 1'b1;
      end
    end
  end

endmodule
