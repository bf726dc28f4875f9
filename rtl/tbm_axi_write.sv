// AXI write channels of the engine

module tbm_axi_write (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cfg_cg_enable,
  input  logic [3:0] cfg_axi_cache,
  input  logic [2:0] cfg_axi_prot,
  input  logic [3:0] cfg_axi_qos,
  input  logic [2:0] cfg_spill_limit,

  // Burst requests from page control; a zero burst needs no copy
  input  logic request_valid,
  output logic request_ready,
  output logic [1:0] request_slot,
  input  logic request_zero,
  input  logic request_evict,
  input  logic [2:0] request_attach,
  input  logic [4:0] request_page,
  input  logic [30:0] request_address,

  // Copy into the spill buffer finished
  input  logic copy_done,
  input  logic [1:0] copy_slot,

  // Write responses handed back to page control
  output logic done_valid,
  output logic [1:0] done_slot,
  output logic done_evict,
  output logic [2:0] done_attach,
  output logic [4:0] done_page,
  input  logic done_ack,
  output logic busy,

  // Spill buffer read port, which yields to the copy
  output logic buffer_read,
  output logic [5:0] buffer_address,
  input  logic buffer_grant,
  input  logic [255:0] buffer_data,

  // AXI4 write address, data and response
  output logic [1:0] m_axi_awid,
  output logic [39:0] m_axi_awaddr,
  output logic [7:0] m_axi_awlen,
  output logic [2:0] m_axi_awsize,
  output logic [1:0] m_axi_awburst,
  output logic [3:0] m_axi_awcache,
  output logic [2:0] m_axi_awprot,
  output logic [3:0] m_axi_awqos,
  output logic m_axi_awvalid,
  input  logic m_axi_awready,
  output logic [255:0] m_axi_wdata,
  output logic m_axi_wlast,
  output logic m_axi_wvalid,
  input  logic m_axi_wready,
  input  logic [1:0] m_axi_bid,
  input  logic [1:0] m_axi_bresp,
  input  logic m_axi_bvalid,
  output logic m_axi_bready,

  // Events
  output logic spill_event,
  output logic error_event,
  output logic [2:0] error_attach,
  output logic [4:0] error_page,
  output logic [1:0] error_resp,
  output logic stray_event
);

  localparam int SLOTS = 4;

  localparam logic [2:0] SLOT_IDLE = 3'd0;
  localparam logic [2:0] SLOT_COPY = 3'd1;
  localparam logic [2:0] SLOT_QUEUED = 3'd2;
  localparam logic [2:0] SLOT_DATA = 3'd3;
  localparam logic [2:0] SLOT_RESPONSE = 3'd4;
  localparam logic [2:0] SLOT_DONE = 3'd5;

  logic [2:0] slot_state [SLOTS];
  logic [SLOTS-1:0] slot_zero;
  logic [SLOTS-1:0] slot_evict;
  logic [SLOTS-1:0][2:0] slot_attach;
  logic [SLOTS-1:0][4:0] slot_page;
  logic [SLOTS-1:0][30:0] slot_address;
  logic [SLOTS-1:0] slot_take;

  logic [2:0] limit;
  logic [2:0] active_count;
  logic [2:0] outstanding_count;
  logic free_found;
  logic [1:0] free_slot;

  logic aw_valid;
  logic [1:0] aw_id;
  logic [30:0] aw_page_address;
  logic [3:0] aw_cache;
  logic [2:0] aw_prot;
  logic [3:0] aw_qos;
  logic aw_taken;
  logic queued_found;
  logic [1:0] queued_slot;

  // W bursts follow the order of their address transfers
  logic [1:0] order [SLOTS];
  logic [2:0] order_count;
  logic [1:0] head_slot;
  logic [4:0] read_beat;
  logic read_issue;
  logic read_zero;

  logic stage_valid;
  logic stage_zero;
  logic stage_last;
  logic fifo_push;
  logic fifo_pop;
  logic [1:0] fifo_count;
  logic [255:0] fifo_head;
  logic [255:0] fifo_tail;
  logic [1:0] fifo_last;
  logic [255:0] incoming_data;
  logic [1:0] fifo_load;
  logic last_taken;

  logic b_valid;
  logic [1:0] b_id;
  logic [1:0] b_resp;
  logic b_expected;

  // Clamp the limit to 1 to 4
  always_comb begin
    if (cfg_spill_limit == 3'd0) begin
      limit = 3'd1;
    end else if (cfg_spill_limit > 3'd4) begin
      limit = 3'd4;
    end else begin
      limit = cfg_spill_limit;
    end
  end

  always_comb begin
    active_count = '0;
    outstanding_count = '0;
    free_found = 1'b0;
    free_slot = '0;
    queued_found = 1'b0;
    queued_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      active_count = active_count + 3'(slot_state[slot] != SLOT_IDLE);
      outstanding_count = outstanding_count + 3'(slot_state[slot] == SLOT_DATA || slot_state[slot] == SLOT_RESPONSE);
      if (slot_state[slot] == SLOT_IDLE) begin
        free_found = 1'b1;
        free_slot = 2'(slot);
      end
      if (slot_state[slot] == SLOT_QUEUED) begin
        queued_found = 1'b1;
        queued_slot = 2'(slot);
      end
    end
  end

  assign request_ready = free_found & (active_count < limit);
  assign request_slot = free_slot;

  // Present the write address
  logic aw_start;
  logic aw_load;
  logic aw_address_clk;
  logic aw_fields_clk;

  assign aw_taken = aw_valid & m_axi_awready;
  // Check the limit in force again where the address goes out
  // A slot taken for its copy under a higher limit must wait here after an update lowers it.
  assign aw_start = ~aw_valid & queued_found & (outstanding_count < limit);
  assign aw_load = ~rst_n | aw_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid <= 1'b0;
      spill_event <= 1'b0;
    end else begin
      spill_event <= aw_taken;
      if (aw_start) begin
        aw_valid <= 1'b1;
      end else if (aw_taken) begin
        aw_valid <= 1'b0;
      end
    end
  end

  tbm_clock_gate u_aw_address_gate (
    .clk(clk),
    .enable(aw_load | ~cfg_cg_enable),
    .test_enable(scan_en),
    .gated_clk(aw_address_clk)
  );

  tbm_clock_gate u_aw_fields_gate (
    .clk(clk),
    .enable(aw_load | ~cfg_cg_enable),
    .test_enable(scan_en),
    .gated_clk(aw_fields_clk)
  );

  always_ff @(posedge aw_address_clk) begin
    if (!rst_n) begin
      aw_page_address <= '0;
    end else if (aw_start) begin
      aw_page_address <= slot_address[queued_slot];
    end
  end

  always_ff @(posedge aw_fields_clk) begin
    if (!rst_n) begin
      aw_id <= '0;
      aw_cache <= '0;
      aw_prot <= '0;
      aw_qos <= '0;
    end else if (aw_start) begin
      aw_id <= queued_slot;
      aw_cache <= cfg_axi_cache;
      aw_prot <= cfg_axi_prot;
      aw_qos <= cfg_axi_qos;
    end
  end

  assign m_axi_awvalid = aw_valid & rst_n;
  assign m_axi_awid = aw_id;
  assign m_axi_awaddr = {aw_page_address, 9'd0};
  assign m_axi_awlen = 8'd15;
  assign m_axi_awsize = 3'd5;
  assign m_axi_awburst = 2'b01;
  assign m_axi_awcache = aw_cache;
  assign m_axi_awprot = aw_prot;
  assign m_axi_awqos = aw_qos;

  // Keep the order of address transfers
  assign head_slot = order[0];
  assign last_taken = fifo_pop & fifo_last[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_count <= '0;
      for (int entry = 0; entry < SLOTS; entry++) begin
        order[entry] <= '0;
      end
    end else begin
      if (last_taken) begin
        for (int entry = 0; entry < SLOTS - 1; entry++) begin
          order[entry] <= order[entry+1];
        end
      end
      if (aw_taken) begin
        order[2'(order_count - 3'(last_taken))] <= aw_id;
      end
      order_count <= order_count + 3'(aw_taken) - 3'(last_taken);
    end
  end

  // Read the beats of the oldest burst, two ahead of the W channel at most
  assign read_zero = slot_zero[head_slot];
  assign buffer_read = (order_count != 3'd0) & (read_beat < 5'd16) & ~read_zero
                     & (3'(fifo_count) + 3'(stage_valid) < 3'd2);
  assign buffer_address = {head_slot, read_beat[3:0]};
  assign read_issue = (order_count != 3'd0) & (read_beat < 5'd16)
                    & (3'(fifo_count) + 3'(stage_valid) < 3'd2)
                    & (read_zero | buffer_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_beat <= '0;
      stage_valid <= 1'b0;
      stage_zero <= 1'b0;
      stage_last <= 1'b0;
    end else begin
      if (last_taken) begin
        read_beat <= '0;
      end else if (read_issue) begin
        read_beat <= read_beat + 5'd1;
      end
      stage_valid <= read_issue;
      stage_zero <= read_zero;
      stage_last <= read_beat == 5'd15;
    end
  end

  // Queue read data for the W channel; the head drives the outputs
  assign fifo_push = stage_valid;
  assign fifo_pop = (fifo_count != 2'd0) & m_axi_wready;
  assign incoming_data = stage_zero ? '0 : buffer_data;

  always_comb begin
    fifo_load = '0;
    if (fifo_push) begin
      if (fifo_count == 2'd0 || (fifo_count == 2'd1 && fifo_pop)) begin
        fifo_load[0] = 1'b1;
      end else begin
        fifo_load[1] = 1'b1;
      end
    end
    if (fifo_pop && fifo_count == 2'd2) begin
      fifo_load[0] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_count <= '0;
      fifo_last <= '0;
    end else begin
      fifo_count <= fifo_count + 2'(fifo_push) - 2'(fifo_pop);
      if (fifo_load[0]) begin
        fifo_last[0] <= (fifo_pop && fifo_count == 2'd2) ? fifo_last[1] : stage_last;
      end
      if (fifo_load[1]) begin
        fifo_last[1] <= stage_last;
      end
    end
  end

  logic head_clk;
  logic tail_clk;

  tbm_clock_gate u_head_gate (
    .clk(clk),
    .enable(fifo_load[0] | ~cfg_cg_enable),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  tbm_clock_gate u_tail_gate (
    .clk(clk),
    .enable(fifo_load[1] | ~cfg_cg_enable),
    .test_enable(scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (fifo_load[0]) begin
      fifo_head <= (fifo_pop && fifo_count == 2'd2) ? fifo_tail : incoming_data;
    end
  end

  always_ff @(posedge tail_clk) begin
    if (fifo_load[1]) begin
      fifo_tail <= incoming_data;
    end
  end

  assign m_axi_wvalid = (fifo_count != 2'd0) & rst_n;
  assign m_axi_wdata = fifo_head;
  assign m_axi_wlast = fifo_last[0];

  // Take every write response into a register first
  assign m_axi_bready = rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_id <= '0;
      b_resp <= '0;
    end else begin
      b_valid <= m_axi_bvalid;
      b_id <= m_axi_bid;
      b_resp <= m_axi_bresp;
    end
  end

  // A response counts only after the whole burst has gone out
  assign b_expected = b_valid & (slot_state[b_id] == SLOT_RESPONSE);

  // Track the slots
  // The state follows the AXI handshakes and stays on the free clock; the burst's fields are gated.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    logic tag_clk;
    logic address_clk;

    assign slot_take[slot] = request_valid & request_ready & (free_slot == 2'(slot));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_state[slot] <= SLOT_IDLE;
      end else begin
        if (slot_take[slot]) begin
          slot_state[slot] <= request_zero ? SLOT_QUEUED : SLOT_COPY;
        end else if (copy_done && copy_slot == 2'(slot)) begin
          slot_state[slot] <= SLOT_QUEUED;
        end else if (aw_start && queued_slot == 2'(slot)) begin
          slot_state[slot] <= SLOT_DATA;
        end else if (last_taken && head_slot == 2'(slot)) begin
          slot_state[slot] <= SLOT_RESPONSE;
        end else if (b_expected && b_id == 2'(slot)) begin
          slot_state[slot] <= SLOT_DONE;
        end else if (done_ack && done_slot == 2'(slot)) begin
          slot_state[slot] <= SLOT_IDLE;
        end
      end
    end

    tbm_clock_gate u_tag_gate (
      .clk(clk),
      .enable(~rst_n | slot_take[slot] | ~cfg_cg_enable),
      .test_enable(scan_en),
      .gated_clk(tag_clk)
    );

    tbm_clock_gate u_address_gate (
      .clk(clk),
      .enable(~rst_n | slot_take[slot] | ~cfg_cg_enable),
      .test_enable(scan_en),
      .gated_clk(address_clk)
    );

    always_ff @(posedge tag_clk) begin
      if (!rst_n) begin
        slot_zero[slot] <= 1'b0;
        slot_evict[slot] <= 1'b0;
        slot_attach[slot] <= '0;
        slot_page[slot] <= '0;
      end else if (slot_take[slot]) begin
        slot_zero[slot] <= request_zero;
        slot_evict[slot] <= request_evict;
        slot_attach[slot] <= request_attach;
        slot_page[slot] <= request_page;
      end
    end

    always_ff @(posedge address_clk) begin
      if (!rst_n) begin
        slot_address[slot] <= '0;
      end else if (slot_take[slot]) begin
        slot_address[slot] <= request_address;
      end
    end
  end

  // Offer the first answered burst
  always_comb begin
    done_valid = 1'b0;
    done_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (slot_state[slot] == SLOT_DONE) begin
        done_valid = 1'b1;
        done_slot = 2'(slot);
      end
    end
  end

  assign done_evict = slot_evict[done_slot];
  assign done_attach = slot_attach[done_slot];
  assign done_page = slot_page[done_slot];
  assign busy = active_count != 3'd0;

  // Report errors and stray responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_event <= 1'b0;
      error_attach <= '0;
      error_page <= '0;
      error_resp <= '0;
      stray_event <= 1'b0;
    end else begin
      error_event <= b_expected & b_resp[1];
      error_attach <= slot_attach[b_id];
      error_page <= slot_page[b_id];
      error_resp <= b_resp;
      stray_event <= b_valid & ~b_expected;
    end
  end

  // Check the channel rules
  assert property (@(posedge clk) disable iff (!rst_n) m_axi_awvalid && !m_axi_awready |=> m_axi_awvalid && $stable(m_axi_awaddr) && $stable(m_axi_awid));
  assert property (@(posedge clk) disable iff (!rst_n) m_axi_wvalid && !m_axi_wready |=> m_axi_wvalid && $stable(m_axi_wdata) && $stable(m_axi_wlast));
  assert property (@(posedge clk) disable iff (!rst_n) order_count <= 3'd4);

endmodule
