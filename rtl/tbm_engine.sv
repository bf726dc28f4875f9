// Spill and refill engine

module tbm_engine #(
  parameter int NUM_BANKS = 8,
  parameter int FRAME_BITS = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cfg_cg_enable,

  // Configuration
  input  logic [3:0] cfg_axi_cache,
  input  logic [2:0] cfg_axi_prot,
  input  logic [3:0] cfg_axi_qos,
  input  logic [2:0] cfg_spill_limit,
  input  logic [2:0] cfg_refill_limit,

  // Attachment slots
  input  logic [4:0] slot_valid,
  input  logic [9:0] slot_log2_samples,
  input  logic [14:0] slot_priority,
  input  logic [4:0] slot_load,
  input  logic [4:0] slot_store,
  input  logic [154:0] slot_base,

  // Page assignments and pass end from the allocator
  input  logic assign_valid,
  output logic assign_ready,
  input  logic [2:0] assign_attach,
  input  logic [4:0] assign_page,
  input  logic assign_has_frame,
  input  logic [FRAME_BITS-1:0] assign_frame,
  input  logic assign_last,
  input  logic end_request,
  output logic end_done,

  // Faults and held pages from the four ports
  input  logic [3:0] fault_valid,
  input  logic [11:0] fault_attach,
  input  logic [19:0] fault_page,
  input  logic [11:0] hold_valid,
  input  logic [35:0] hold_attach,
  input  logic [59:0] hold_page,

  // Page table port
  output logic pt_valid,
  output logic pt_write,
  output logic [2:0] pt_attach,
  output logic [4:0] pt_page,
  output logic [4:0] pt_mask,
  output logic [1:0] pt_write_state,
  output logic [FRAME_BITS-1:0] pt_write_frame,
  output logic pt_write_dirty,
  output logic pt_write_in_memory,
  output logic pt_write_referenced,
  input  logic [1:0] pt_read_state,
  input  logic [FRAME_BITS-1:0] pt_read_frame,
  input  logic pt_read_dirty,
  input  logic pt_read_in_memory,
  input  logic pt_read_referenced,
  output logic pt_clear_all,
  input  logic [319:0] pt_all_state,
  input  logic [159:0] pt_all_dirty,
  input  logic [159:0] pt_all_in_memory,
  input  logic [159:0] pt_all_referenced,

  // Bank requests: one staging entry is two words in two banks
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

  // Spill buffer and refill buffer
  output logic spill_ce,
  output logic spill_we,
  output logic [5:0] spill_addr,
  output logic [255:0] spill_wdata,
  input  logic [255:0] spill_rdata,
  output logic refill_ce,
  output logic refill_we,
  output logic [5:0] refill_addr,
  output logic [255:0] refill_wdata,
  input  logic [255:0] refill_rdata,

  // AXI4 master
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
  input  logic m_axi_rlast,
  input  logic m_axi_rvalid,
  output logic m_axi_rready,

  // Events
  output logic spill_event,
  output logic refill_event,
  output logic axi_error_event,
  output logic [2:0] axi_error_attach,
  output logic [4:0] axi_error_page,
  output logic axi_error_read,
  output logic [1:0] axi_error_resp,
  output logic stray_response_event
);

  // Mover, page control and AXI units
  logic mover_start;
  logic [1:0] mover_kind;
  logic [2:0] mover_attach;
  logic [4:0] mover_page;
  logic [FRAME_BITS-1:0] mover_frame;
  logic [1:0] mover_slot;
  logic mover_idle;
  logic mover_fill_done;
  logic copy_done;
  logic [1:0] copy_slot;

  logic refill_request_valid;
  logic refill_request_ready;
  logic [2:0] refill_request_attach;
  logic [4:0] refill_request_page;
  logic [30:0] refill_request_address;
  logic refill_full_valid;
  logic [1:0] refill_full_slot;
  logic [2:0] refill_full_attach;
  logic [4:0] refill_full_page;
  logic refill_release_valid;
  logic [1:0] refill_release_slot;
  logic refill_busy;

  logic spill_request_valid;
  logic spill_request_ready;
  logic [1:0] spill_request_slot;
  logic spill_request_zero;
  logic spill_request_evict;
  logic [2:0] spill_request_attach;
  logic [4:0] spill_request_page;
  logic [30:0] spill_request_address;
  logic spill_done_valid;
  logic [1:0] spill_done_slot;
  logic spill_done_evict;
  logic [2:0] spill_done_attach;
  logic [4:0] spill_done_page;
  logic spill_done_ack;
  logic spill_busy;

  // Staging buffer ports
  logic copy_write;
  logic [5:0] copy_address;
  logic [255:0] copy_data;
  logic send_read;
  logic [5:0] send_address;
  logic send_grant;
  logic beat_write;
  logic [5:0] beat_address;
  logic [255:0] beat_data;
  logic fetch_read;
  logic [5:0] fetch_address;
  logic fetch_grant;

  // Events of the two AXI units
  logic write_error;
  logic [2:0] write_error_attach;
  logic [4:0] write_error_page;
  logic [1:0] write_error_resp;
  logic write_stray;
  logic read_error;
  logic [2:0] read_error_attach;
  logic [4:0] read_error_page;
  logic [1:0] read_error_resp;
  logic read_stray;

  tbm_engine_pages #(
    .NUM_BANKS(NUM_BANKS),
    .FRAME_BITS(FRAME_BITS)
  ) u_pages (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_cg_enable(cfg_cg_enable),
    .slot_valid(slot_valid),
    .slot_log2_samples(slot_log2_samples),
    .slot_priority(slot_priority),
    .slot_load(slot_load),
    .slot_store(slot_store),
    .slot_base(slot_base),
    .assign_valid(assign_valid),
    .assign_ready(assign_ready),
    .assign_attach(assign_attach),
    .assign_page(assign_page),
    .assign_has_frame(assign_has_frame),
    .assign_frame(assign_frame),
    .end_request(end_request),
    .end_done(end_done),
    .fault_valid(fault_valid),
    .fault_attach(fault_attach),
    .fault_page(fault_page),
    .hold_valid(hold_valid),
    .hold_attach(hold_attach),
    .hold_page(hold_page),
    .pt_valid(pt_valid),
    .pt_write(pt_write),
    .pt_attach(pt_attach),
    .pt_page(pt_page),
    .pt_mask(pt_mask),
    .pt_write_state(pt_write_state),
    .pt_write_frame(pt_write_frame),
    .pt_write_dirty(pt_write_dirty),
    .pt_write_in_memory(pt_write_in_memory),
    .pt_write_referenced(pt_write_referenced),
    .pt_read_frame(pt_read_frame),
    .pt_clear_all(pt_clear_all),
    .pt_all_state(pt_all_state),
    .pt_all_dirty(pt_all_dirty),
    .pt_all_in_memory(pt_all_in_memory),
    .pt_all_referenced(pt_all_referenced),
    .mover_start(mover_start),
    .mover_kind(mover_kind),
    .mover_attach(mover_attach),
    .mover_page(mover_page),
    .mover_frame(mover_frame),
    .mover_slot(mover_slot),
    .mover_idle(mover_idle),
    .mover_fill_done(mover_fill_done),
    .refill_request_valid(refill_request_valid),
    .refill_request_ready(refill_request_ready),
    .refill_request_attach(refill_request_attach),
    .refill_request_page(refill_request_page),
    .refill_request_address(refill_request_address),
    .refill_full_valid(refill_full_valid),
    .refill_full_slot(refill_full_slot),
    .refill_full_attach(refill_full_attach),
    .refill_full_page(refill_full_page),
    .refill_release_valid(refill_release_valid),
    .refill_release_slot(refill_release_slot),
    .refill_busy(refill_busy),
    .spill_request_valid(spill_request_valid),
    .spill_request_ready(spill_request_ready),
    .spill_request_slot(spill_request_slot),
    .spill_request_zero(spill_request_zero),
    .spill_request_evict(spill_request_evict),
    .spill_request_attach(spill_request_attach),
    .spill_request_page(spill_request_page),
    .spill_request_address(spill_request_address),
    .spill_done_valid(spill_done_valid),
    .spill_done_slot(spill_done_slot),
    .spill_done_evict(spill_done_evict),
    .spill_done_attach(spill_done_attach),
    .spill_done_page(spill_done_page),
    .spill_done_ack(spill_done_ack),
    .spill_busy(spill_busy)
  );

  tbm_engine_mover #(
    .NUM_BANKS(NUM_BANKS),
    .FRAME_BITS(FRAME_BITS)
  ) u_mover (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_cg_enable(cfg_cg_enable),
    .start(mover_start),
    .start_kind(mover_kind),
    .start_attach(mover_attach),
    .start_page(mover_page),
    .start_frame(mover_frame),
    .start_slot(mover_slot),
    .idle(mover_idle),
    .fill_done(mover_fill_done),
    .copy_done(copy_done),
    .copy_slot(copy_slot),
    .bank_valid(bank_valid),
    .bank_half(bank_half),
    .bank_write(bank_write),
    .bank_word_low(bank_word_low),
    .bank_word_high(bank_word_high),
    .bank_wdata_low(bank_wdata_low),
    .bank_wdata_high(bank_wdata_high),
    .bank_grant(bank_grant),
    .return_low_valid(return_low_valid),
    .return_low_data(return_low_data),
    .return_high_valid(return_high_valid),
    .return_high_data(return_high_data),
    .refill_read(fetch_read),
    .refill_address(fetch_address),
    .refill_grant(fetch_grant),
    .refill_data(refill_rdata),
    .spill_write(copy_write),
    .spill_address(copy_address),
    .spill_data(copy_data)
  );

  tbm_axi_write u_axi_write (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_cg_enable(cfg_cg_enable),
    .cfg_axi_cache(cfg_axi_cache),
    .cfg_axi_prot(cfg_axi_prot),
    .cfg_axi_qos(cfg_axi_qos),
    .cfg_spill_limit(cfg_spill_limit),
    .request_valid(spill_request_valid),
    .request_ready(spill_request_ready),
    .request_slot(spill_request_slot),
    .request_zero(spill_request_zero),
    .request_evict(spill_request_evict),
    .request_attach(spill_request_attach),
    .request_page(spill_request_page),
    .request_address(spill_request_address),
    .copy_done(copy_done),
    .copy_slot(copy_slot),
    .done_valid(spill_done_valid),
    .done_slot(spill_done_slot),
    .done_evict(spill_done_evict),
    .done_attach(spill_done_attach),
    .done_page(spill_done_page),
    .done_ack(spill_done_ack),
    .busy(spill_busy),
    .buffer_read(send_read),
    .buffer_address(send_address),
    .buffer_grant(send_grant),
    .buffer_data(spill_rdata),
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
    .spill_event(spill_event),
    .error_event(write_error),
    .error_attach(write_error_attach),
    .error_page(write_error_page),
    .error_resp(write_error_resp),
    .stray_event(write_stray)
  );

  tbm_axi_read u_axi_read (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .cfg_cg_enable(cfg_cg_enable),
    .cfg_axi_cache(cfg_axi_cache),
    .cfg_axi_prot(cfg_axi_prot),
    .cfg_axi_qos(cfg_axi_qos),
    .cfg_refill_limit(cfg_refill_limit),
    .request_valid(refill_request_valid),
    .request_ready(refill_request_ready),
    .request_attach(refill_request_attach),
    .request_page(refill_request_page),
    .request_address(refill_request_address),
    .full_valid(refill_full_valid),
    .full_slot(refill_full_slot),
    .full_attach(refill_full_attach),
    .full_page(refill_full_page),
    .release_valid(refill_release_valid),
    .release_slot(refill_release_slot),
    .busy(refill_busy),
    .buffer_write(beat_write),
    .buffer_address(beat_address),
    .buffer_data(beat_data),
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
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .refill_event(refill_event),
    .error_event(read_error),
    .error_attach(read_error_attach),
    .error_page(read_error_page),
    .error_resp(read_error_resp),
    .stray_event(read_stray)
  );

  // Share the spill buffer: the copy from the banks writes, the W channel reads
  assign send_grant = send_read & ~copy_write;
  assign spill_ce = copy_write | send_grant;
  assign spill_we = copy_write;
  assign spill_addr = copy_write ? copy_address : send_address;
  assign spill_wdata = copy_data;

  // Share the refill buffer: R beats write, the copy to the banks reads
  assign fetch_grant = fetch_read & ~beat_write;
  assign refill_ce = beat_write | fetch_grant;
  assign refill_we = beat_write;
  assign refill_addr = beat_write ? beat_address : fetch_address;
  assign refill_wdata = beat_data;

  // Report one AXI error a cycle; the status keeps only the first anyway
  assign axi_error_event = write_error | read_error;
  assign axi_error_read = ~write_error;
  assign axi_error_attach = write_error ? write_error_attach : read_error_attach;
  assign axi_error_page = write_error ? write_error_page : read_error_page;
  assign axi_error_resp = write_error ? write_error_resp : read_error_resp;
  assign stray_response_event = write_stray | read_stray;

  // Left unused: the page table's read of fields that the engine takes from the
  // whole-table view, the last-assignment flag and rlast, which the bursts replace by counting
  logic unused;
  assign unused = ^{pt_read_state, pt_read_dirty, pt_read_in_memory, pt_read_referenced,
                    assign_last, m_axi_rlast};

endmodule
