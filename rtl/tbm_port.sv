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

  // Page table lookup, one-hot, and bit-set port
  output logic [4:0] lookup_attach_select,
  output logic [31:0] lookup_page_select,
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

  // Hold the skid entries; the entry at the read pointer is the translate stage
  logic [1:0] entry_write;
  logic [1:0][2:0] entry_attach;
  logic [1:0][1:0] entry_sample;
  logic [1:0][7:0] entry_quad;
  logic [1:0][4:0] entry_attach_select;
  logic [1:0][31:0] entry_page_select;
  logic [1:0] entry_load;
  logic [1:0] occupancy;
  logic write_pointer;
  logic read_pointer;
  logic ready;

  logic head_valid;
  logic head_write;
  logic [2:0] head_attach;
  logic [1:0] head_sample;
  logic [7:0] head_quad;
  logic spare_valid;
  logic [2:0] spare_attach;
  logic [4:0] spare_page;

  // Keep write data from acceptance to grant
  logic [127:0] slot_wdata [SLOTS];
  logic [SLOTS-1:0] fill_slot;
  logic [SLOTS-1:0] issue_slot;

  // Hold the translated request
  logic request_pending;
  logic request_new;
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

  // Read the head and the spare entry
  assign head_valid = |occupancy;
  assign head_write = entry_write[read_pointer];
  assign head_attach = entry_attach[read_pointer];
  assign head_sample = entry_sample[read_pointer];
  assign head_quad = entry_quad[read_pointer];
  assign spare_valid = occupancy[1];
  assign spare_attach = entry_attach[~read_pointer];
  assign spare_page = {entry_sample[~read_pointer], entry_quad[~read_pointer][7:5]};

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
  assign lookup_attach_select = entry_attach_select[read_pointer];
  assign lookup_page_select = entry_page_select[read_pointer];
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

  // Mark the page referenced, and dirty for a write, from the request register
  // The set lands one edge after the access leaves translate, when the access is still held in the
  // request register, so the engine never reads dirty before it. This keeps the page table's set
  // logic off the translate path.
  assign set_valid = request_new;
  assign set_dirty = request_write;
  assign set_attach = request_attach;
  assign set_page = request_page;

  // Advance the skid buffer
  // The translate result moves only the pointer and the occupancy, never the entry fields.
  logic [1:0] occupancy_next;

  assign occupancy_next = occupancy + 2'(accept) - 2'(advance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      ready <= 1'b1;
    end else begin
      occupancy <= occupancy_next;
      ready <= ~occupancy_next[1];
      if (accept) begin
        write_pointer <= ~write_pointer;
      end
      if (advance) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  // Fill an entry, decoding its page and attachment for the lookup
  // Each entry has two gates, one for the page select and one for the other fields.
  for (genvar entry = 0; entry < 2; entry++) begin : gen_entry
    logic select_clk;
    logic fields_clk;

    assign entry_load[entry] = accept & (write_pointer == 1'(entry));

    tbm_clock_gate u_select_gate (
      .clk(clk),
      .enable(entry_load[entry] | ~cfg_cg_enable),
      .test_enable(scan_en),
      .gated_clk(select_clk)
    );

    tbm_clock_gate u_fields_gate (
      .clk(clk),
      .enable(entry_load[entry] | ~cfg_cg_enable),
      .test_enable(scan_en),
      .gated_clk(fields_clk)
    );

    always_ff @(posedge select_clk) begin
      if (entry_load[entry]) begin
        entry_page_select[entry] <= 32'd1 << {req_sample, req_quad[7:5]};
      end
    end

    always_ff @(posedge fields_clk) begin
      if (entry_load[entry]) begin
        entry_write[entry] <= req_write;
        entry_attach[entry] <= req_attach;
        entry_sample[entry] <= req_sample;
        entry_quad[entry] <= req_quad;
        entry_attach_select[entry] <= 5'(6'd1 << req_attach);
      end
    end
  end

  assign req_ready = ready & ports_open & rst_n;

  // Rotate the write data slots
  // A slot is taken at acceptance and freed when its access leaves the request register. With two
  // skid entries and the request register, three slots never overflow, and while the port is ready
  // the fill slot is free.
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

  // The free slot captures the input whenever the port is ready, so only the clock gate waits
  // for req_valid. Its 128 hold muxes then switch on registers, off the 330 ps input path.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : gen_slot
    logic capture;
    logic gated_clk;
    logic [127:0] wdata;

    assign capture = ready & fill_slot[slot];

    tbm_clock_gate u_clock_gate (
      .clk(clk),
      .enable((capture & req_valid) | ~cfg_cg_enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (capture) begin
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
      request_new <= 1'b0;
      request_illegal <= 1'b0;
      request_select <= '0;
    end else begin
      request_new <= request_free & head_valid & head_legal & head_resident;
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
  assign hold_page = {request_page, spare_page, head_page};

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
  assign idle = ~head_valid & ~request_pending & ~request_illegal & ~|reads_in_flight & ~|illegal_reads;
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
