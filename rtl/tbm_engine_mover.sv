// Engine bank mover

module tbm_engine_mover #(
  parameter int NUM_BANKS = 8,
  parameter int FRAME_BITS = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cfg_cg_enable,

  // Job from page control
  input  logic start,
  input  logic [1:0] start_kind,
  input  logic [2:0] start_attach,
  input  logic [4:0] start_page,
  input  logic [FRAME_BITS-1:0] start_frame,
  input  logic [1:0] start_slot,
  output logic idle,
  output logic fill_done,
  output logic copy_done,
  output logic [1:0] copy_slot,

  // Bank requests and the engine's return chains
  output logic [NUM_BANKS-1:0] bank_valid,
  output logic [NUM_BANKS-1:0] bank_half,
  output logic bank_write,
  output logic [7:0] bank_word_low,
  output logic [7:0] bank_word_high,
  output logic [127:0] bank_wdata_low,
  output logic [127:0] bank_wdata_high,
  input  logic [NUM_BANKS-1:0] bank_grant,
  input  logic return_low_valid,
  input  logic [127:0] return_low_data,
  input  logic return_high_valid,
  input  logic [127:0] return_high_data,

  // Refill buffer read port
  output logic refill_read,
  output logic [5:0] refill_address,
  input  logic refill_grant,
  input  logic [255:0] refill_data,

  // Spill buffer write port
  output logic spill_write,
  output logic [5:0] spill_address,
  output logic [255:0] spill_data
);

  import tbm_pkg::*;

  localparam logic [1:0] KIND_ZERO = 2'd0;
  localparam logic [1:0] KIND_REFILL = 2'd1;
  localparam logic [1:0] KIND_COPY = 2'd2;

  localparam logic [2:0] MOVE_IDLE = 3'd0;
  localparam logic [2:0] MOVE_PREPARE = 3'd1;
  localparam logic [2:0] MOVE_CAPTURE = 3'd2;
  localparam logic [2:0] MOVE_ISSUE = 3'd3;
  localparam logic [2:0] MOVE_DRAIN = 3'd4;

  logic [2:0] state;
  logic [1:0] kind;
  logic [2:0] job_attach;
  logic [4:0] job_page;
  logic [MAX_FRAME_BITS-1:0] job_frame;
  logic [1:0] job_slot;
  logic [3:0] beat;
  logic [4:0] written;

  logic [3:0] address_beat;
  logic [4:0] quad_low;
  logic [4:0] quad_high;
  logic [BANK_BITS-1:0] next_bank_low;
  logic [BANK_BITS-1:0] next_bank_high;
  logic [7:0] next_word_low;
  logic [7:0] next_word_high;
  logic [BANK_BITS-1:0] bank_low;
  logic [BANK_BITS-1:0] bank_high;
  logic [NUM_BANKS-1:0] low_select;
  logic [NUM_BANKS-1:0] high_select;
  logic pending_low;
  logic pending_high;
  logic granted_low;
  logic granted_high;
  logic beat_granted;
  logic [2:0] wait_cycles;

  logic data_load;
  logic data_clk;
  logic [255:0] beat_data;
  logic prefetch;
  logic prefetch_granted;
  logic continue_issue;

  logic hold_low_valid;
  logic hold_high_valid;
  logic hold_low_clk;
  logic hold_high_clk;
  logic [127:0] hold_low;
  logic [127:0] hold_high;
  logic entry_complete;

  // Place the two quads of the beat; in the issue state, of the next beat
  assign address_beat = (state == MOVE_ISSUE) ? beat + 4'd1 : beat;
  assign quad_low = {address_beat, 1'b0};
  assign quad_high = {address_beat, 1'b1};
  assign next_bank_low = bank_of(NUM_BANKS, job_attach, job_page[4:3], {job_page[2:0], quad_low}, job_frame);
  assign next_bank_high = bank_of(NUM_BANKS, job_attach, job_page[4:3], {job_page[2:0], quad_high}, job_frame);
  assign next_word_low = word_of(NUM_BANKS, quad_low, job_frame);
  assign next_word_high = word_of(NUM_BANKS, quad_high, job_frame);

  // Drop each half's request at its own grant
  assign granted_low = pending_low & |(bank_grant & low_select);
  assign granted_high = pending_high & |(bank_grant & high_select);
  assign beat_granted = (state == MOVE_ISSUE) & (~pending_low | granted_low) & (~pending_high | granted_high);

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      low_select[bank] = bank_low == BANK_BITS'(bank);
      high_select[bank] = bank_high == BANK_BITS'(bank);
    end
  end

  assign bank_valid = ({NUM_BANKS{pending_low}} & low_select) | ({NUM_BANKS{pending_high}} & high_select);
  assign bank_half = high_select;

  assign bank_write = kind != KIND_COPY;
  assign bank_wdata_low = beat_data[127:0];
  assign bank_wdata_high = beat_data[255:128];

  // Fetch a refill beat in the prepare state, and the next one while a beat is issued
  assign prefetch = (state == MOVE_ISSUE) & (kind == KIND_REFILL) & (beat != 4'd15);
  assign refill_read = ((state == MOVE_PREPARE) & (kind == KIND_REFILL)) | prefetch;
  assign refill_address = {job_slot, address_beat};
  assign prefetch_granted = prefetch & refill_grant;

  // Go straight on to the next beat unless its data must come from the refill buffer
  assign continue_issue = kind != KIND_REFILL;

  // Take a job
  logic job_start;
  logic job_load;
  logic job_clk;

  assign job_start = (state == MOVE_IDLE) & start;
  assign job_load = ~rst_n | job_start;

  tbm_clock_gate u_job_gate (
    .clk(clk),
    .enable(job_load | ~cfg_cg_enable),
    .test_enable(scan_en),
    .gated_clk(job_clk)
  );

  always_ff @(posedge job_clk) begin
    if (!rst_n) begin
      kind <= KIND_ZERO;
      job_attach <= '0;
      job_page <= '0;
      job_frame <= '0;
      job_slot <= '0;
    end else if (job_start) begin
      kind <= start_kind;
      job_attach <= start_attach;
      job_page <= start_page;
      job_frame <= MAX_FRAME_BITS'(start_frame);
      job_slot <= start_slot;
    end
  end

  // Step through the beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= MOVE_IDLE;
      beat <= '0;
      pending_low <= 1'b0;
      pending_high <= 1'b0;
      bank_low <= '0;
      bank_high <= BANK_BITS'(1);
      bank_word_low <= '0;
      bank_word_high <= '0;
      fill_done <= 1'b0;
    end else begin
      fill_done <= 1'b0;
      case (state)
        MOVE_IDLE: begin
          if (start) begin
            state <= MOVE_PREPARE;
            beat <= '0;
          end
        end
        MOVE_PREPARE: begin
          bank_low <= next_bank_low;
          bank_high <= next_bank_high;
          bank_word_low <= next_word_low;
          bank_word_high <= next_word_high;
          if (kind == KIND_REFILL) begin
            if (refill_grant) begin
              state <= MOVE_CAPTURE;
            end
          end else begin
            state <= MOVE_ISSUE;
            pending_low <= 1'b1;
            pending_high <= 1'b1;
          end
        end
        MOVE_CAPTURE: begin
          state <= MOVE_ISSUE;
          pending_low <= 1'b1;
          pending_high <= 1'b1;
        end
        MOVE_ISSUE: begin
          if (granted_low) begin
            pending_low <= 1'b0;
          end
          if (granted_high) begin
            pending_high <= 1'b0;
          end
          if (beat_granted) begin
            beat <= beat + 4'd1;
            bank_low <= next_bank_low;
            bank_high <= next_bank_high;
            bank_word_low <= next_word_low;
            bank_word_high <= next_word_high;
            if (beat != 4'd15 && continue_issue) begin
              pending_low <= 1'b1;
              pending_high <= 1'b1;
            end else if (beat != 4'd15 && prefetch_granted) begin
              state <= MOVE_CAPTURE;
            end else if (beat != 4'd15) begin
              state <= MOVE_PREPARE;
            end else if (kind == KIND_COPY) begin
              state <= MOVE_DRAIN;
            end else begin
              state <= MOVE_IDLE;
              fill_done <= 1'b1;
            end
          end
        end
        MOVE_DRAIN: begin
          if (written == 5'd16) begin
            state <= MOVE_IDLE;
          end
        end
        default: begin
          state <= MOVE_IDLE;
        end
      endcase
    end
  end

  assign idle = (state == MOVE_IDLE) & ~fill_done;

  // Load the write data of a beat: zeros, or the refill entry read in the previous cycle
  assign data_load = (state == MOVE_CAPTURE) | ((state == MOVE_PREPARE) & (kind == KIND_ZERO));

  tbm_clock_gate u_data_gate (
    .clk(clk),
    .enable(data_load | ~cfg_cg_enable),
    .test_enable(scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (data_load) begin
      if (kind != KIND_REFILL) begin
        beat_data <= '0;
      end else begin
        beat_data <= refill_data;
      end
    end
  end

  // Collect the two halves of a copied entry; each arrives on its own chain
  tbm_clock_gate u_hold_low_gate (
    .clk(clk),
    .enable(return_low_valid | ~cfg_cg_enable),
    .test_enable(scan_en),
    .gated_clk(hold_low_clk)
  );

  tbm_clock_gate u_hold_high_gate (
    .clk(clk),
    .enable(return_high_valid | ~cfg_cg_enable),
    .test_enable(scan_en),
    .gated_clk(hold_high_clk)
  );

  always_ff @(posedge hold_low_clk) begin
    if (return_low_valid) begin
      hold_low <= return_low_data;
    end
  end

  always_ff @(posedge hold_high_clk) begin
    if (return_high_valid) begin
      hold_high <= return_high_data;
    end
  end

  assign entry_complete = hold_low_valid & hold_high_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_low_valid <= 1'b0;
      hold_high_valid <= 1'b0;
      written <= '0;
      copy_done <= 1'b0;
    end else begin
      copy_done <= (state == MOVE_DRAIN) & (written == 5'd16);
      if (return_low_valid) begin
        hold_low_valid <= 1'b1;
      end else if (entry_complete) begin
        hold_low_valid <= 1'b0;
      end
      if (return_high_valid) begin
        hold_high_valid <= 1'b1;
      end else if (entry_complete) begin
        hold_high_valid <= 1'b0;
      end
      if (state == MOVE_IDLE) begin
        written <= '0;
      end else if (entry_complete) begin
        written <= written + 5'd1;
      end
    end
  end

  // Write a whole staging entry, since the macro has no write mask
  assign spill_write = entry_complete;
  assign spill_address = {job_slot, written[3:0]};
  assign spill_data = {hold_high, hold_low};
  assign copy_slot = job_slot;

  // Bound the wait for a grant
  always_ff @(posedge clk) begin
    if (!rst_n || state != MOVE_ISSUE || beat_granted) begin
      wait_cycles <= '0;
    end else if (wait_cycles != 3'd7) begin
      wait_cycles <= wait_cycles + 3'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) wait_cycles <= 3'd5);
  assert property (@(posedge clk) disable iff (!rst_n) (pending_low & pending_high) |-> bank_low != bank_high);
  assert property (@(posedge clk) disable iff (!rst_n) return_low_valid |-> !(hold_low_valid && !entry_complete));
  assert property (@(posedge clk) disable iff (!rst_n) return_high_valid |-> !(hold_high_valid && !entry_complete));

endmodule
