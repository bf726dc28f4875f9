// Attachment allocator

module tbm_allocator #(
  parameter int NUM_BANKS = 8,
  parameter int FRAME_BITS = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cfg_cg_enable,

  // Descriptor port
  input  logic desc_valid,
  output logic desc_ready,
  input  logic [63:0] desc_data,
  output logic desc_done,

  // Attachment slots
  output logic [4:0] slot_valid,
  output logic [9:0] slot_log2_samples,
  output logic [14:0] slot_priority,
  output logic [4:0] slot_load,
  output logic [4:0] slot_store,
  output logic [154:0] slot_base,

  // Pixel ports
  output logic ports_open,
  input  logic ports_idle,

  // Page assignments to the engine, one per page of the pass
  output logic assign_valid,
  input  logic assign_ready,
  output logic [2:0] assign_attach,
  output logic [4:0] assign_page,
  output logic assign_has_frame,
  output logic [FRAME_BITS-1:0] assign_frame,
  output logic assign_last,

  // Pass end handshake with the engine
  output logic end_request,
  input  logic end_done,

  // Errors
  output logic desc_error_event,
  output logic [2:0] desc_error_code
);

  import tbm_pkg::*;

  localparam int NUM_FRAMES = 8 * NUM_BANKS;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_PICK,
    STATE_ISSUE,
    STATE_OPEN,
    STATE_DRAIN,
    STATE_END
  } state_t;

  state_t state;
  state_t state_next;
  logic ready_reg;
  logic [4:0] served;
  logic [2:0] current_attach;
  logic [4:0] current_page;
  logic [4:0] current_last_page;
  logic [FRAME_BITS:0] frame_count;

  // Descriptor fields
  logic desc_accept;
  logic [1:0] desc_op;
  logic [2:0] desc_attach;
  logic [1:0] desc_log2_samples;
  logic [2:0] desc_priority;
  logic desc_load;
  logic desc_store;
  logic [30:0] desc_base;
  logic desc_malformed;
  logic desc_repeated;
  logic [2:0] error_code;
  logic slot_write;

  assign desc_ready = ready_reg & rst_n;
  assign desc_accept = desc_valid & desc_ready;

  assign desc_op = desc_data[1:0];
  assign desc_attach = desc_data[4:2];
  assign desc_log2_samples = desc_data[6:5];
  assign desc_priority = desc_data[9:7];
  assign desc_load = desc_data[10];
  assign desc_store = desc_data[11];
  assign desc_base = desc_data[42:12];

  // Check the descriptor
  assign desc_malformed = (desc_op == 2'd3) | (desc_attach > 3'd4) | (desc_log2_samples == 2'd3) | (|desc_data[63:43]);
  // Attachment numbers above 4 read a cleared slot
  logic [7:0] slot_valid_view;

  assign slot_valid_view = {3'b000, slot_valid};
  assign desc_repeated = (desc_op != OP_END) & slot_valid_view[desc_attach];

  always_comb begin
    error_code = 3'd0;
    if (desc_malformed) begin
      error_code = 3'd1;
    end else if (state == STATE_OPEN && desc_op != OP_END) begin
      error_code = 3'd3;
    end else if (state == STATE_IDLE && desc_op == OP_END) begin
      error_code = 3'd4;
    end else if (desc_repeated) begin
      error_code = 3'd2;
    end
  end

  assign slot_write = desc_accept & (error_code == 3'd0) & (state == STATE_IDLE);

  // Choose the next attachment to allocate
  logic [4:0] waiting;
  logic [2:0] pick_attach;

  assign waiting = slot_valid & ~served;

  always_comb begin
    pick_attach = 3'd0;
    for (int level = 7; level >= 0; level--) begin
      for (int a = NUM_ATTACH - 1; a >= 0; a--) begin
        if (waiting[a] && slot_priority[3*a +: 3] == 3'(level)) begin
          pick_attach = 3'(a);
        end
      end
    end
  end

  // Assignment outputs
  assign assign_valid = (state == STATE_ISSUE);
  assign assign_attach = current_attach;
  assign assign_page = current_page;
  assign assign_has_frame = (frame_count < (FRAME_BITS+1)'(NUM_FRAMES));
  assign assign_frame = frame_count[FRAME_BITS-1:0];
  assign assign_last = (current_page == current_last_page) & ~(|waiting);

  // Next state
  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (slot_write && desc_op == OP_BEGIN) begin
          state_next = STATE_PICK;
        end
      end
      STATE_PICK: begin
        state_next = STATE_ISSUE;
      end
      STATE_ISSUE: begin
        if (assign_ready && current_page == current_last_page) begin
          state_next = (|waiting) ? STATE_PICK : STATE_OPEN;
        end
      end
      STATE_OPEN: begin
        if (desc_accept && error_code == 3'd0) begin
          state_next = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (ports_idle) begin
          state_next = STATE_END;
        end
      end
      STATE_END: begin
        if (end_done) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  // Pass control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      ready_reg <= 1'b0;
      ports_open <= 1'b0;
      end_request <= 1'b0;
      desc_done <= 1'b0;
    end else begin
      state <= state_next;
      ready_reg <= ((state_next == STATE_IDLE) & (state != STATE_END)) | (state_next == STATE_OPEN);
      ports_open <= (state_next == STATE_OPEN);
      end_request <= (state_next == STATE_END);
      desc_done <= (state == STATE_END) & end_done;
    end
  end

  // Walk the pages of each attachment
  logic pick_step;
  logic issue_step;
  logic pass_done;
  logic walk_load;
  logic walk_clk;

  assign pick_step = state == STATE_PICK;
  assign issue_step = (state == STATE_ISSUE) & assign_ready;
  assign pass_done = (state == STATE_END) & end_done;
  assign walk_load = ~rst_n | pick_step | issue_step | pass_done;

  tbm_clock_gate u_walk_gate (
    .clk(clk),
    .enable(walk_load | ~cfg_cg_enable),
    .test_enable(scan_en),
    .gated_clk(walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    if (!rst_n) begin
      served <= '0;
      current_attach <= 3'd0;
      current_page <= 5'd0;
      current_last_page <= 5'd0;
      frame_count <= '0;
    end else begin
      if (pick_step) begin
        served[pick_attach] <= 1'b1;
        current_attach <= pick_attach;
        current_page <= 5'd0;
        current_last_page <= 5'((8 << slot_log2_samples[2*pick_attach +: 2]) - 1);
      end

      if (issue_step) begin
        current_page <= current_page + 5'd1;
        if (assign_has_frame) begin
          frame_count <= frame_count + 1'b1;
        end
      end

      if (pass_done) begin
        served <= '0;
        frame_count <= '0;
      end
    end
  end

  // Attachment slots
  // The slots stay on the free clock. Their load comes from the descriptor's decode, which ends
  // too late for a clock gate's enable.
  logic slot_clear;
  logic [NUM_ATTACH-1:0] slot_update;

  assign slot_clear = ~rst_n | pass_done;

  for (genvar attach = 0; attach < NUM_ATTACH; attach++) begin : gen_slot
    assign slot_update[attach] = slot_clear | (slot_write & (desc_attach == 3'(attach)));

    always_ff @(posedge clk) begin
      if (slot_clear) begin
        slot_base[31*attach +: 31] <= '0;
      end else if (slot_update[attach]) begin
        slot_base[31*attach +: 31] <= desc_base;
      end
    end
  end

  // Write each slot's fields at constant offsets. A part-select at a variable offset here was
  // read by the word-level synthesis front end as a write to slot 0 only.
  always_ff @(posedge clk) begin
    for (int attach = 0; attach < NUM_ATTACH; attach++) begin
      if (slot_clear) begin
        slot_valid[attach] <= 1'b0;
        slot_log2_samples[2*attach +: 2] <= '0;
        slot_priority[3*attach +: 3] <= '0;
      end else if (slot_update[attach]) begin
        slot_valid[attach] <= 1'b1;
        slot_log2_samples[2*attach +: 2] <= desc_log2_samples;
        slot_priority[3*attach +: 3] <= desc_priority;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int attach = 0; attach < NUM_ATTACH; attach++) begin
      if (slot_clear) begin
        slot_load[attach] <= 1'b0;
        slot_store[attach] <= 1'b0;
      end else if (slot_update[attach]) begin
        slot_load[attach] <= desc_load;
        slot_store[attach] <= desc_store;
      end
    end
  end

  // Report a dropped descriptor
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_error_event <= 1'b0;
      desc_error_code <= 3'd0;
    end else begin
      desc_error_event <= desc_accept & (error_code != 3'd0);
      desc_error_code <= error_code;
    end
  end

endmodule
