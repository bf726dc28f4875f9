// Four-state reset check

`timescale 1ns / 1ps

module tbm_reset_x_tb;

  localparam real CLK_PERIOD = 0.938;
  localparam real RING_PERIOD = 10.0;
  localparam int RESET_RING_CYCLES = 4;
  localparam int CHECK_CYCLES = 200;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // Idle inputs
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [3:0] req_valid = '0;
  logic [3:0] req_write = '0;
  logic [2:0] req_attach = '0;
  logic [1:0] req_sample = '0;
  logic [7:0] req_quad = '0;
  logic [127:0] req_wdata = '0;
  logic desc_valid = 1'b0;
  logic [63:0] desc_data = '0;
  logic ring_capture = 1'b0;
  logic ring_shift = 1'b0;
  logic ring_update = 1'b0;
  logic ring_si = 1'b0;
  logic m_axi_awready = 1'b0;
  logic m_axi_wready = 1'b0;
  logic [1:0] m_axi_bid = '0;
  logic [1:0] m_axi_bresp = '0;
  logic m_axi_bvalid = 1'b0;
  logic m_axi_arready = 1'b0;
  logic [1:0] m_axi_rid = '0;
  logic [255:0] m_axi_rdata = '0;
  logic [1:0] m_axi_rresp = '0;
  logic m_axi_rlast = 1'b0;
  logic m_axi_rvalid = 1'b0;

  // Outputs
  logic [7:0] scan_out;
  logic [3:0] req_ready;
  logic [3:0] rsp_valid;
  logic [127:0] rsp_rdata [4];
  logic desc_ready;
  logic desc_done;
  logic desc_error;
  logic ring_so;
  logic [1:0] m_axi_awid;
  logic [39:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic [3:0] m_axi_awcache;
  logic [2:0] m_axi_awprot;
  logic [3:0] m_axi_awqos;
  logic m_axi_awvalid;
  logic [255:0] m_axi_wdata;
  logic m_axi_wlast;
  logic m_axi_wvalid;
  logic m_axi_bready;
  logic [1:0] m_axi_arid;
  logic [39:0] m_axi_araddr;
  logic [7:0] m_axi_arlen;
  logic [2:0] m_axi_arsize;
  logic [1:0] m_axi_arburst;
  logic [3:0] m_axi_arcache;
  logic [2:0] m_axi_arprot;
  logic [3:0] m_axi_arqos;
  logic m_axi_arvalid;
  logic m_axi_rready;

  tbm u_dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .px0_req_valid(req_valid[0]),
    .px0_req_ready(req_ready[0]),
    .px0_req_write(req_write[0]),
    .px0_req_attach(req_attach),
    .px0_req_sample(req_sample),
    .px0_req_quad(req_quad),
    .px0_req_wdata(req_wdata),
    .px0_rsp_valid(rsp_valid[0]),
    .px0_rsp_rdata(rsp_rdata[0]),
    .px1_req_valid(req_valid[1]),
    .px1_req_ready(req_ready[1]),
    .px1_req_write(req_write[1]),
    .px1_req_attach(req_attach),
    .px1_req_sample(req_sample),
    .px1_req_quad(req_quad),
    .px1_req_wdata(req_wdata),
    .px1_rsp_valid(rsp_valid[1]),
    .px1_rsp_rdata(rsp_rdata[1]),
    .px2_req_valid(req_valid[2]),
    .px2_req_ready(req_ready[2]),
    .px2_req_write(req_write[2]),
    .px2_req_attach(req_attach),
    .px2_req_sample(req_sample),
    .px2_req_quad(req_quad),
    .px2_req_wdata(req_wdata),
    .px2_rsp_valid(rsp_valid[2]),
    .px2_rsp_rdata(rsp_rdata[2]),
    .px3_req_valid(req_valid[3]),
    .px3_req_ready(req_ready[3]),
    .px3_req_write(req_write[3]),
    .px3_req_attach(req_attach),
    .px3_req_sample(req_sample),
    .px3_req_quad(req_quad),
    .px3_req_wdata(req_wdata),
    .px3_rsp_valid(rsp_valid[3]),
    .px3_rsp_rdata(rsp_rdata[3]),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .desc_done(desc_done),
    .desc_error(desc_error),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_capture(ring_capture),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_si(ring_si),
    .ring_so(ring_so),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awsize(m_axi_awsize),
    .m_axi_awburst(m_axi_awburst),
    .m_axi_awcache(m_axi_awcache),
    .m_axi_awprot(m_axi_awprot),
    .m_axi_awqos(m_axi_awqos),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arsize(m_axi_arsize),
    .m_axi_arburst(m_axi_arburst),
    .m_axi_arcache(m_axi_arcache),
    .m_axi_arprot(m_axi_arprot),
    .m_axi_arqos(m_axi_arqos),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready)
  );

  // Clocks
  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  // Control outputs by name
  // ring_so is left out: it is serial data from shift stages that have no
  // reset, and it is defined from the first capture on.
  localparam int NUM_CONTROLS = 25;

  string control_name [NUM_CONTROLS];
  logic control_value [NUM_CONTROLS];
  int unknown_cycles [NUM_CONTROLS];

  initial begin
    control_name[0] = "px0_req_ready";
    control_name[1] = "px1_req_ready";
    control_name[2] = "px2_req_ready";
    control_name[3] = "px3_req_ready";
    control_name[4] = "px0_rsp_valid";
    control_name[5] = "px1_rsp_valid";
    control_name[6] = "px2_rsp_valid";
    control_name[7] = "px3_rsp_valid";
    control_name[8] = "desc_ready";
    control_name[9] = "desc_done";
    control_name[10] = "desc_error";
    control_name[11] = "m_axi_awvalid";
    control_name[12] = "m_axi_wvalid";
    control_name[13] = "m_axi_wlast";
    control_name[14] = "m_axi_bready";
    control_name[15] = "m_axi_arvalid";
    control_name[16] = "m_axi_rready";
    for (int i = 0; i < 8; i++) begin
      control_name[17 + i] = $sformatf("scan_out[%0d]", i);
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      control_value[i] = req_ready[i];
      control_value[4 + i] = rsp_valid[i];
    end
    control_value[8] = desc_ready;
    control_value[9] = desc_done;
    control_value[10] = desc_error;
    control_value[11] = m_axi_awvalid;
    control_value[12] = m_axi_wvalid;
    control_value[13] = m_axi_wlast;
    control_value[14] = m_axi_bready;
    control_value[15] = m_axi_arvalid;
    control_value[16] = m_axi_rready;
    for (int i = 0; i < 8; i++) begin
      control_value[17 + i] = scan_out[i];
    end
  end

  // Run the reset and watch every control output
  int failures;

  initial begin
    failures = 0;
    for (int i = 0; i < NUM_CONTROLS; i++) begin
      unknown_cycles[i] = 0;
    end

    $display("reset-x: both resets asserted, inputs idle");
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);

    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("reset-x: both resets released at %0.3f ns", $realtime);

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int i = 0; i < NUM_CONTROLS; i++) begin
        if ($isunknown(control_value[i])) begin
          if (unknown_cycles[i] == 0) begin
            $display("reset-x: %s unknown in cycle %0d after release", control_name[i], cycle);
          end
          unknown_cycles[i]++;
        end
      end
    end

    for (int i = 0; i < NUM_CONTROLS; i++) begin
      if (unknown_cycles[i] != 0) begin
        failures++;
      end
    end

    $display("reset-x: %0d control outputs checked for %0d clk cycles after release", NUM_CONTROLS, CHECK_CYCLES);
    if (failures != 0) begin
      $error("reset-x: %0d control outputs unknown after reset", failures);
      $display("RESET-X FAIL");
    end else begin
      $display("RESET-X PASS");
    end
    $finish;
  end

endmodule
