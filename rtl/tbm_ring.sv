// Configuration ring segment

module tbm_ring (
  // Ring clock domain
  // Each reset also clears the other domain's reset synchronizer here.
  /* verilator lint_off SYNCASYNCNET */
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_capture,
  input  logic ring_shift,
  input  logic ring_update,
  input  logic ring_si,
  output logic ring_so,

  // Main clock domain
  input  logic clk,
  input  logic rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic scan_mode,
  input  logic scan_en,

  // Configuration in force
  output logic [3:0] cfg_axi_cache,
  output logic [2:0] cfg_axi_prot,
  output logic [3:0] cfg_axi_qos,
  output logic [2:0] cfg_spill_limit,
  output logic [2:0] cfg_refill_limit,
  output logic [1:0] cfg_engine_weight,
  output logic cfg_cg_enable,

  // Status events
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
  output logic desc_error
);

  localparam int CFG_BITS = 21;
  localparam int STATUS_BITS = 82;
  localparam int RING_BITS = CFG_BITS + STATUS_BITS;
  localparam int ERROR_CLEAR_BIT = 20;

  // Field reset values, bit 0 nearest ring_so
  // The limits start at 2, the memory fabric's limit of outstanding bursts
  // from each master until firmware has programmed its regulators.
  localparam logic [CFG_BITS-1:0] CFG_RESET = {
    1'b0,     // error_clear
    4'b0000,  // axi_qos
    3'b000,   // axi_prot
    4'b0011,  // axi_cache
    3'd2,     // refill_limit
    3'd2,     // spill_limit
    2'd0,     // engine_weight
    1'b1      // cg_enable
  };

  // Ring clock domain

  logic [RING_BITS-1:0] shift_stage;
  logic [CFG_BITS-1:0] update_stage;
  logic [RING_BITS-1:0] capture_value;
  logic [STATUS_BITS-1:0] snapshot;
  logic update_toggle;
  logic toggle_reset_n;
  logic main_released;
  logic main_released_last;
  logic main_release_edge;

  // Status bits are read from the main-domain snapshot without a
  // synchronizer. The snapshot is held from the update that requested it
  // until the next update, and it is taken within four clk cycles of the
  // update edge, well inside one ring_clk period.
  assign capture_value = {snapshot, update_stage};

  // Capture, shift or hold
  // The shift stage has no reset, so no shift is lost while the reset
  // synchronizer releases, and a word shifted in during a ring reset is kept.
  always_ff @(posedge ring_clk) begin
    if (ring_capture) begin
      shift_stage <= capture_value;
    end else if (ring_shift) begin
      shift_stage <= {ring_si, shift_stage[RING_BITS-1:1]};
    end
  end

  assign ring_so = shift_stage[0];

  // See the main reset released
  // A reset synchronizer clears at once, so even a main reset shorter than
  // one ring_clk period is seen here.
  tbm_reset_sync u_main_release_sync (
    .clk(ring_clk),
    .arst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_n(main_released)
  );

  assign main_release_edge = main_released & ~main_released_last;

  // Update stage
  // A main reset release flips the toggle once more, so that the main copy
  // reloads the programmed values. That reload must not repeat an error
  // clear, so error_clear is dropped unless the master updates in the same
  // cycle.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      update_stage <= CFG_RESET;
      main_released_last <= 1'b1;
    end else begin
      main_released_last <= main_released;
      if (ring_update) begin
        update_stage <= shift_stage[CFG_BITS-1:0];
      end else if (main_release_edge) begin
        update_stage[ERROR_CLEAR_BIT] <= 1'b0;
      end
    end
  end

  // Update toggle
  // The ring reset clears the toggle one ring_clk edge late. The clk side
  // has then seen the reset through its synchronizer and ignores the flip,
  // which could otherwise arrive as early as an update and look like one.
  always_ff @(posedge ring_clk) begin
    toggle_reset_n <= ring_rst_n;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n && !toggle_reset_n) begin
      update_toggle <= 1'b0;
    end else if (ring_rst_n && (ring_update || main_release_edge)) begin
      update_toggle <= ~update_toggle;
    end
  end

  // Main clock domain

  logic toggle_sync;
  logic toggle_seen;
  logic ring_released;
  logic [2:0] settle;
  logic load;
  logic error_clear;
  logic [ERROR_CLEAR_BIT-1:0] cfg_copy;
  logic [17:0] error_status;
  logic [15:0] spill_count;
  logic [15:0] refill_count;
  logic [31:0] stall_count;

  // Synchronize the toggle and the ring reset
  tbm_sync u_toggle_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(update_toggle),
    .q(toggle_sync)
  );

  // Take the ring reset through two flops, so that the load below is
  // qualified only by registers of clk. It arrives before the late toggle
  // flip of the ring reset can reach toggle_sync.
  tbm_sync u_ring_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(ring_rst_n),
    .q(ring_released)
  );

  // Follow the toggle without loading during and after either reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      settle <= 3'd0;
    end else begin
      toggle_seen <= toggle_sync;
      if (!ring_released) begin
        settle <= 3'd0;
      end else begin
        settle <= {settle[1:0], 1'b1};
      end
    end
  end

  assign load = (toggle_sync ^ toggle_seen) & settle[2] & ring_released;

  // Load the configuration and take the snapshot
  // The update stage is held data here. It changes only at an update or a
  // ring reset, and the load is qualified by the synchronized toggle. The
  // copy's own cg_enable bit opens these gates too, and the reset opens them
  // to load the reset values.
  logic copy_load;
  logic [STATUS_BITS-1:0] snapshot_value;
  logic copy_clk;

  assign copy_load = ~rst_n | load;
  assign snapshot_value = {stall_count, refill_count, spill_count, error_status};

  tbm_clock_gate u_copy_gate (
    .clk(clk),
    .enable(copy_load | ~cfg_cg_enable),
    .test_enable(scan_en),
    .gated_clk(copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!rst_n) begin
      cfg_copy <= CFG_RESET[ERROR_CLEAR_BIT-1:0];
    end else if (load) begin
      cfg_copy <= update_stage[ERROR_CLEAR_BIT-1:0];
    end
  end

  // Three gates for the snapshot: the stall count, the burst counts, the error status
  for (genvar part = 0; part < 3; part++) begin : gen_snapshot
    localparam int LOW = (part == 0) ? 0 : ((part == 1) ? 18 : 50);
    localparam int WIDTH = (part == 0) ? 18 : 32;

    logic snapshot_clk;

    tbm_clock_gate u_snapshot_gate (
      .clk(clk),
      .enable(copy_load | ~cfg_cg_enable),
      .test_enable(scan_en),
      .gated_clk(snapshot_clk)
    );

    always_ff @(posedge snapshot_clk) begin
      if (!rst_n) begin
        snapshot[LOW +: WIDTH] <= '0;
      end else if (load) begin
        snapshot[LOW +: WIDTH] <= snapshot_value[LOW +: WIDTH];
      end
    end
  end

  assign error_clear = load & update_stage[ERROR_CLEAR_BIT];

  assign cfg_cg_enable = cfg_copy[0];
  assign cfg_engine_weight = cfg_copy[2:1];
  assign cfg_spill_limit = cfg_copy[5:3];
  assign cfg_refill_limit = cfg_copy[8:6];
  assign cfg_axi_cache = cfg_copy[12:9];
  assign cfg_axi_prot = cfg_copy[15:13];
  assign cfg_axi_qos = cfg_copy[19:16];

  // Error status and counters
  tbm_status u_status (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_cg_enable(cfg_cg_enable),
    .error_clear(error_clear),
    .desc_error_event(desc_error_event),
    .desc_error_code(desc_error_code),
    .illegal_access_event(illegal_access_event),
    .axi_error_event(axi_error_event),
    .axi_error_attach(axi_error_attach),
    .axi_error_page(axi_error_page),
    .axi_error_read(axi_error_read),
    .axi_error_resp(axi_error_resp),
    .stray_response_event(stray_response_event),
    .spill_event(spill_event),
    .refill_event(refill_event),
    .stall_event(stall_event),
    .error_status(error_status),
    .spill_count(spill_count),
    .refill_count(refill_count),
    .stall_count(stall_count),
    .desc_error(desc_error)
  );

endmodule
