// Bank proof harness

module bank_proof_harness (
  input  logic clk,
  input  logic rst_n,
  input  logic cfg_cg_enable,
  input  logic [1:0] cfg_engine_weight,
  input  logic [3:0] port_valid,
  input  logic [3:0] port_write,
  input  logic [31:0] port_word,
  input  logic [511:0] port_wdata,
  input  logic engine_valid,
  input  logic engine_half,
  input  logic engine_write,
  input  logic [7:0] engine_word_low,
  input  logic [7:0] engine_word_high,
  input  logic [127:0] engine_wdata_low,
  input  logic [127:0] engine_wdata_high,
  input  logic [5:0] return_valid_in,
  input  logic [767:0] return_data_in,
  input  logic [1:0] engine_join_valid,
  input  logic [255:0] engine_join_data,
  input  logic [127:0] sram_rdata
);

  logic [3:0] release_port_grant;
  logic release_engine_grant;
  logic [5:0] release_return_valid;
  logic [767:0] release_return_data;

  logic [3:0] current_port_grant;
  logic current_engine_grant;
  logic [5:0] current_return_valid;
  logic [767:0] current_return_data;

  // Banks of release 1.3 and of rtl/ on the same inputs
  tbm_bank_release_1_3 u_release (
    .*,
    .scan_en(1'b0),
    .port_grant(release_port_grant),
    .engine_grant(release_engine_grant),
    .return_valid_out(release_return_valid),
    .return_data_out(release_return_data)
  );

  tbm_bank u_current (
    .*,
    .scan_en(1'b0),
    .port_grant(current_port_grant),
    .engine_grant(current_engine_grant),
    .return_valid_out(current_return_valid),
    .return_data_out(current_return_data)
  );

  // Compare from the first edge with reset asserted
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      outputs_equal: assert ({release_port_grant, release_engine_grant, release_return_valid, release_return_data}
        == {current_port_grant, current_engine_grant, current_return_valid, current_return_data});
      control_pins_equal: assert ({u_release.u_sram.ce, u_release.u_sram.we, u_release.u_sram.addr}
        == {u_current.u_sram.ce, u_current.u_sram.we, u_current.u_sram.addr});
      if (u_release.u_sram.ce && u_release.u_sram.we) begin
        write_data_equal: assert (u_release.u_sram.wdata == u_current.u_sram.wdata);
      end
    end
  end

endmodule
