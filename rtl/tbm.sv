// Lionrock-TBM tile buffer

module tbm #(
  parameter int NUM_BANKS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,

  // Pixel port 0
  input  logic px0_req_valid,
  output logic px0_req_ready,
  input  logic px0_req_write,
  input  logic [2:0] px0_req_attach,
  input  logic [1:0] px0_req_sample,
  input  logic [7:0] px0_req_quad,
  input  logic [127:0] px0_req_wdata,
  output logic px0_rsp_valid,
  output logic [127:0] px0_rsp_rdata,

  // Pixel port 1
  input  logic px1_req_valid,
  output logic px1_req_ready,
  input  logic px1_req_write,
  input  logic [2:0] px1_req_attach,
  input  logic [1:0] px1_req_sample,
  input  logic [7:0] px1_req_quad,
  input  logic [127:0] px1_req_wdata,
  output logic px1_rsp_valid,
  output logic [127:0] px1_rsp_rdata,

  // Pixel port 2
  input  logic px2_req_valid,
  output logic px2_req_ready,
  input  logic px2_req_write,
  input  logic [2:0] px2_req_attach,
  input  logic [1:0] px2_req_sample,
  input  logic [7:0] px2_req_quad,
  input  logic [127:0] px2_req_wdata,
  output logic px2_rsp_valid,
  output logic [127:0] px2_rsp_rdata,

  // Pixel port 3
  input  logic px3_req_valid,
  output logic px3_req_ready,
  input  logic px3_req_write,
  input  logic [2:0] px3_req_attach,
  input  logic [1:0] px3_req_sample,
  input  logic [7:0] px3_req_quad,
  input  logic [127:0] px3_req_wdata,
  output logic px3_rsp_valid,
  output logic [127:0] px3_rsp_rdata,

  // Descriptor port
  input  logic desc_valid,
  output logic desc_ready,
  input  logic [63:0] desc_data,
  output logic desc_done,
  output logic desc_error,

  // Configuration ring
  input  logic ring_clk,
  input  logic ring_rst_n,
  input  logic ring_capture,
  input  logic ring_shift,
  input  logic ring_update,
  input  logic ring_si,
  output logic ring_so,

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
  output logic m_axi_rready
);

  import tbm_pkg::*;

  localparam int FRAME_BITS = $clog2(8 * NUM_BANKS);
  localparam int CHAINS = NUM_PORTS + 2;
  localparam int ENGINE_SPLIT = return_split(NUM_BANKS, NUM_PORTS);

  // Synchronize both resets
  logic main_rst_n;
  logic ring_reset_n;

  tbm_reset_sync u_main_reset (
    .clk(clk),
    .arst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_n(main_rst_n)
  );

  tbm_reset_sync u_ring_reset (
    .clk(ring_clk),
    .arst_n(ring_rst_n),
    .scan_mode(scan_mode),
    .rst_n(ring_reset_n)
  );

  // Tie off scan_out until the layout stitches the chains
  assign scan_out = '0;

  // Configuration in force
  logic [3:0] cfg_axi_cache;
  logic [2:0] cfg_axi_prot;
  logic [3:0] cfg_axi_qos;
  logic [2:0] cfg_spill_limit;
  logic [2:0] cfg_refill_limit;
  logic [1:0] cfg_engine_weight;
  logic cfg_cg_enable;

  // Attachment slots and pass state
  logic [4:0] slot_valid;
  logic [9:0] slot_log2_samples;
  logic [14:0] slot_priority;
  logic [4:0] slot_load;
  logic [4:0] slot_store;
  logic [154:0] slot_base;
  logic ports_open;
  logic ports_idle;

  // Allocator to engine
  logic assign_valid;
  logic assign_ready;
  logic [2:0] assign_attach;
  logic [4:0] assign_page;
  logic assign_has_frame;
  logic [FRAME_BITS-1:0] assign_frame;
  logic assign_last;
  logic end_request;
  logic end_done;

  // Events
  logic desc_error_event;
  logic [2:0] desc_error_code;
  logic any_illegal;
  logic any_stalled;
  logic spill_event;
  logic refill_event;
  logic axi_error_event;
  logic [2:0] axi_error_attach;
  logic [4:0] axi_error_page;
  logic axi_error_read;
  logic [1:0] axi_error_resp;
  logic stray_response_event;

  // Pixel ports, gathered into arrays
  logic port_req_valid [NUM_PORTS];
  logic port_req_ready [NUM_PORTS];
  logic port_req_write [NUM_PORTS];
  logic [2:0] port_req_attach [NUM_PORTS];
  logic [1:0] port_req_sample [NUM_PORTS];
  logic [7:0] port_req_quad [NUM_PORTS];
  logic [127:0] port_req_wdata [NUM_PORTS];
  logic port_rsp_valid [NUM_PORTS];
  logic [127:0] port_rsp_rdata [NUM_PORTS];

  assign port_req_valid[0] = px0_req_valid;
  assign port_req_write[0] = px0_req_write;
  assign port_req_attach[0] = px0_req_attach;
  assign port_req_sample[0] = px0_req_sample;
  assign port_req_quad[0] = px0_req_quad;
  assign port_req_wdata[0] = px0_req_wdata;
  assign px0_req_ready = port_req_ready[0];
  assign px0_rsp_valid = port_rsp_valid[0];
  assign px0_rsp_rdata = port_rsp_rdata[0];

  assign port_req_valid[1] = px1_req_valid;
  assign port_req_write[1] = px1_req_write;
  assign port_req_attach[1] = px1_req_attach;
  assign port_req_sample[1] = px1_req_sample;
  assign port_req_quad[1] = px1_req_quad;
  assign port_req_wdata[1] = px1_req_wdata;
  assign px1_req_ready = port_req_ready[1];
  assign px1_rsp_valid = port_rsp_valid[1];
  assign px1_rsp_rdata = port_rsp_rdata[1];

  assign port_req_valid[2] = px2_req_valid;
  assign port_req_write[2] = px2_req_write;
  assign port_req_attach[2] = px2_req_attach;
  assign port_req_sample[2] = px2_req_sample;
  assign port_req_quad[2] = px2_req_quad;
  assign port_req_wdata[2] = px2_req_wdata;
  assign px2_req_ready = port_req_ready[2];
  assign px2_rsp_valid = port_rsp_valid[2];
  assign px2_rsp_rdata = port_rsp_rdata[2];

  assign port_req_valid[3] = px3_req_valid;
  assign port_req_write[3] = px3_req_write;
  assign port_req_attach[3] = px3_req_attach;
  assign port_req_sample[3] = px3_req_sample;
  assign port_req_quad[3] = px3_req_quad;
  assign port_req_wdata[3] = px3_req_wdata;
  assign px3_req_ready = port_req_ready[3];
  assign px3_rsp_valid = port_rsp_valid[3];
  assign px3_rsp_rdata = port_rsp_rdata[3];

  // Page table ports
  logic [19:0] lookup_attach_select;
  logic [127:0] lookup_page_select;
  logic [7:0] lookup_state;
  logic [4*FRAME_BITS-1:0] lookup_frame;
  logic [3:0] set_valid;
  logic [3:0] set_dirty;
  logic [11:0] set_attach;
  logic [19:0] set_page;

  logic pt_valid;
  logic pt_write;
  logic [2:0] pt_attach;
  logic [4:0] pt_page;
  logic [4:0] pt_mask;
  logic [1:0] pt_write_state;
  logic [FRAME_BITS-1:0] pt_write_frame;
  logic pt_write_dirty;
  logic pt_write_in_memory;
  logic pt_write_referenced;
  logic [1:0] pt_read_state;
  logic [FRAME_BITS-1:0] pt_read_frame;
  logic pt_read_dirty;
  logic pt_read_in_memory;
  logic pt_read_referenced;
  logic pt_clear_all;
  logic [319:0] pt_all_state;
  logic [159:0] pt_all_dirty;
  logic [159:0] pt_all_in_memory;
  logic [159:0] pt_all_referenced;

  // Faults and held pages
  logic [3:0] fault_valid;
  logic [11:0] fault_attach;
  logic [19:0] fault_page;
  logic [11:0] hold_valid;
  logic [35:0] hold_attach;
  logic [59:0] hold_page;

  // Port request registers, seen by every bank
  logic [NUM_BANKS-1:0] port_bank_select [NUM_PORTS];
  logic port_bank_write [NUM_PORTS];
  logic [7:0] port_bank_word [NUM_PORTS];
  logic [127:0] port_bank_wdata [NUM_PORTS];
  logic [NUM_BANKS-1:0] port_bank_grant [NUM_PORTS];

  // Engine requests to the banks
  logic [NUM_BANKS-1:0] engine_bank_valid;
  logic [NUM_BANKS-1:0] engine_bank_half;
  logic engine_bank_write;
  logic [7:0] engine_bank_word_low;
  logic [7:0] engine_bank_word_high;
  logic [127:0] engine_bank_wdata_low;
  logic [127:0] engine_bank_wdata_high;
  logic [NUM_BANKS-1:0] engine_bank_grant;

  // Bank outputs: grants and the return chains leaving each bank
  logic [3:0] bank_port_grant [NUM_BANKS];
  logic [CHAINS-1:0] chain_valid [NUM_BANKS];
  logic [128*CHAINS-1:0] chain_data [NUM_BANKS];

  // Staging buffers
  logic spill_ce;
  logic spill_we;
  logic [5:0] spill_addr;
  logic [255:0] spill_wdata;
  logic [255:0] spill_rdata;
  logic refill_ce;
  logic refill_we;
  logic [5:0] refill_addr;
  logic [255:0] refill_wdata;
  logic [255:0] refill_rdata;

  // Status chains along the ports
  logic all_idle_chain [NUM_PORTS+1];
  logic any_stalled_chain [NUM_PORTS+1];
  logic any_illegal_chain [NUM_PORTS+1];

  assign all_idle_chain[0] = 1'b1;
  assign any_stalled_chain[0] = 1'b0;
  assign any_illegal_chain[0] = 1'b0;
  assign ports_idle = all_idle_chain[NUM_PORTS];
  assign any_stalled = any_stalled_chain[NUM_PORTS];
  assign any_illegal = any_illegal_chain[NUM_PORTS];

  // Instantiate the pixel ports
  for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_port
    localparam int SPLIT = return_split(NUM_BANKS, port);

    logic return_west_valid;
    logic [127:0] return_west_data;
    logic return_east_valid;
    logic [127:0] return_east_data;

    // Take the chain ends on either side of the split
    assign return_west_valid = chain_valid[SPLIT][port];
    assign return_west_data = chain_data[SPLIT][128*port +: 128];

    if (SPLIT + 1 < NUM_BANKS) begin : gen_east
      assign return_east_valid = chain_valid[SPLIT+1][port];
      assign return_east_data = chain_data[SPLIT+1][128*port +: 128];
    end else begin : gen_no_east
      assign return_east_valid = 1'b0;
      assign return_east_data = '0;
    end

    for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_grant
      assign port_bank_grant[port][bank] = bank_port_grant[bank][port];
    end

    tbm_port #(
      .NUM_BANKS(NUM_BANKS),
      .FRAME_BITS(FRAME_BITS)
    ) u_port (
      .clk(clk),
      .rst_n(main_rst_n),
      .scan_en(scan_en),
      .cfg_cg_enable(cfg_cg_enable),
      .req_valid(port_req_valid[port]),
      .req_ready(port_req_ready[port]),
      .req_write(port_req_write[port]),
      .req_attach(port_req_attach[port]),
      .req_sample(port_req_sample[port]),
      .req_quad(port_req_quad[port]),
      .req_wdata(port_req_wdata[port]),
      .rsp_valid(port_rsp_valid[port]),
      .rsp_rdata(port_rsp_rdata[port]),
      .ports_open(ports_open),
      .slot_valid(slot_valid),
      .slot_log2_samples(slot_log2_samples),
      .idle(),
      .lookup_attach_select(lookup_attach_select[5*port +: 5]),
      .lookup_page_select(lookup_page_select[32*port +: 32]),
      .lookup_state(lookup_state[2*port +: 2]),
      .lookup_frame(lookup_frame[FRAME_BITS*port +: FRAME_BITS]),
      .set_valid(set_valid[port]),
      .set_dirty(set_dirty[port]),
      .set_attach(set_attach[3*port +: 3]),
      .set_page(set_page[5*port +: 5]),
      .fault_valid(fault_valid[port]),
      .fault_attach(fault_attach[3*port +: 3]),
      .fault_page(fault_page[5*port +: 5]),
      .hold_valid(hold_valid[3*port +: 3]),
      .hold_attach(hold_attach[9*port +: 9]),
      .hold_page(hold_page[15*port +: 15]),
      .bank_req_valid(),
      .bank_req_select(port_bank_select[port]),
      .bank_req_write(port_bank_write[port]),
      .bank_req_word(port_bank_word[port]),
      .bank_req_wdata(port_bank_wdata[port]),
      .bank_grant(port_bank_grant[port]),
      .return_west_valid(return_west_valid),
      .return_west_data(return_west_data),
      .return_east_valid(return_east_valid),
      .return_east_data(return_east_data),
      .illegal_access(),
      .stalled(),
      .all_idle_in(all_idle_chain[port]),
      .all_idle_out(all_idle_chain[port+1]),
      .any_stalled_in(any_stalled_chain[port]),
      .any_stalled_out(any_stalled_chain[port+1]),
      .any_illegal_in(any_illegal_chain[port]),
      .any_illegal_out(any_illegal_chain[port+1])
    );
  end

  // Instantiate the page table
  tbm_page_table #(
    .FRAME_BITS(FRAME_BITS)
  ) u_page_table (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .cfg_cg_enable(cfg_cg_enable),
    .lookup_attach_select(lookup_attach_select),
    .lookup_page_select(lookup_page_select),
    .lookup_state(lookup_state),
    .lookup_frame(lookup_frame),
    .set_valid(set_valid),
    .set_dirty(set_dirty),
    .set_attach(set_attach),
    .set_page(set_page),
    .access_valid(pt_valid),
    .access_write(pt_write),
    .access_attach(pt_attach),
    .access_page(pt_page),
    .access_mask(pt_mask),
    .write_state(pt_write_state),
    .write_frame(pt_write_frame),
    .write_dirty(pt_write_dirty),
    .write_in_memory(pt_write_in_memory),
    .write_referenced(pt_write_referenced),
    .read_state(pt_read_state),
    .read_frame(pt_read_frame),
    .read_dirty(pt_read_dirty),
    .read_in_memory(pt_read_in_memory),
    .read_referenced(pt_read_referenced),
    .clear_all(pt_clear_all),
    .all_state(pt_all_state),
    .all_dirty(pt_all_dirty),
    .all_in_memory(pt_all_in_memory),
    .all_referenced(pt_all_referenced)
  );

  // Instantiate the bank channels
  for (genvar bank = 0; bank < NUM_BANKS; bank++) begin : gen_bank
    logic [3:0] port_valid;
    logic [3:0] port_write;
    logic [31:0] port_word;
    logic [511:0] port_wdata;
    logic [CHAINS-1:0] return_valid_in;
    logic [128*CHAINS-1:0] return_data_in;
    logic [1:0] engine_join_valid;
    logic [255:0] engine_join_data;

    for (genvar port = 0; port < NUM_PORTS; port++) begin : gen_request
      assign port_valid[port] = port_bank_select[port][bank];
      assign port_write[port] = port_bank_write[port];
      assign port_word[8*port +: 8] = port_bank_word[port];
      assign port_wdata[128*port +: 128] = port_bank_wdata[port];
    end

    // Feed each chain from the neighbour on the far side of its split
    for (genvar chain = 0; chain < CHAINS; chain++) begin : gen_chain
      localparam int SPLIT = return_split(NUM_BANKS, chain);

      if (bank <= SPLIT && bank > 0) begin : gen_from_west
        assign return_valid_in[chain] = chain_valid[bank-1][chain];
        assign return_data_in[128*chain +: 128] = chain_data[bank-1][128*chain +: 128];
      end else if (bank > SPLIT && bank < NUM_BANKS - 1) begin : gen_from_east
        assign return_valid_in[chain] = chain_valid[bank+1][chain];
        assign return_data_in[128*chain +: 128] = chain_data[bank+1][128*chain +: 128];
      end else begin : gen_chain_start
        assign return_valid_in[chain] = 1'b0;
        assign return_data_in[128*chain +: 128] = '0;
      end
    end

    // Join the engine chains at the centre bank
    if (bank == ENGINE_SPLIT) begin : gen_join
      assign engine_join_valid = chain_valid[bank+1][CHAINS-1:NUM_PORTS];
      assign engine_join_data = chain_data[bank+1][128*CHAINS-1:128*NUM_PORTS];
    end else begin : gen_no_join
      assign engine_join_valid = '0;
      assign engine_join_data = '0;
    end

    tbm_bank #(
      .BANK_INDEX(bank)
    ) u_bank (
      .clk(clk),
      .rst_n(main_rst_n),
      .scan_en(scan_en),
      .cfg_cg_enable(cfg_cg_enable),
      .cfg_engine_weight(cfg_engine_weight),
      .port_valid(port_valid),
      .port_write(port_write),
      .port_word(port_word),
      .port_wdata(port_wdata),
      .port_grant(bank_port_grant[bank]),
      .engine_valid(engine_bank_valid[bank]),
      .engine_half(engine_bank_half[bank]),
      .engine_write(engine_bank_write),
      .engine_word_low(engine_bank_word_low),
      .engine_word_high(engine_bank_word_high),
      .engine_wdata_low(engine_bank_wdata_low),
      .engine_wdata_high(engine_bank_wdata_high),
      .engine_grant(engine_bank_grant[bank]),
      .return_valid_in(return_valid_in),
      .return_data_in(return_data_in),
      .return_valid_out(chain_valid[bank]),
      .return_data_out(chain_data[bank]),
      .engine_join_valid(engine_join_valid),
      .engine_join_data(engine_join_data)
    );
  end

  // Instantiate the allocator
  tbm_allocator #(
    .NUM_BANKS(NUM_BANKS),
    .FRAME_BITS(FRAME_BITS)
  ) u_allocator (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .cfg_cg_enable(cfg_cg_enable),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .desc_done(desc_done),
    .slot_valid(slot_valid),
    .slot_log2_samples(slot_log2_samples),
    .slot_priority(slot_priority),
    .slot_load(slot_load),
    .slot_store(slot_store),
    .slot_base(slot_base),
    .ports_open(ports_open),
    .ports_idle(ports_idle),
    .assign_valid(assign_valid),
    .assign_ready(assign_ready),
    .assign_attach(assign_attach),
    .assign_page(assign_page),
    .assign_has_frame(assign_has_frame),
    .assign_frame(assign_frame),
    .assign_last(assign_last),
    .end_request(end_request),
    .end_done(end_done),
    .desc_error_event(desc_error_event),
    .desc_error_code(desc_error_code)
  );

  // Instantiate the engine
  tbm_engine #(
    .NUM_BANKS(NUM_BANKS),
    .FRAME_BITS(FRAME_BITS)
  ) u_engine (
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_en(scan_en),
    .cfg_cg_enable(cfg_cg_enable),
    .cfg_axi_cache(cfg_axi_cache),
    .cfg_axi_prot(cfg_axi_prot),
    .cfg_axi_qos(cfg_axi_qos),
    .cfg_spill_limit(cfg_spill_limit),
    .cfg_refill_limit(cfg_refill_limit),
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
    .assign_last(assign_last),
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
    .pt_read_state(pt_read_state),
    .pt_read_frame(pt_read_frame),
    .pt_read_dirty(pt_read_dirty),
    .pt_read_in_memory(pt_read_in_memory),
    .pt_read_referenced(pt_read_referenced),
    .pt_clear_all(pt_clear_all),
    .pt_all_state(pt_all_state),
    .pt_all_dirty(pt_all_dirty),
    .pt_all_in_memory(pt_all_in_memory),
    .pt_all_referenced(pt_all_referenced),
    .bank_valid(engine_bank_valid),
    .bank_half(engine_bank_half),
    .bank_write(engine_bank_write),
    .bank_word_low(engine_bank_word_low),
    .bank_word_high(engine_bank_word_high),
    .bank_wdata_low(engine_bank_wdata_low),
    .bank_wdata_high(engine_bank_wdata_high),
    .bank_grant(engine_bank_grant),
    .return_low_valid(chain_valid[ENGINE_SPLIT][NUM_PORTS]),
    .return_low_data(chain_data[ENGINE_SPLIT][128*NUM_PORTS +: 128]),
    .return_high_valid(chain_valid[ENGINE_SPLIT][NUM_PORTS+1]),
    .return_high_data(chain_data[ENGINE_SPLIT][128*(NUM_PORTS+1) +: 128]),
    .spill_ce(spill_ce),
    .spill_we(spill_we),
    .spill_addr(spill_addr),
    .spill_wdata(spill_wdata),
    .spill_rdata(spill_rdata),
    .refill_ce(refill_ce),
    .refill_we(refill_we),
    .refill_addr(refill_addr),
    .refill_wdata(refill_wdata),
    .refill_rdata(refill_rdata),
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
    .m_axi_rready(m_axi_rready),
    .spill_event(spill_event),
    .refill_event(refill_event),
    .axi_error_event(axi_error_event),
    .axi_error_attach(axi_error_attach),
    .axi_error_page(axi_error_page),
    .axi_error_read(axi_error_read),
    .axi_error_resp(axi_error_resp),
    .stray_response_event(stray_response_event)
  );

  // Instantiate the staging buffers
  tbm_staging_sram u_spill_buffer (
    .clk(clk),
    .ce(spill_ce),
    .we(spill_we),
    .addr(spill_addr),
    .wdata(spill_wdata),
    .rdata(spill_rdata)
  );

  tbm_staging_sram u_refill_buffer (
    .clk(clk),
    .ce(refill_ce),
    .we(refill_we),
    .addr(refill_addr),
    .wdata(refill_wdata),
    .rdata(refill_rdata)
  );

  // Instantiate the configuration ring
  tbm_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_reset_n),
    .ring_capture(ring_capture),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_si(ring_si),
    .ring_so(ring_so),
    .clk(clk),
    .rst_n(main_rst_n),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .cfg_axi_cache(cfg_axi_cache),
    .cfg_axi_prot(cfg_axi_prot),
    .cfg_axi_qos(cfg_axi_qos),
    .cfg_spill_limit(cfg_spill_limit),
    .cfg_refill_limit(cfg_refill_limit),
    .cfg_engine_weight(cfg_engine_weight),
    .cfg_cg_enable(cfg_cg_enable),
    .desc_error_event(desc_error_event),
    .desc_error_code(desc_error_code),
    .illegal_access_event(any_illegal),
    .axi_error_event(axi_error_event),
    .axi_error_attach(axi_error_attach),
    .axi_error_page(axi_error_page),
    .axi_error_read(axi_error_read),
    .axi_error_resp(axi_error_resp),
    .stray_response_event(stray_response_event),
    .spill_event(spill_event),
    .refill_event(refill_event),
    .stall_event(any_stalled),
    .desc_error(desc_error)
  );

endmodule
