// AXI read channels of the engine

module tbm_axi_read (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cfg_cg_enable,
  input  logic [3:0] cfg_axi_cache,
  input  logic [2:0] cfg_axi_prot,
  input  logic [3:0] cfg_axi_qos,
  input  logic [2:0] cfg_refill_limit,

  // Refill requests from page control
  input  logic request_valid,
  output logic request_ready,
  input  logic [2:0] request_attach,
  input  logic [4:0] request_page,
  input  logic [30:0] request_address,

  // Complete bursts waiting in the refill buffer
  output logic full_valid,
  output logic [1:0] full_slot,
  output logic [2:0] full_attach,
  output logic [4:0] full_page,
  input  logic release_valid,
  input  logic [1:0] release_slot,
  output logic busy,

  // Refill buffer write port, which always wins
  output logic buffer_write,
  output logic [5:0] buffer_address,
  output logic [255:0] buffer_data,

  // AXI4 read address and data
  output logic [1:0] m_axi_arid,
  output logic [39:0] m_axi_araddr,
  output logic [7:0] m_axi_arlen,
  output logic [2:0] m_axi_arsize,
  output logic [1:0] m_axi_arburst,
  output logic [3:0] m_axi_arcache,
  output logic [2:0] m_axi_arprot,
  output logic [3:0] m_axi_arqos,
  output logic m_axi_arvalid,
  input  logic m_axi_arready,
  input  logic [1:0] m_axi_rid,
  input  logic [255:0] m_axi_rdata,
  input  logic [1:0] m_axi_rresp,
  input  logic m_axi_rvalid,
  output logic m_axi_rready,

  // Events
  output logic refill_event,
  output logic error_event,
  output logic [2:0] error_attach,
  output logic [4:0] error_page,
  output logic [1:0] error_resp,
  output logic stray_event
);

  localparam int SLOTS = 4;

  localparam logic [1:0] SLOT_IDLE = 2'd0;
  localparam logic [1:0] SLOT_ADDRESS = 2'd1;
  localparam logic [1:0] SLOT_DATA = 2'd2;
  localparam logic [1:0] SLOT_FULL = 2'd3;

  logic [1:0] slot_state [SLOTS];
  logic [SLOTS-1:0][2:0] slot_attach;
  logic [SLOTS-1:0][4:0] slot_page;
  logic [SLOTS-1:0][3:0] slot_beat;
  logic [SLOTS-1:0] slot_take;
  logic [SLOTS-1:0] beat_count;

  logic [2:0] limit;
  logic [2:0] active_count;
  logic [1:0] next_slot;
  logic [1:0] full_first;
  logic [1:0] free_slot;
  logic free_found;

  logic ar_valid;
  logic [1:0] ar_id;
  logic [30:0] ar_page_address;
  logic [3:0] ar_cache;
  logic [2:0] ar_prot;
  logic [3:0] ar_qos;
  logic ar_taken;

  logic beat_valid;
  logic [1:0] beat_id;
  logic [1:0] beat_resp;
  logic beat_clk;
  logic [255:0] beat_data;
  logic beat_expected;

  // Clamp the limit to 1 to 4
  always_comb begin
    if (cfg_refill_limit == 3'd0) begin
      limit = 3'd1;
    end else if (cfg_refill_limit > 3'd4) begin
      limit = 3'd4;
    end else begin
      limit = cfg_refill_limit;
    end
  end

  always_comb begin
    active_count = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      active_count = active_count + 3'(slot_state[slot] != SLOT_IDLE);
    end
  end

  // Pick the next idle ID in turn, so that a freed ID rests before reuse
  always_comb begin
    free_found = 1'b0;
    free_slot = next_slot;
    for (int step = SLOTS - 1; step >= 0; step--) begin
      if (slot_state[2'(next_slot + 2'(step))] == SLOT_IDLE) begin
        free_found = 1'b1;
        free_slot = 2'(next_slot + 2'(step));
      end
    end
  end

  assign request_ready = free_found & ~ar_valid & (active_count < limit);

  // Present the read address
  logic request_take;
  logic ar_load;
  logic ar_address_clk;
  logic ar_fields_clk;

  assign ar_taken = ar_valid & m_axi_arready;
  assign request_take = request_valid & request_ready;
  assign ar_load = ~rst_n | request_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
      refill_event <= 1'b0;
    end else begin
      refill_event <= ar_taken;
      if (request_take) begin
        ar_valid <= 1'b1;
      end else if (ar_taken) begin
        ar_valid <= 1'b0;
      end
    end
  end

  tbm_clock_gate u_ar_address_gate (
    .clk(clk),
    .enable(ar_load | ~cfg_cg_enable),
    .test_enable(scan_en),
    .gated_clk(ar_address_clk)
  );

  tbm_clock_gate u_ar_fields_gate (
    .clk(clk),
    .enable(ar_load | ~cfg_cg_enable),
    .test_enable(scan_en),
    .gated_clk(ar_fields_clk)
  );

  always_ff @(posedge ar_address_clk) begin
    if (!rst_n) begin
      ar_page_address <= '0;
    end else if (request_take) begin
      ar_page_address <= request_address;
    end
  end

  always_ff @(posedge ar_fields_clk) begin
    if (!rst_n) begin
      ar_id <= '0;
      ar_cache <= '0;
      ar_prot <= '0;
      ar_qos <= '0;
      next_slot <= '0;
    end else if (request_take) begin
      ar_id <= free_slot;
      ar_cache <= cfg_axi_cache;
      ar_prot <= cfg_axi_prot;
      ar_qos <= cfg_axi_qos;
      next_slot <= free_slot + 2'd1;
    end
  end

  assign m_axi_arvalid = ar_valid & rst_n;
  assign m_axi_arid = ar_id;
  assign m_axi_araddr = {ar_page_address, 9'd0};
  assign m_axi_arlen = 8'd15;
  assign m_axi_arsize = 3'd5;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arcache = ar_cache;
  assign m_axi_arprot = ar_prot;
  assign m_axi_arqos = ar_qos;

  // Take every read beat into a register first
  assign m_axi_rready = rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_id <= '0;
      beat_resp <= '0;
    end else begin
      beat_valid <= m_axi_rvalid;
      beat_id <= m_axi_rid;
      beat_resp <= m_axi_rresp;
    end
  end

  tbm_clock_gate u_beat_gate (
    .clk(clk),
    .enable(m_axi_rvalid | ~cfg_cg_enable),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (m_axi_rvalid) begin
      beat_data <= m_axi_rdata;
    end
  end

  // Write an expected beat to its slot entry
  assign beat_expected = beat_valid & (slot_state[beat_id] == SLOT_DATA);
  assign buffer_write = beat_expected;
  assign buffer_address = {beat_id, slot_beat[beat_id]};
  assign buffer_data = beat_data;

  // Track the slots
  // The state follows the AXI handshakes and stays on the free clock. The burst's attachment and
  // page of all four slots share one gate, and so do the beat counters.
  logic tag_clk;
  logic counter_clk;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    assign slot_take[slot] = request_take & (free_slot == 2'(slot));
    assign beat_count[slot] = beat_expected & (beat_id == 2'(slot));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_state[slot] <= SLOT_IDLE;
      end else begin
        if (slot_take[slot]) begin
          slot_state[slot] <= SLOT_ADDRESS;
        end else if (ar_taken && ar_id == 2'(slot)) begin
          slot_state[slot] <= SLOT_DATA;
        end else if (beat_count[slot]) begin
          if (slot_beat[slot] == 4'd15) begin
            slot_state[slot] <= SLOT_FULL;
          end
        end else if (release_valid && release_slot == 2'(slot)) begin
          slot_state[slot] <= SLOT_IDLE;
        end
      end
    end

    always_ff @(posedge tag_clk) begin
      if (!rst_n) begin
        slot_attach[slot] <= '0;
        slot_page[slot] <= '0;
      end else if (slot_take[slot]) begin
        slot_attach[slot] <= request_attach;
        slot_page[slot] <= request_page;
      end
    end

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        slot_beat[slot] <= '0;
      end else if (slot_take[slot]) begin
        slot_beat[slot] <= '0;
      end else if (beat_count[slot]) begin
        slot_beat[slot] <= slot_beat[slot] + 4'd1;
      end
    end
  end

  tbm_clock_gate u_tag_gate (
    .clk(clk),
    .enable(~rst_n | (|slot_take) | ~cfg_cg_enable),
    .test_enable(scan_en),
    .gated_clk(tag_clk)
  );

  tbm_clock_gate u_counter_gate (
    .clk(clk),
    .enable(~rst_n | (|slot_take) | (|beat_count) | ~cfg_cg_enable),
    .test_enable(scan_en),
    .gated_clk(counter_clk)
  );

  // Offer the complete bursts round robin
  // A fixed order let slots 0 and 1 refill again and again while slots 2 and 3 stayed full for
  // thousands of cycles, so the search starts after the slot last released.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_first <= '0;
    end else if (release_valid) begin
      full_first <= release_slot + 2'd1;
    end
  end

  always_comb begin
    full_valid = 1'b0;
    full_slot = full_first;
    for (int step = SLOTS - 1; step >= 0; step--) begin
      if (slot_state[2'(full_first + 2'(step))] == SLOT_FULL) begin
        full_valid = 1'b1;
        full_slot = 2'(full_first + 2'(step));
      end
    end
  end

  assign full_attach = slot_attach[full_slot];
  assign full_page = slot_page[full_slot];
  assign busy = ar_valid | (active_count != 3'd0);

  // Report errors and stray beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_event <= 1'b0;
      error_attach <= '0;
      error_page <= '0;
      error_resp <= '0;
      stray_event <= 1'b0;
    end else begin
      error_event <= beat_expected & beat_resp[1];
      error_attach <= slot_attach[beat_id];
      error_page <= slot_page[beat_id];
      error_resp <= beat_resp;
      stray_event <= beat_valid & ~beat_expected;
    end
  end

  // Check the channel rules
  assert property (@(posedge clk) disable iff (!rst_n) m_axi_arvalid && !m_axi_arready |=> m_axi_arvalid && $stable(m_axi_araddr) && $stable(m_axi_arid));
  assert property (@(posedge clk) disable iff (!rst_n) release_valid |-> slot_state[release_slot] == SLOT_FULL);

endmodule
