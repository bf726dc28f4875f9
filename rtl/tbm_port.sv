// Pixel port

module tbm_port #(
  parameter int NUM_BANKS = 8,
  parameter int FRAME_BITS = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cfg_cg_enable,

  // Blend unit side
  input  logic req_valid,
  output logic req_ready,
  input  logic req_write,
  input  logic [2:0] req_attach,
  input  logic [1:0] req_sample,
  input  logic [7:0] req_quad,
  input  logic [127:0] req_wdata,
  output logic rsp_valid,
  output logic [127:0] rsp_rdata,

  // Pass state from the allocator
  input  logic ports_open,
  input  logic [4:0] slot_valid,
  input  logic [9:0] slot_log2_samples,
  output logic idle,

  // Page table lookup and bit-set port
  output logic [2:0] lookup_attach,
  output logic [4:0] lookup_page,
  input  logic [1:0] lookup_state,
  input  logic [FRAME_BITS-1:0] lookup_frame,
  output logic set_valid,
  output logic set_dirty,
  output logic [2:0] set_attach,
  output logic [4:0] set_page,

  // Fault request and held pages, to the engine
  output logic fault_valid,
  output logic [2:0] fault_attach,
  output logic [4:0] fault_page,
  output logic [2:0] hold_valid,
  output logic [8:0] hold_attach,
  output logic [14:0] hold_page,

  // Request register, broadcast to the banks
  output logic bank_req_valid,
  output logic [NUM_BANKS-1:0] bank_req_select,
  output logic bank_req_write,
  output logic [7:0] bank_req_word,
  output logic [127:0] bank_req_wdata,
  input  logic [NUM_BANKS-1:0] bank_grant,

  // Ends of the return network
  input  logic return_west_valid,
  input  logic [127:0] return_west_data,
  input  logic return_east_valid,
  input  logic [127:0] return_east_data,

  // Events
  output logic illegal_access,
  output logic stalled,

  // Status gathered along the row of ports, port 0 first
  input  logic all_idle_in,
  output logic all_idle_out,
  input  logic any_stalled_in,
  output logic any_stalled_out,
  input  logic any_illegal_in,
  output logic any_illegal_out
);

  import tbm_pkg::*;

  localparam int SLOTS = 3;

  // Hold the skid entries; the head is the translate stage
  logic head_valid;
  logic head_write;
  logic [2:0] head_attach;
  logic [1:0] head_sample;
  logic [7:0] head_quad;
  logic spare_valid;
  logic spare_write;
  logic [2:0] spare_attach;
  logic [1:0] spare_sample;
  logic [7:0] spare_quad;
  logic ready;

  // Keep write data from acceptance to grant
  logic [127:0] slot_wdata [SLOTS];
  logic [SLOTS-1:0] fill_slot;
  logic [SLOTS-1:0] issue_slot;

  // Hold the translated request
  logic request_pending;
  logic request_illegal;
  logic [NUM_BANKS-1:0] request_select;
  logic request_write;
  logic [7:0] request_word;
  logic [2:0] request_attach;
  logic [4:0] request_page;

  // Track the read return
  logic [1:0] reads_in_flight;
  logic [1:0] illegal_reads;
  logic response_valid;
  logic [127:0] response_data;
  logic stall_seen;

  // Translate
  logic [4:0] head_page;
  logic head_slot_valid;
  logic [1:0] head_log2_samples;
  logic head_sample_fits;
  logic head_legal;
  logic head_resident;
  logic head_ready;
  logic [MAX_FRAME_BITS-1:0] head_frame;
  logic [BANK_BITS-1:0] head_bank;
  logic [7:0] head_word;
  logic [NUM_BANKS-1:0] head_select;

  // Decide the moves of this cycle
  logic accept;
  logic granted;
  logic request_free;
  logic advance;
  logic release_slot;

  assign accept = req_valid & req_ready;
  assign granted = |bank_grant;
  assign request_free = ~request_pending | granted;
  assign advance = head_ready & request_free;
  assign release_slot = granted | request_illegal;

  // Check the access against the open pass
  assign head_page = {head_sample, head_quad[7:5]};

  always_comb begin
    head_slot_valid = 1'b0;
    head_log2_samples = 2'd0;
    for (int attach = 0; attach < NUM_ATTACH; attach++) begin
      if (head_attach == 3'(attach)) begin
        head_slot_valid = slot_valid[attach];
        head_log2_samples = slot_log2_samples[2*attach +: 2];
      end
    end
  end

  assign head_sample_fits = {2'b00, head_sample} < (4'd1 << head_log2_samples);
  assign head_legal = head_slot_valid & head_sample_fits;

  // Look the page up
  assign lookup_attach = head_attach;
  assign lookup_page = head_page;
  assign head_resident = lookup_state == PAGE_RESIDENT;
  assign head_ready = head_valid & (~head_legal | head_resident);

  assign stalled = head_valid & head_legal & ~head_resident;
  assign fault_valid = head_valid & head_legal & (lookup_state == PAGE_ABSENT);
  assign fault_attach = head_attach;
  assign fault_page = head_page;

  // Place the quad in the pool
  assign head_frame = MAX_FRAME_BITS'(lookup_frame);
  assign head_bank = bank_of(NUM_BANKS, head_attach, head_sample, head_quad, head_frame);
  assign head_word = word_of(NUM_BANKS, head_quad[4:0], head_frame);

  always_comb begin
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      head_select[bank] = (head_bank == BANK_BITS'(bank)) & head_legal & head_resident;
    end
  end

  // Mark the page referenced, and dirty for a write, as the access leaves translate
  assign set_valid = advance & head_legal;
  assign set_dirty = head_write;
  assign set_attach = head_attach;
  assign set_page = head_page;

  // Advance the skid buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready <= 1'b1;
    end else begin
      if (advance || !head_valid) begin
        head_valid <= spare_valid | accept;
        spare_valid <= 1'b0;
        ready <= 1'b1;
      end else begin
        spare_valid <= spare_valid | accept;
        ready <= ~(spare_valid | accept);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance || !head_valid) begin
      if (spare_valid) begin
        head_write <= spare_write;
        head_attach <= spare_attach;
        head_sample <= spare_sample;
        head_quad <= spare_quad;
      end else begin
        head_write <= req_write;
        head_attach <= req_attach;
        head_sample <= req_sample;
        head_quad <= req_quad;
      end
    end
    if (accept) begin
      spare_write <= req_write;
      spare_attach <= req_attach;
      spare_sample <= req_sample;
      spare_quad <= req_quad;
    end
  end

  assign req_ready = ready & ports_open & rst_n;

  // Rotate the write data slots
  // A slot is taken at acceptance and freed when its access leaves the request register. With two
  // skid entries and the request register, three slots never overflow.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_slot <= SLOTS'(1);
      issue_slot <= SLOTS'(1);
    end else begin
      if (accept) begin
        fill_slot <= {fill_slot[SLOTS-2:0], fill_slot[SLOTS-1]};
      end
      if (release_slot) begin
        issue_slot <= {issue_slot[SLOTS-2:0], issue_slot[SLOTS-1]};
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    logic load;
    logic gated_clk;
    logic [127:0] wdata;

    assign load = accept & fill_slot[slot];

    tbm_clock_gate u_clock_gate (
      .clk(clk),
      .enable(load | ~cfg_cg_enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (load) begin
        wdata <= req_wdata;
      end
    end

    assign slot_wdata[slot] = {128{issue_slot[slot]}} & wdata;
  end

  // Send the oldest slot's data with the request register
  always_comb begin
    bank_req_wdata = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      bank_req_wdata = bank_req_wdata | slot_wdata[slot];
    end
  end

  // Load the request register
  // Only the select bits and the pending flag wait for the translate result; the rest loads
  // whenever the register is free, which keeps the grant-back path short.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      request_illegal <= 1'b0;
      request_select <= '0;
    end else begin
      request_illegal <= request_free & head_valid & ~head_legal;
      if (request_free) begin
        request_pending <= head_valid & head_legal & head_resident;
        request_select <= head_valid ? head_select : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_free && head_valid) begin
      request_write <= head_write;
      request_word <= head_word;
      request_attach <= head_attach;
      request_page <= head_page;
    end
  end

  assign bank_req_valid = request_pending;
  assign bank_req_select = request_select;
  assign bank_req_write = request_write;
  assign bank_req_word = request_word;

  // Report held pages: head, spare, request register
  assign hold_valid = {request_pending, spare_valid, head_valid};
  assign hold_attach = {request_attach, spare_attach, head_attach};
  assign hold_page = {request_page, spare_sample, spare_quad[7:5], head_page};

  // Time reads in flight and illegal reads alike
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_in_flight <= '0;
      illegal_reads <= '0;
      response_valid <= 1'b0;
      stall_seen <= 1'b0;
    end else begin
      reads_in_flight <= {reads_in_flight[0], granted & ~request_write};
      illegal_reads <= {illegal_reads[0], request_illegal & ~request_write};
      response_valid <= return_west_valid | return_east_valid | illegal_reads[1];
      stall_seen <= stalled;
    end
  end

  // Load the response register
  // The data is only read with rsp_valid, so it loads without a hold path when gating is off.
  logic response_load;
  logic response_clk;

  assign response_load = return_west_valid | return_east_valid | illegal_reads[1];

  tbm_clock_gate u_response_gate (
    .clk(clk),
    .enable(response_load | ~cfg_cg_enable),
    .test_enable(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= return_west_data | return_east_data;
  end

  assign rsp_valid = response_valid & rst_n;
  assign rsp_rdata = response_data;

  // Report events and status
  assign idle = ~head_valid & ~spare_valid & ~request_pending & ~request_illegal & ~|reads_in_flight & ~|illegal_reads;
  assign illegal_access = request_illegal;

  // Chain the status along the ports
  // The stall flag leaves one cycle late from a register, because it ends the translate path.
  assign all_idle_out = all_idle_in & idle;
  assign any_stalled_out = any_stalled_in | stall_seen;
  assign any_illegal_out = any_illegal_in | request_illegal;

  // Check the bank handshake
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(bank_grant));
  assert property (@(posedge clk) disable iff (!rst_n) (bank_grant & ~request_select) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) (return_west_valid | return_east_valid) == reads_in_flight[1]);
  assert property (@(posedge clk) disable iff (!rst_n) !(return_west_valid && return_east_valid));

endmodule
