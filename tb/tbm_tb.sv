// Tile buffer testbench

`timescale 1ns / 1ps

module tbm_tb;
  import tbm_model_pkg::*;

  // Clocks and resets
  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  real period_ns;

  // Scan, held at 0 in every run
  logic scan_en;
  logic scan_mode;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // Pixel ports
  logic [PORTS-1:0] req_valid;
  logic [PORTS-1:0] req_ready;
  logic [PORTS-1:0] req_write;
  logic [2:0] req_attach [PORTS];
  logic [1:0] req_sample [PORTS];
  logic [7:0] req_quad [PORTS];
  logic [127:0] req_wdata [PORTS];
  logic [PORTS-1:0] rsp_valid;
  logic [127:0] rsp_rdata [PORTS];

  // Descriptor port
  logic desc_valid;
  logic desc_ready;
  logic [63:0] desc_data;
  logic desc_done;
  logic desc_error;

  // Configuration ring
  logic ring_capture;
  logic ring_shift;
  logic ring_update;
  logic ring_si;
  logic ring_so;

  // AXI4 master
  logic [1:0] m_axi_awid;
  logic [39:0] m_axi_awaddr;
  logic [7:0] m_axi_awlen;
  logic [2:0] m_axi_awsize;
  logic [1:0] m_axi_awburst;
  logic [3:0] m_axi_awcache;
  logic [2:0] m_axi_awprot;
  logic [3:0] m_axi_awqos;
  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [255:0] m_axi_wdata;
  logic m_axi_wlast;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [1:0] m_axi_bid;
  logic [1:0] m_axi_bresp;
  logic m_axi_bvalid;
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
  logic m_axi_arready;
  logic [1:0] m_axi_rid;
  logic [255:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;
  logic m_axi_rvalid;
  logic m_axi_rready;

  tbm dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .px0_req_valid(req_valid[0]),
    .px0_req_ready(req_ready[0]),
    .px0_req_write(req_write[0]),
    .px0_req_attach(req_attach[0]),
    .px0_req_sample(req_sample[0]),
    .px0_req_quad(req_quad[0]),
    .px0_req_wdata(req_wdata[0]),
    .px0_rsp_valid(rsp_valid[0]),
    .px0_rsp_rdata(rsp_rdata[0]),
    .px1_req_valid(req_valid[1]),
    .px1_req_ready(req_ready[1]),
    .px1_req_write(req_write[1]),
    .px1_req_attach(req_attach[1]),
    .px1_req_sample(req_sample[1]),
    .px1_req_quad(req_quad[1]),
    .px1_req_wdata(req_wdata[1]),
    .px1_rsp_valid(rsp_valid[1]),
    .px1_rsp_rdata(rsp_rdata[1]),
    .px2_req_valid(req_valid[2]),
    .px2_req_ready(req_ready[2]),
    .px2_req_write(req_write[2]),
    .px2_req_attach(req_attach[2]),
    .px2_req_sample(req_sample[2]),
    .px2_req_quad(req_quad[2]),
    .px2_req_wdata(req_wdata[2]),
    .px2_rsp_valid(rsp_valid[2]),
    .px2_rsp_rdata(rsp_rdata[2]),
    .px3_req_valid(req_valid[3]),
    .px3_req_ready(req_ready[3]),
    .px3_req_write(req_write[3]),
    .px3_req_attach(req_attach[3]),
    .px3_req_sample(req_sample[3]),
    .px3_req_quad(req_quad[3]),
    .px3_req_wdata(req_wdata[3]),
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

  // Run settings
  string test_name;
  longint unsigned seed;
  tbm_random random;
  logic checks_on;

  // Configuration expected in force, and the one before it while an update,
  // a reset or a reload settles
  ring_config_t update_stage_value;
  ring_config_t config_now;
  ring_config_t config_before;
  longint unsigned settle_until;
  logic [10:0] attributes_now;
  logic [10:0] attributes_before;
  logic attributes_settling;

  assign attributes_now = {config_now.axi_qos, config_now.axi_prot, config_now.axi_cache};
  assign attributes_before = {config_before.axi_qos, config_before.axi_prot, config_before.axi_cache};

  tbm_axi_slave u_axi_slave (
    .clk(clk),
    .rst_n(rst_n),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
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
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .seed(64'(seed))
  );

  tbm_axi_checker u_axi_checker (
    .clk(clk),
    .rst_n(rst_n),
    .checks_on(checks_on),
    .attributes_now(attributes_now),
    .attributes_before(attributes_before),
    .attributes_settling(attributes_settling),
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
    .m_axi_rready(m_axi_rready)
  );

  tbm_ring_master u_ring_master (
    .ring_clk(ring_clk),
    .ring_capture(ring_capture),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_si(ring_si),
    .ring_so(ring_so)
  );

  // Pixel traffic
  typedef struct {
    int delay;
    bit write;
    int attach;
    int sample;
    logic [7:0] quad;
    logic [127:0] wdata;
    bit either;
    logic [127:0] other;
  } pixel_request_t;

  // A read that races another port may also return the other word
  typedef struct {
    logic [127:0] data;
    longint unsigned accepted;
    bit illegal;
    bit either;
    logic [127:0] other;
    int page_key;
  } expected_read_t;

  pixel_request_t port_queue [PORTS][$];
  pixel_request_t port_current [PORTS];
  expected_read_t expected [PORTS][$];
  bit port_presenting [PORTS];
  logic [127:0] last_rdata [PORTS];
  longint unsigned last_response_cycle [PORTS];
  longint unsigned port_since [PORTS];
  int port_delay [PORTS];
  int gap_percent;
  int withdraw_percent;
  bit ports_opened;
  int edges_in_reset;
  longint unsigned accepted_total;
  longint unsigned accepted_reads;
  longint unsigned responses_total;
  logic [127:0] rdata_before [PORTS];
  bit rst_n_before;

  // Refill wait record
  // Four page moves of 32 bank writes, each granted within five cycles, and 16 cycles of buffer, lookup and port grant
  localparam int REFILL_WAIT_LIMIT = 4 * 32 * 5 + 16;
  bit refill_watch;
  int refill_slot_key [4];
  longint unsigned refill_complete [int];
  bit refill_late [int];
  int refill_bursts;
  int refill_measured;
  int refill_wait_max;

  // Read latency record
  bit latency_window;
  int latency_max;
  int latency_min;
  int illegal_latency_max;

  // Descriptor traffic
  logic [63:0] desc_queue [$];
  bit desc_presenting;
  logic [63:0] desc_current;
  longint unsigned desc_since;
  int desc_accepted;
  int desc_last_code;
  bit desc_done_seen;
  longint unsigned op2_cycle;

  // Watchdogs and reset bookkeeping
  int progress_limit;
  longint unsigned cycle_limit;
  longint unsigned release_cycle;
  bit watchdog_fired;
  longint unsigned ar_at_reset;
  longint unsigned aw_at_reset;

  function automatic void bench_start();
    rst_n = 0;
    ring_rst_n = 0;
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    checks_on = 0;
    req_valid = '0;
    req_write = '0;
    for (int p = 0; p < PORTS; p++) begin
      req_attach[p] = '0;
      req_sample[p] = '0;
      req_quad[p] = '0;
      req_wdata[p] = '0;
      port_queue[p].delete();
      expected[p].delete();
      port_presenting[p] = 0;
      port_since[p] = 0;
      port_delay[p] = 0;
    end
    desc_valid = 0;
    desc_data = '0;
    desc_queue.delete();
    desc_presenting = 0;
    desc_current = '0;
    desc_since = 0;
    desc_accepted = 0;
    desc_last_code = 0;
    desc_done_seen = 0;
    op2_cycle = 0;
    gap_percent = 0;
    withdraw_percent = 0;
    ports_opened = 0;
    edges_in_reset = 0;
    accepted_total = 0;
    accepted_reads = 0;
    responses_total = 0;
    rst_n_before = 0;
    refill_watch = 0;
    refill_complete.delete();
    refill_late.delete();
    latency_window = 0;
    latency_max = 0;
    latency_min = 1000;
    illegal_latency_max = 0;
    progress_limit = 4000;
    cycle_limit = 400000;
    release_cycle = 0;
    watchdog_fired = 0;
    ar_at_reset = 0;
    aw_at_reset = 0;
    update_stage_value = CONFIG_RESET;
    config_now = CONFIG_RESET;
    config_before = CONFIG_RESET;
    settle_until = 0;
    attributes_settling = 0;
  endfunction

  function automatic void finish_run();
    $display("[cycle %0d] %0d requests accepted, %0d reads answered, %0d passes ended, %0d write and %0d read bursts",
             cycle, accepted_total, responses_total, model.passes_done, axi_control.aw_count, axi_control.ar_count);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endfunction

  function automatic void stop_on_watchdog(string message);
    if (watchdog_fired) return;
    watchdog_fired = 1;
    fail(message);
    finish_run();
  endfunction

  function automatic int limit_of(logic [2:0] field);
    return field == 0 ? 1 : int'(field);
  endfunction

  // Apply a configuration to the checks; the one before stays acceptable
  // for settle_cycles
  function automatic void expect_config(ring_config_t next, int settle_cycles);
    config_before = config_now;
    config_now = next;
    settle_until = cycle + longint'(settle_cycles);
    axi_control.spill_limit = limit_of(config_now.spill_limit) > limit_of(config_before.spill_limit)
                              ? limit_of(config_now.spill_limit) : limit_of(config_before.spill_limit);
    axi_control.refill_limit = limit_of(config_now.refill_limit) > limit_of(config_before.refill_limit)
                               ? limit_of(config_now.refill_limit) : limit_of(config_before.refill_limit);
  endfunction

  function automatic bit ports_idle();
    for (int p = 0; p < PORTS; p++)
      if (port_queue[p].size() != 0 || port_presenting[p] || port_delay[p] != 0 || expected[p].size() != 0) return 0;
    return 1;
  endfunction

  // Queue pixel requests
  function automatic void push_request(int port, bit write, int attach, int sample, logic [7:0] quad, logic [127:0] data);
    port_queue[port].push_back('{delay: 0, write: write, attach: attach, sample: sample, quad: quad, wdata: data, either: 0,
                                 other: '0});
  endfunction

  function automatic void push_write(int port, int attach, int sample, logic [7:0] quad);
    push_request(port, 1, attach, sample, quad, random.word());
  endfunction

  function automatic void push_read(int port, int attach, int sample, logic [7:0] quad);
    push_request(port, 0, attach, sample, quad, '0);
  endfunction

  function automatic void push_delay(int port, int cycles);
    if (cycles > 0)
      port_queue[port].push_back('{delay: cycles, write: 0, attach: 0, sample: 0, quad: 0, wdata: 0, either: 0, other: '0});
  endfunction

  // Drop everything queued or in flight, for a main reset
  function automatic void flush_ports(bit keep_presented);
    for (int p = 0; p < PORTS; p++) begin
      port_queue[p].delete();
      expected[p].delete();
      port_delay[p] = 0;
      if (!keep_presented) port_presenting[p] = 0;
    end
    desc_queue.delete();
    if (!keep_presented) desc_presenting = 0;
  endfunction

  // Note the page of each read ID, and the edge of each burst's last beat
  function automatic void refill_watch_axi();
    if (m_axi_arvalid && m_axi_arready) begin
      int attach;
      int page;
      if (model.find_page(m_axi_araddr, attach, page)) refill_slot_key[m_axi_arid] = attach * 32 + page;
      else refill_slot_key[m_axi_arid] = -1;
      refill_bursts++;
    end
    if (m_axi_rvalid && m_axi_rready && m_axi_rlast && refill_slot_key[m_axi_rid] >= 0)
      refill_complete[refill_slot_key[m_axi_rid]] = cycle;
  endfunction

  // A read waits on a complete refill from the last beat, or from when it
  // was taken or the previous read of its port was granted, if later. Its
  // own grant is three cycles before its response. The watched pass issues
  // reads only, so no write can hold a port.
  function automatic longint unsigned refill_wait_start(expected_read_t entry, longint unsigned previous_response);
    longint unsigned start;
    start = refill_complete[entry.page_key];
    if (entry.accepted > start) start = entry.accepted;
    if (previous_response > start + 3) start = previous_response - 3;
    return start;
  endfunction

  // Fail as soon as a waiting read can no longer be granted in time
  function automatic void refill_watch_ports();
    for (int p = 0; p < PORTS; p++)
      if (expected[p].size() != 0 && !expected[p][0].illegal && refill_complete.exists(expected[p][0].page_key)) begin
        int key;
        longint unsigned start;
        key = expected[p][0].page_key;
        start = refill_wait_start(expected[p][0], last_response_cycle[p]);
        if (!refill_late.exists(key) && cycle > start + 2 + longint'(REFILL_WAIT_LIMIT)) begin
          refill_late[key] = 1;
          fail($sformatf("refill of attachment %0d page %0d done at cycle %0d, port %0d not granted %0d cycles from %0d",
                         key / 32, key % 32, refill_complete[key], p, REFILL_WAIT_LIMIT, start));
        end
      end
  endfunction

  // Measure the wait through the first read to answer
  function automatic void refill_wait_response(int port, expected_read_t entry, longint unsigned previous_response);
    longint unsigned start;
    int wait_cycles;
    if (entry.illegal || !refill_complete.exists(entry.page_key)) return;
    start = refill_wait_start(entry, previous_response);
    wait_cycles = int'(cycle - 3 - start);
    refill_complete.delete(entry.page_key);
    refill_measured++;
    if (wait_cycles > refill_wait_max) refill_wait_max = wait_cycles;
    if (wait_cycles > REFILL_WAIT_LIMIT)
      note($sformatf("refill of attachment %0d page %0d granted to port %0d after %0d cycles", entry.page_key / 32,
                     entry.page_key % 32, port, wait_cycles));
    if (wait_cycles > REFILL_WAIT_LIMIT && !refill_late.exists(entry.page_key))
      fail($sformatf("refill of attachment %0d page %0d waited %0d cycles, above %0d", entry.page_key / 32,
                     entry.page_key % 32, wait_cycles, REFILL_WAIT_LIMIT));
  endfunction

  // Cycle monitor and drivers
  always @(posedge clk) begin
    cycle++;
    attributes_settling <= cycle < settle_until;
    if (cycle >= settle_until) begin
      axi_control.spill_limit = limit_of(config_now.spill_limit);
      axi_control.refill_limit = limit_of(config_now.refill_limit);
    end

    // Nothing is taken or answered while rst_n is asserted, and the error
    // output clears at the first edge
    if (checks_on && !rst_n) begin
      if (req_ready !== '0) fail($sformatf("pixel ready %b while rst_n is asserted", req_ready));
      if (desc_ready !== 1'b0) fail("desc_ready high while rst_n is asserted");
      if (rsp_valid !== '0) fail($sformatf("pixel response valid %b while rst_n is asserted", rsp_valid));
      if (desc_done !== 1'b0) fail("desc_done high while rst_n is asserted");
      if (edges_in_reset > 0 && desc_error !== 1'b0) fail("desc_error still high after the first edge in reset");
    end
    edges_in_reset = rst_n ? 0 : edges_in_reset + 1;

    if (checks_on && rst_n) begin
      if ($isunknown({req_ready, rsp_valid, desc_ready, desc_done, desc_error}))
        fail("a pixel or descriptor output is unknown after reset");

      // Pixel acceptances, ahead of the descriptor taken at the same edge
      for (int p = 0; p < PORTS; p++) begin
        if (req_valid[p] && req_ready[p]) begin
          logic [127:0] data;
          bit legal;
          legal = model.legal(port_current[p].attach, port_current[p].sample);
          data = model.pixel_accept(p, port_current[p].write, port_current[p].attach, port_current[p].sample,
                                    port_current[p].quad, port_current[p].wdata);
          if (!port_current[p].write) begin
            if (port_current[p].either) data = port_current[p].wdata;
            expected[p].push_back('{data: data, accepted: cycle, illegal: !legal, either: port_current[p].either,
                                    other: port_current[p].other,
                                    page_key: port_current[p].attach * 32 + page_of(port_current[p].sample,
                                                                                     port_current[p].quad)});
            accepted_reads++;
          end
          accepted_total++;
          port_presenting[p] = 0;
        end
        if (model.state != PASS_OPEN && req_ready[p])
          fail($sformatf("port %0d ready with no pass open", p));
        if (model.state == PASS_OPEN && req_ready[p]) ports_opened = 1;
      end

      // Refill bursts, ahead of the responses that they release
      if (refill_watch) refill_watch_axi();

      // Read responses in order
      for (int p = 0; p < PORTS; p++) begin
        if (rsp_valid[p]) begin
          if (expected[p].size() == 0) fail($sformatf("port %0d response with no read outstanding", p));
          else begin
            expected_read_t entry;
            int latency;
            entry = expected[p].pop_front();
            latency = int'(cycle - entry.accepted);
            if (refill_watch) refill_wait_response(p, entry, last_response_cycle[p]);
            last_rdata[p] = rsp_rdata[p];
            last_response_cycle[p] = cycle;
            if (rsp_rdata[p] !== entry.data && !(entry.either && rsp_rdata[p] === entry.other))
              fail($sformatf("port %0d read accepted at cycle %0d returned %h, expected %h", p, entry.accepted,
                             rsp_rdata[p], entry.data));
            if (latency_window) begin
              if (latency > latency_max) latency_max = latency;
              if (latency < latency_min) latency_min = latency;
            end
            if (entry.illegal && latency > illegal_latency_max) illegal_latency_max = latency;
            responses_total++;
          end
        end
      end

      if (refill_watch) refill_watch_ports();

      // With clock gating on, the response register is clocked only to load a
      // response, so the read data holds between responses
      if (rst_n_before && config_now.cg_enable && (cycle >= settle_until || config_before.cg_enable))
        for (int p = 0; p < PORTS; p++)
          if (!rsp_valid[p] && rsp_rdata[p] !== rdata_before[p])
            fail($sformatf("port %0d read data changed from %h to %h with no response and clock gating on", p,
                           rdata_before[p], rsp_rdata[p]));

      // Descriptor port closed from op 2 to desc_done, open when idle and once
      // the ports have opened
      if (model.state == PASS_CLOSING && desc_ready) fail("desc_ready high between op 2 and desc_done");
      if ((model.state == PASS_IDLE && cycle > release_cycle + 3 || model.state == PASS_OPEN && ports_opened) && !desc_ready)
        fail($sformatf("desc_ready low with %s", model.state == PASS_IDLE ? "no pass open" : "the ports open"));

      // Pass end, ahead of a descriptor taken at the same edge
      if (desc_done) begin
        if (desc_done_seen) fail("desc_done high for more than one cycle");
        else begin
          if (axi_control.writes_outstanding != 0 || axi_control.reads_outstanding != 0)
            fail($sformatf("desc_done with %0d writes and %0d reads outstanding", axi_control.writes_outstanding,
                           axi_control.reads_outstanding));
          model.pass_done();
          note($sformatf("pass %0d ended, %0d cycles after op 2", model.passes_done, cycle - op2_cycle));
        end
      end
      desc_done_seen = desc_done;

      // Descriptor acceptance
      if (desc_valid && desc_ready) begin
        desc_last_code = model.descriptor_accept(desc_current);
        if (model.state == PASS_OPEN && desc_current[1:0] == OP_BEGIN && desc_last_code == 0) begin
          ports_opened = 0;
          for (int p = 0; p < PORTS; p++) port_since[p] = cycle;
        end
        if (desc_current[1:0] == OP_END && desc_last_code == 0) op2_cycle = cycle;
        desc_accepted++;
        desc_presenting = 0;
      end

      // Error output follows the recorded flags once they settle
      if (cycle > model.error_change_cycle + 40 && cycle > release_cycle + 40 && desc_error !== model.any_error())
        fail($sformatf("desc_error %0d, expected %0d", desc_error, model.any_error()));

      // Progress watchdogs, while a pass is open
      if (model.state == PASS_OPEN) begin
        for (int p = 0; p < PORTS; p++) begin
          if (port_presenting[p] && cycle > port_since[p] + longint'(progress_limit))
            stop_on_watchdog($sformatf("port %0d request waits for acceptance since cycle %0d", p, port_since[p]));
          if (expected[p].size() != 0 && cycle > expected[p][0].accepted + longint'(progress_limit))
            stop_on_watchdog($sformatf("port %0d read accepted at cycle %0d has no response", p, expected[p][0].accepted));
        end
      end
      if (desc_presenting && cycle > desc_since + longint'(4 * progress_limit))
        stop_on_watchdog($sformatf("descriptor waits for acceptance since cycle %0d", desc_since));
      if (model.state == PASS_CLOSING && cycle > op2_cycle + longint'(4 * progress_limit))
        stop_on_watchdog($sformatf("no desc_done since op 2 at cycle %0d", op2_cycle));
    end
    if (cycle > cycle_limit) stop_on_watchdog($sformatf("run exceeds %0d cycles", cycle_limit));
    rst_n_before = rst_n;
    for (int p = 0; p < PORTS; p++) rdata_before[p] = rsp_rdata[p];

    // Present the next pixel requests; a request not yet taken may be
    // withdrawn and offered again later, behind the next one
    for (int p = 0; p < PORTS; p++) begin
      if (port_presenting[p] && random.chance(withdraw_percent)) begin
        pixel_request_t held;
        held = port_current[p];
        if (port_queue[p].size() > 0) port_queue[p].insert(1, held);
        else port_queue[p].push_back(held);
        port_presenting[p] = 0;
        port_delay[p] = 1;
      end
      if (!port_presenting[p]) begin
        if (port_delay[p] > 0) port_delay[p]--;
        else if (port_queue[p].size() > 0 && !random.chance(gap_percent)) begin
          pixel_request_t next;
          next = port_queue[p].pop_front();
          if (next.delay > 0) port_delay[p] = next.delay - 1;
          else begin
            port_current[p] = next;
            port_presenting[p] = 1;
            port_since[p] = cycle;
          end
        end
      end
      req_valid[p] <= port_presenting[p];
      req_write[p] <= port_current[p].write;
      req_attach[p] <= 3'(port_current[p].attach);
      req_sample[p] <= 2'(port_current[p].sample);
      req_quad[p] <= port_current[p].quad;
      req_wdata[p] <= port_current[p].wdata;
    end

    // Present the next descriptor
    if (!desc_presenting && desc_queue.size() > 0) begin
      desc_current = desc_queue.pop_front();
      desc_presenting = 1;
      desc_since = cycle;
    end
    desc_valid <= desc_presenting;
    desc_data <= desc_current;
  end

  // Reset sequences
  task automatic power_on_reset();
    rst_n = 0;
    ring_rst_n = 0;
    repeat (4) @(posedge clk);
    checks_on = 1;
    repeat (8) @(posedge clk);
    #(period_ns * 0.3);
    ring_rst_n = 1;
    repeat (40) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1;
    release_cycle = cycle;
    repeat (60) @(posedge clk);
    note("reset released");
  endtask

  // Assert rst_n in mid-cycle; the slave and the model lose all state
  task automatic assert_main_reset(bit keep_presented);
    @(posedge clk);
    #(period_ns * 0.37);
    rst_n = 0;
    model.reset();
    ports_opened = 0;
    flush_ports(keep_presented);
    expect_config(CONFIG_RESET, 0);
    note("rst_n asserted");
  endtask

  // Release rst_n in mid-cycle; decision of the ring reload is checked
  // through the AXI attributes after settling
  task automatic release_main_reset();
    #(period_ns * 0.41);
    rst_n = 1;
    release_cycle = cycle;
    ar_at_reset = axi_control.ar_count;
    aw_at_reset = axi_control.aw_count;
    expect_config(update_stage_value, int'((30.0 + 5.0 * period_ns) / period_ns) + 1);
    note("rst_n released");
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ports_idle();
    while (!ports_idle()) @(posedge clk);
  endtask

  // Make every port's writes visible to the others: a port's write is seen
  // everywhere once that port has the response of a later read
  task automatic fence_ports();
    for (int p = 0; p < PORTS; p++) push_read(p, port_current[p].attach, port_current[p].sample, port_current[p].quad);
    wait_ports_idle();
  endtask

  task automatic wait_axi_idle();
    while (axi_control.reads_outstanding != 0 || axi_control.writes_outstanding != 0) @(posedge clk);
  endtask

  // Wait until the read bursts reach a count, failing after a bound
  task automatic wait_refills(longint unsigned count, int cycles);
    longint unsigned start;
    start = cycle;
    while (axi_control.ar_count < count && cycle < start + longint'(cycles)) @(posedge clk);
    if (axi_control.ar_count < count)
      fail($sformatf("%0d read bursts after %0d cycles, expected %0d", axi_control.ar_count, cycles, count));
    wait_axi_idle();
  endtask

  // Descriptors
  task automatic send_descriptor(logic [63:0] word, int expected_code);
    int count;
    count = desc_accepted;
    desc_queue.push_back(word);
    while (desc_accepted == count) @(posedge clk);
    if (desc_last_code != expected_code)
      fail($sformatf("descriptor %h taken with code %0d, the run expected %0d", word, desc_last_code, expected_code));
  endtask

  typedef struct {
    int attach;
    int log2_samples;
    int priority_level;
    bit load;
    bit store;
  } attachment_plan_t;

  int pass_number = 0;

  function automatic logic [39:0] base_of(int pass, int attach);
    return 40'h10_0000_0000 + 40'(pass) * 40'h4_0000 + 40'(attach) * 40'h8000;
  endfunction

  // Attach every plan entry and begin the pass with the last one
  task automatic begin_pass(attachment_plan_t plan [$]);
    pass_number++;
    foreach (plan[k])
      send_descriptor(descriptor(k == plan.size() - 1 ? OP_BEGIN : OP_ATTACH, plan[k].attach, plan[k].log2_samples,
                                 plan[k].priority_level, plan[k].load, plan[k].store, base_of(pass_number, plan[k].attach)), 0);
    note($sformatf("pass %0d begins with %0d attachments", pass_number, plan.size()));
  endtask

  task automatic end_pass();
    send_descriptor(descriptor(OP_END, 0, 0, 0, 0, 0, '0), 0);
    while (model.state != PASS_IDLE) @(posedge clk);
  endtask

  // Ring access
  function automatic logic [RING_BITS-1:0] ring_word_of(ring_config_t config_bits);
    ring_word_t word;
    word = '0;
    word.config_bits = config_bits;
    return word;
  endfunction

  // Shift a configuration in and update; the checks accept the old and the
  // new configuration until the update has crossed into clk
  task automatic ring_program(ring_config_t next);
    logic [RING_BITS-1:0] unused;
    u_ring_master.shift(ring_word_of(next), unused);
    ring_update_now(next);
  endtask

  // The old configuration stays acceptable until four clk cycles after the
  // ring edge of the update
  task automatic ring_update_now(ring_config_t next);
    bit effective;
    effective = rst_n && ring_rst_n;
    if (ring_rst_n) update_stage_value = next;
    if (effective) begin
      expect_config(next, 1000000);
      if (next.error_clear) model.clear_errors();
    end
    u_ring_master.update();
    if (effective) settle_until = u_ring_master.update_cycle + 5;
  endtask

  longint unsigned snapshot_ar_low;
  longint unsigned snapshot_ar_high;
  longint unsigned snapshot_aw_low;
  longint unsigned snapshot_aw_high;

  // Request a status snapshot, capture it and shift it out, leaving the
  // configuration as it was
  task automatic ring_read(output ring_word_t word, input bit clear_after = 0);
    logic [RING_BITS-1:0] unused;
    logic [RING_BITS-1:0] captured;
    ring_config_t keep;
    ring_config_t clear;
    keep = update_stage_value;
    keep.error_clear = 0;
    clear = keep;
    clear.error_clear = clear_after;
    u_ring_master.shift(ring_word_of(keep), unused);
    snapshot_ar_low = axi_control.ar_count - ar_at_reset;
    snapshot_aw_low = axi_control.aw_count - aw_at_reset;
    ring_update_now(keep);
    snapshot_ar_high = axi_control.ar_count - ar_at_reset;
    snapshot_aw_high = axi_control.aw_count - aw_at_reset;
    u_ring_master.idle(3);
    u_ring_master.capture();
    u_ring_master.shift(ring_word_of(clear), captured);
    word = captured;
    if (word.config_bits != keep)
      fail($sformatf("ring captured configuration %h, expected %h", word.config_bits, keep));
  endtask

  // Check the status fields against the model and the AXI counts
  task automatic ring_check_status(int stall_low, bit clear_after = 0);
    ring_word_t word;
    ring_read(word, clear_after);
    model.check_error_status(word.error_status);
    if (64'(word.refill_count) < snapshot_ar_low || 64'(word.refill_count) > snapshot_ar_high)
      fail($sformatf("refill count %0d, expected %0d to %0d", word.refill_count, snapshot_ar_low, snapshot_ar_high));
    if (64'(word.spill_count) < snapshot_aw_low || 64'(word.spill_count) > snapshot_aw_high)
      fail($sformatf("spill count %0d, expected %0d to %0d", word.spill_count, snapshot_aw_low, snapshot_aw_high));
    if (64'(word.stall_count) < 64'(stall_low) || 64'(word.stall_count) > cycle - release_cycle)
      fail($sformatf("stall count %0d, expected %0d to %0d", word.stall_count, stall_low, cycle - release_cycle));
    note($sformatf("ring status %h: spills %0d, refills %0d, stall cycles %0d", word.error_status, word.spill_count,
                   word.refill_count, word.stall_count));

    // Clear the flags with the word that was shifted in on the way out
    if (clear_after) begin
      ring_config_t clear;
      clear = update_stage_value;
      clear.error_clear = 1;
      ring_update_now(clear);
    end
  endtask

  // Clear the error status with one update, then leave error_clear low
  task automatic ring_clear_errors();
    ring_config_t clear;
    clear = update_stage_value;
    clear.error_clear = 1;
    ring_program(clear);
    clear.error_clear = 0;
    ring_program(clear);
  endtask

  // Quad helpers
  function automatic logic [7:0] quad_xy(int x, int y);
    return {4'(y), 4'(x)};
  endfunction

  // The port that owns a quad in shared traffic, so that no two ports ever
  // race on one address
  function automatic int owner_of(logic [7:0] quad);
    return {quad[4], quad[0]};
  endfunction

  function automatic logic [7:0] owned_quad(int port, int page_in_sample, int index);
    return {3'(page_in_sample), 1'(port >> 1), 3'(index), 1'(port)};
  endfunction

  // Quads of one attachment and sample that live in one bank
  typedef logic [7:0] quad_list_t [$];

  function automatic quad_list_t quads_in_bank(int attach, int sample, int bank);
    quad_list_t list;
    for (int q = 0; q < 256; q++)
      if (bank_of(attach, sample, 8'(q)) == bank) list.push_back(8'(q));
    return list;
  endfunction

  function automatic attachment_plan_t plan_entry(int attach, int log2_samples, int priority_level, bit load, bit store);
    return '{attach: attach, log2_samples: log2_samples, priority_level: priority_level, load: load, store: store};
  endfunction

  // Every port writes (or reads) its own quads of an attachment
  function automatic void sweep_attachment(int attach, bit write);
    for (int i = 0; i < 256 * (1 << model.slot[attach].log2_samples); i++) begin
      logic [7:0] quad;
      quad = 8'(i % 256);
      if (write) push_write(owner_of(quad), attach, i / 256, quad);
      else push_read(owner_of(quad), attach, i / 256, quad);
    end
  endfunction

  // Random traffic on a port's own quads, mostly around a few hot pages
  function automatic void random_traffic(int port, int count, int write_percent);
    int attachments [$];
    int hot_attach;
    int hot_page;
    for (int a = 0; a < ATTACHMENTS; a++) if (model.slot[a].valid) attachments.push_back(a);
    hot_attach = attachments[0];
    hot_page = 0;
    for (int k = 0; k < count; k++) begin
      int attach;
      int page;
      logic [7:0] quad;
      if (k % 48 == 0) begin
        hot_attach = attachments[random.below(attachments.size())];
        hot_page = random.below(model.pages(hot_attach));
      end
      if (random.chance(70)) begin
        attach = hot_attach;
        page = (hot_page + random.below(3)) % model.pages(attach);
      end else begin
        attach = attachments[random.below(attachments.size())];
        page = random.below(model.pages(attach));
      end
      quad = owned_quad(port, page % 8, random.below(8));
      if (random.chance(write_percent)) push_write(port, attach, page / 8, quad);
      else push_read(port, attach, page / 8, quad);
    end
  endfunction

  function automatic ring_config_t config_of(int cache, int prot, int qos, int spill_limit, int refill_limit, int weight,
                                             bit cg_enable);
    ring_config_t value;
    value = '0;
    value.axi_cache = 4'(cache);
    value.axi_prot = 3'(prot);
    value.axi_qos = 4'(qos);
    value.spill_limit = 3'(spill_limit);
    value.refill_limit = 3'(refill_limit);
    value.engine_weight = 2'(weight);
    value.cg_enable = cg_enable;
    return value;
  endfunction

  function automatic void axi_timing(int latency_min, int latency_max, int ready_percent, int valid_percent);
    axi_control.latency_min = latency_min;
    axi_control.latency_max = latency_max;
    axi_control.ready_percent = ready_percent;
    axi_control.valid_percent = valid_percent;
  endfunction

  // Sustained conflict-free traffic in 2x2 groups
  function automatic void workload_round(int attachments [$], int write_percent);
    foreach (attachments[k])
      for (int sample = 0; sample < (1 << model.slot[attachments[k]].log2_samples); sample++)
        for (int group = 0; group < 64; group++)
          for (int p = 0; p < PORTS; p++) begin
            logic [7:0] quad;
            quad = quad_xy(2 * (group % 8) + p % 2, 2 * (group / 8) + p / 2);
            if (random.chance(write_percent)) push_write(p, attachments[k], sample, quad);
            else push_read(p, attachments[k], sample, quad);
          end
  endfunction

  task automatic test_workload();
    attachment_plan_t plan [$];
    int attachments [$];
    longint unsigned window_start;
    longint unsigned accepted_start;
    int window_cycles;
    int rate;

    // Open a pass with loads and stores, every page resident
    axi_timing(8, 24, 100, 100);
    plan = '{plan_entry(0, 1, 0, 1, 1), plan_entry(1, 0, 1, 0, 0), plan_entry(2, 0, 2, 0, 1), plan_entry(3, 0, 3, 1, 0)};
    begin_pass(plan);
    attachments = '{0, 1, 2, 3};

    // Write every quad once, then let fills finish
    workload_round(attachments, 100);
    wait_ports_idle();
    wait_axi_idle();
    note("warm-up done");

    // Measure over a steady window inside ten rounds
    for (int round = 0; round < 10; round++) workload_round(attachments, 50);
    wait_cycles(200);
    window_cycles = 2400;
    window_start = cycle;
    accepted_start = accepted_total;
    latency_window = 1;
    wait_cycles(window_cycles);
    latency_window = 0;
    rate = int'((accepted_total - accepted_start) * 1000 / longint'(window_cycles));
    note($sformatf("%0d requests accepted in %0d cycles from cycle %0d", accepted_total - accepted_start, window_cycles,
                   window_start));
    wait_ports_idle();

    $display("FIGURE pixel_accesses_per_kcycle %0d", rate);
    $display("FIGURE read_latency_cycles %0d", latency_max);
    if (rate < 3980) fail($sformatf("%0d accesses per 1000 cycles, below 3980", rate));
    if (latency_max > 7) fail($sformatf("uncontended read latency %0d cycles, above 7", latency_max));

    // Store at pass end
    end_pass();
  endtask

  task automatic test_random();
    attachment_plan_t plans [3][$];
    axi_timing(4, 40, 70, 70);
    axi_control.reorder = 1;
    axi_control.interleave = 1;
    axi_control.exokay_percent = 10;
    gap_percent = 10;
    withdraw_percent = 5;
    plans[0] = '{plan_entry(0, 2, 0, 0, 0), plan_entry(1, 1, 1, 1, 0), plan_entry(2, 1, 2, 0, 1), plan_entry(3, 0, 3, 1, 1),
                 plan_entry(4, 0, 4, 0, 0)};
    plans[1] = '{plan_entry(0, 1, 3, 1, 1), plan_entry(1, 2, 0, 0, 0), plan_entry(2, 0, 5, 1, 0), plan_entry(3, 1, 1, 0, 1),
                 plan_entry(4, 1, 2, 0, 0)};
    plans[2] = '{plan_entry(0, 2, 2, 0, 1), plan_entry(1, 2, 2, 1, 0), plan_entry(4, 1, 2, 1, 1)};
    for (int pass = 0; pass < 3; pass++) begin
      // Vary the ring settings between passes
      if (pass > 0)
        ring_program(config_of(random.below(16), random.below(8), random.below(16), random.below(8), random.below(8),
                               random.below(4), random.chance(50)));
      begin_pass(plans[pass]);
      for (int p = 0; p < PORTS; p++) random_traffic(p, 400, 50);
      wait_ports_idle();
      note($sformatf("traffic of pass %0d done, at most %0d writes and %0d reads outstanding", pass_number,
                     axi_control.max_writes_seen, axi_control.max_reads_seen));
      end_pass();
    end
  endtask

  task automatic test_evict_hold();
    attachment_plan_t plan [$];
    logic [7:0] port1_quads [$];
    logic [7:0] port3_quads [$];
    int bank;
    longint unsigned start;

    // Fill the pool with two planes; plane 2 is lowest and starts absent
    progress_limit = 3000;
    axi_timing(6, 20, 100, 100);
    plan = '{plan_entry(0, 2, 0, 0, 0), plan_entry(1, 2, 1, 0, 1), plan_entry(2, 0, 7, 1, 1)};
    begin_pass(plan);
    sweep_attachment(1, 1);
    wait_ports_idle();

    // A fault waits for its dirty victim's write response, held 200 cycles
    axi_control.write_delay = 200;
    start = cycle;
    push_read(0, 2, 0, quad_xy(3, 0));
    wait_ports_idle();
    if (axi_control.last_b_cycle <= start) fail("the first fault wrote no victim out");
    else if (last_response_cycle[0] <= axi_control.last_b_cycle)
      fail($sformatf("faulting read answered at cycle %0d, before its victim's write response at cycle %0d",
                     last_response_cycle[0], axi_control.last_b_cycle));

    // Evict a dirty page and fault on it again at once; its refill must
    // follow the held write response and bring back the last write
    push_write(0, 2, 0, quad_xy(3, 0));
    push_read(0, 2, 0, quad_xy(3, 0));
    wait_ports_idle();
    push_write(2, 2, 0, quad_xy(4, 2));
    push_delay(0, 20);
    push_read(0, 2, 0, quad_xy(3, 0));
    wait_ports_idle();
    axi_control.write_delay = 0;

    bank = 5;
    port1_quads = quads_in_bank(0, 0, bank);
    port3_quads = quads_in_bank(1, 1, bank);
    for (int iteration = 0; iteration < 64; iteration++) begin
      int victim;
      int faulting;
      int offset;
      logic [7:0] victim_quad;
      logic [7:0] victim_quads [$];

      victim = iteration % 8;
      faulting = (victim + 1 + iteration / 8) % 8;
      if (faulting == victim) faulting = (faulting + 1) % 8;
      offset = iteration % 13;
      victim_quads = quads_in_bank(2, 0, bank);
      victim_quads = victim_quads.find(q) with (int'(q[7:5]) == victim);
      victim_quad = victim_quads[(iteration / 8) % victim_quads.size()];

      // Bring the victim in clean
      push_read(2, 2, 0, victim_quad);
      wait_ports_idle();

      // Fault on another page while the victim's write is held by port 1
      // and port 3 on the same bank
      for (int k = 0; k < 16; k++) begin
        push_write(1, 0, 0, port1_quads[(iteration + k) % port1_quads.size()]);
        push_write(3, 1, 1, port3_quads[(iteration + k) % port3_quads.size()]);
      end
      push_delay(0, 2);
      push_read(0, 2, 0, quad_xy(iteration % 16, 2 * faulting + iteration % 2));
      push_delay(2, offset);
      push_write(2, 2, 0, victim_quad);
      wait_ports_idle();

      // The write must have landed in the page, wherever it went
      push_read(2, 2, 0, victim_quad);
      wait_ports_idle();
    end
    note($sformatf("%0d write and %0d read bursts", axi_control.aw_count, axi_control.ar_count));
    end_pass();
    victim_choice(1, 0);
    victim_choice(2, 12);
    victim_choice(0, 13);
    victim_choice(3, 14);
    hold_window();
    spill_readback();
  endtask

  // Victim choice in the lowest plane
  // The plane holds pages 0 to 7 at op 1 and faults in the rest one at a
  // time. Its pages are zero-filled and none is faulted twice, so every
  // victim is written out and the write address names it.
  int victim_attach;
  bit victim_resident [32];
  bit victim_referenced [32];
  int victim_fresh;

  function automatic logic [7:0] victim_quad(int page, int index);
    return quad_xy(index % 16, 2 * (page % 8) + (index / 16) % 2);
  endfunction

  function automatic int victim_page();
    return int'((axi_control.last_aw_address - base_of(pass_number, victim_attach)) >> 9);
  endfunction

  task automatic wait_ports_in(bit [PORTS-1:0] mask);
    bit busy;
    do begin
      busy = 0;
      for (int p = 0; p < PORTS; p++)
        if (mask[p] && (port_queue[p].size() != 0 || port_presenting[p] || port_delay[p] != 0 || expected[p].size() != 0))
          busy = 1;
      if (busy) @(posedge clk);
    end while (busy);
  endtask

  task automatic wait_writes(longint unsigned count);
    longint unsigned start;
    start = cycle;
    while (axi_control.aw_count < count && cycle < start + 2000) @(posedge clk);
    if (axi_control.aw_count < count) fail($sformatf("no write burst %0d within 2000 cycles", count));
  endtask

  // Read every resident page but two, through the given ports
  task automatic victim_touch(int skip_one, int skip_two, bit [PORTS-1:0] mask);
    int p;
    p = 0;
    for (int page = 0; page < 32; page++)
      if (victim_resident[page] && page != skip_one && page != skip_two) begin
        while (!mask[p % PORTS]) p++;
        push_read(p % PORTS, victim_attach, page / 8, victim_quad(page, 0));
        victim_referenced[page] = 1;
        p++;
      end
    wait_ports_in(mask);
  endtask

  // Take the next page that has never been resident
  function automatic int next_fresh();
    int page;
    page = victim_fresh;
    victim_fresh = victim_fresh == 9 ? 30 : victim_fresh == 30 ? 10 : victim_fresh + 1;
    return page;
  endfunction

  function automatic int unreferenced_page(int start, int skip);
    for (int k = 0; k < 32; k++) begin
      int page;
      page = (start + k) % 32;
      if (victim_resident[page] && !victim_referenced[page] && page != skip) return page;
    end
    return -1;
  endfunction

  // Note a victim; a lap of the second chance over every page clears them all
  task automatic victim_evicted(int page, bit full_lap);
    if (!victim_resident[page]) fail($sformatf("page %0d of the lowest plane written out while not resident", page));
    victim_resident[page] = 0;
    if (full_lap) victim_referenced = '{default: 0};
  endtask

  task automatic victim_filled(int page);
    victim_resident[page] = 1;
    victim_referenced[page] = 1;
  endtask

  // Every page referenced, so one fault clears them all and evicts one
  task automatic victim_clear_round(int port);
    longint unsigned writes_before;
    int fresh;
    victim_touch(-1, -1, '1);
    writes_before = axi_control.aw_count;
    fresh = next_fresh();
    push_read(port, victim_attach, fresh / 8, victim_quad(fresh, 1));
    wait_ports_idle();
    wait_axi_idle();
    if (axi_control.aw_count != writes_before + 1)
      fail($sformatf("%0d pages written out for one fault", axi_control.aw_count - writes_before));
    note($sformatf("fault on page %0d with every page referenced evicted page %0d", fresh, victim_page()));
    victim_evicted(victim_page(), 1);
    victim_filled(fresh);
  endtask

  // One page unreferenced, so the second chance passes over all the others
  task automatic victim_keep_round(int port, int start);
    longint unsigned writes_before;
    int fresh;
    int target;
    target = unreferenced_page(start, -1);
    if (target < 0) begin
      fail("no unreferenced page left in the lowest plane");
      return;
    end
    victim_touch(target, -1, '1);
    writes_before = axi_control.aw_count;
    fresh = next_fresh();
    push_read(port, victim_attach, fresh / 8, victim_quad(fresh, 1));
    wait_ports_idle();
    wait_axi_idle();
    if (axi_control.aw_count != writes_before + 1)
      fail($sformatf("%0d pages written out for one fault", axi_control.aw_count - writes_before));
    else if (victim_page() != target)
      fail($sformatf("victim page %0d, but page %0d was the only one not referenced", victim_page(), target));
    note($sformatf("fault on page %0d with only page %0d unreferenced evicted page %0d", fresh, target, victim_page()));
    victim_evicted(victim_page(), 0);
    victim_filled(fresh);
  endtask

  // An unreferenced page waits in the second skid entry of a port whose head
  // stalls on a fault, and a later fault must pass over it
  task automatic victim_held_round(int port, int wanted);
    longint unsigned writes_before;
    int first;
    int second;
    int held;
    int first_victim;
    int second_victim;
    bit [PORTS-1:0] touchers;

    // Clear every bit with a first fault, whose write response waits
    victim_touch(-1, -1, '1);
    axi_control.write_delay = 150;
    writes_before = axi_control.aw_count;
    first = next_fresh();
    push_read((port + 1) % PORTS, victim_attach, first / 8, victim_quad(first, 1));
    wait_writes(writes_before + 1);
    first_victim = victim_page();
    victim_evicted(first_victim, 1);

    // Stall the port on the same fault with a resident page behind it
    held = victim_resident[wanted] ? wanted : unreferenced_page(wanted, -1);
    if (held < 0) begin
      fail("no resident page left in the lowest plane");
      return;
    end
    push_read(port, victim_attach, first / 8, victim_quad(first, 2));
    push_read(port, victim_attach, held / 8, victim_quad(held, 3));
    wait_cycles(4);

    // Reference every other page, then fault from a third port
    touchers = '0;
    touchers[(port + 2) % PORTS] = 1;
    touchers[(port + 3) % PORTS] = 1;
    victim_touch(held, -1, touchers);
    second = next_fresh();
    push_read((port + 3) % PORTS, victim_attach, second / 8, victim_quad(second, 1));
    wait_writes(writes_before + 2);
    second_victim = victim_page();
    if (second_victim == held)
      fail($sformatf("page %0d evicted while it waited in the skid buffer of port %0d", held, port));
    wait_ports_idle();
    wait_axi_idle();
    axi_control.write_delay = 0;
    if (axi_control.aw_count != writes_before + 2)
      fail($sformatf("%0d pages written out for two faults", axi_control.aw_count - writes_before));
    note($sformatf("port %0d held page %0d while faults on pages %0d and %0d evicted pages %0d and %0d", port, held,
                   first, second, first_victim, second_victim));
    victim_evicted(second_victim, 1);
    victim_filled(first);
    victim_filled(second);
    victim_filled(held);
  endtask

  // Run the rounds on one plane, the others taking the first 56 frames
  task automatic victim_choice(int plane, int keep_start);
    attachment_plan_t plan [$];
    int others [$];

    axi_timing(6, 12, 100, 100);
    for (int a = 0; a < 4; a++) if (a != plane) others.push_back(a);
    plan = '{plan_entry(others[0], 2, 0, 0, 0), plan_entry(others[1], 1, 1, 0, 0), plan_entry(others[2], 0, 2, 0, 0),
             plan_entry(plane, 2, 7, 0, 0)};
    begin_pass(plan);
    victim_attach = plane;
    for (int page = 0; page < 32; page++) begin
      victim_resident[page] = page < 8;
      victim_referenced[page] = 0;
    end
    victim_fresh = 8;

    // Faulting ports two apart in turn, so that one port's queued fault is
    // looked up again after the other's capture
    victim_clear_round(0);
    victim_keep_round(2, 3);
    victim_clear_round(0);
    victim_held_round(2, 30);
    victim_keep_round(1, 6);
    victim_clear_round(3);
    victim_held_round(0, 1);
    victim_keep_round(2, keep_start);
    victim_clear_round(0);
    victim_held_round(1, 4);
    victim_keep_round(3, 2);
    victim_clear_round(1);
    victim_held_round(3, 5);
    victim_keep_round(1, 7);
    end_pass();
  endtask

  // Victim search while a page waits in a translate stage
  // Port 1 alternates reads of page 7 of plane 4 with reads on a bank that
  // three other ports keep busy, so the page waits in its translate stage
  // while the request register ahead of it waits for a grant. The plane has
  // no other resident page, so every victim must come from plane 3.
  bit held_watch = 0;
  logic [39:0] held_address;

  // A clean victim is dropped without a write, so its refill shows it too
  always @(posedge clk)
    if (held_watch && rst_n) begin
      if (m_axi_awvalid && m_axi_awready && m_axi_awaddr == held_address)
        fail("page 7 of plane 4 written out while port 1 held it");
      if (m_axi_arvalid && m_axi_arready && m_axi_araddr == held_address)
        fail("page 7 of plane 4 refilled while port 1 held it");
    end

  task automatic check_hold_victim(longint unsigned writes_before, string label);
    int attach;
    int page;
    if (axi_control.aw_count != writes_before + 1)
      fail($sformatf("%0d pages written out for one fault (%s)", axi_control.aw_count - writes_before, label));
    else if (!model.find_page(axi_control.last_aw_address, attach, page) || attach != 3)
      fail($sformatf("victim of the fault (%s) at address %h, not in plane 3", label, axi_control.last_aw_address));
    else note($sformatf("%s: victim page %0d of plane 3", label, page));
  endtask

  task automatic hold_window();
    attachment_plan_t plan [$];
    logic [7:0] hot_quads [$];
    logic [7:0] held_quads [$];
    longint unsigned writes_before;

    // Fill the pool; plane 3 gets pages 0 to 7 and plane 4 none
    axi_timing(6, 12, 100, 100);
    plan = '{plan_entry(0, 2, 0, 0, 0), plan_entry(1, 1, 1, 0, 0), plan_entry(2, 0, 2, 0, 0), plan_entry(3, 1, 6, 0, 0),
             plan_entry(4, 0, 7, 0, 0)};
    begin_pass(plan);
    wait_cycles(1500);
    hot_quads = quads_in_bank(0, 0, 2);
    held_quads = quads_in_bank(4, 0, 5);
    held_quads = held_quads.find(q) with (q[7:5] == 3'd7);
    held_address = base_of(pass_number, 4) + 40'(7 * 512);

    // Fault page 7 of plane 4 in
    writes_before = axi_control.aw_count;
    push_write(1, 4, 0, held_quads[0]);
    push_read(1, 4, 0, held_quads[0]);
    wait_ports_idle();
    wait_axi_idle();
    check_hold_victim(writes_before, "fault on page 7 of plane 4");

    // Fault the absent half of plane 3 from port 3 while port 1 holds the page
    held_watch = 1;
    for (int round = 0; round < 8; round++) begin
      writes_before = axi_control.aw_count;
      for (int k = 0; k < 60; k++) begin
        push_read(1, 0, 0, hot_quads[(4 * k + 1) % hot_quads.size()]);
        push_read(1, 4, 0, held_quads[k % held_quads.size()]);
      end
      for (int k = 0; k < 100; k++) begin
        push_read(0, 0, 0, hot_quads[(4 * k) % hot_quads.size()]);
        push_read(2, 0, 0, hot_quads[(4 * k + 2) % hot_quads.size()]);
      end
      push_delay(3, 20);
      push_write(3, 3, 1, quad_xy(round, 2 * round));
      push_read(3, 3, 1, quad_xy(round, 2 * round));
      for (int k = 0; k < 60; k++) push_read(3, 0, 0, hot_quads[(4 * k + 3) % hot_quads.size()]);
      wait_ports_idle();
      wait_axi_idle();
      check_hold_victim(writes_before, $sformatf("fault on page %0d of plane 3", 8 + round));
    end
    held_watch = 0;
    end_pass();
  endtask

  // Read a dirty victim back while its write response is held
  // Plane 1 is loaded and lowest, and gets no frame at op 1. Each round
  // brings one page in and writes it, faults a second page so that the
  // written page is the only victim, reads the written page during its
  // write-out and then faults a third page, which takes a frame from a clean
  // page of plane 4 at once. The read must wait for the write response and
  // return the written word.
  task automatic spill_readback();
    attachment_plan_t plan [$];

    axi_timing(2, 4, 100, 100);
    plan = '{plan_entry(0, 2, 0, 0, 0), plan_entry(2, 1, 1, 0, 0), plan_entry(3, 0, 2, 0, 0), plan_entry(4, 0, 3, 1, 0),
             plan_entry(1, 1, 7, 1, 0)};
    begin_pass(plan);
    for (int page = 0; page < 16; page++) begin
      int second;
      int third;
      logic [7:0] quad;
      longint unsigned writes_before;
      second = (page + 5) % 16;
      third = (page + 10) % 16;
      quad = owned_quad(0, page % 8, page % 8);

      // Bring the page in and write it; port 0's read is the fence
      push_write(0, 1, page / 8, quad);
      push_read(0, 1, page / 8, quad);
      wait_ports_idle();

      // Evict it with a held write response and read it back meanwhile
      axi_control.write_delay = 24;
      writes_before = axi_control.aw_count;
      push_read(0, 1, second / 8, owned_quad(0, second % 8, 0));
      wait_writes(writes_before + 1);
      if (axi_control.last_aw_address != base_of(pass_number, 1) + 40'(page * 512))
        fail($sformatf("write-out at %h while page %0d of plane 1 was the only victim", axi_control.last_aw_address, page));
      push_read(1, 1, page / 8, quad);
      push_delay(2, 8);
      push_read(2, 1, third / 8, owned_quad(2, third % 8, 0));
      wait_ports_idle();
      wait_axi_idle();
      axi_control.write_delay = 0;
      if (axi_control.aw_count != writes_before + 1)
        fail($sformatf("%0d pages written out in the read-back of page %0d", axi_control.aw_count - writes_before, page));

      // Bring plane 4 back, which evicts the clean pages of plane 1
      for (int k = 0; k < 8; k++) push_read(k % PORTS, 4, 0, owned_quad(k % PORTS, k, 0));
      wait_ports_idle();
      wait_axi_idle();
    end
    note($sformatf("16 written pages of plane 1 read back during their write-out, %0d write and %0d read bursts",
                   axi_control.aw_count, axi_control.ar_count));
    end_pass();
  endtask

  task automatic test_engine_wait();
    attachment_plan_t plan [$];
    logic [7:0] bank2_quads [$];
    logic [7:0] bank3_quads [$];

    progress_limit = 2500;
    axi_timing(6, 20, 100, 100);
    plan = '{plan_entry(0, 2, 0, 0, 0), plan_entry(1, 1, 1, 0, 0), plan_entry(2, 1, 2, 0, 1), plan_entry(3, 0, 3, 1, 1)};
    begin_pass(plan);

    // Dirty the lowest resident plane so that victims need a spill
    sweep_attachment(2, 1);
    wait_ports_idle();

    bank2_quads = quads_in_bank(0, 0, 2);
    bank3_quads = quads_in_bank(0, 0, 3);
    for (int weight = 0; weight < 4; weight += 3) begin
      ring_program(config_of(3, 0, 0, 4, 4, weight, 1));
      for (int k = 0; k < 600; k++) begin
        // Two ports on bank 2 and two on bank 3, on quads of their own
        push_request(0, k % 2, 0, 0, bank2_quads[(2 * k) % 32], random.word());
        push_request(1, k % 2, 0, 0, bank2_quads[(2 * k + 1) % 32], random.word());
        push_request(2, k % 2, 0, 0, bank3_quads[(2 * k) % 32], random.word());
        push_request(3, k % 2, 0, 0, bank3_quads[(2 * k + 1) % 32], random.word());

        // Now and then one port faults on the absent plane
        if (k % 100 == 50) begin
          int page;
          page = (k / 100 + 4 * weight) % 8;
          push_write((k / 100) % 2 == 0 ? 0 : 2, 3, 0, quad_xy(k % 16, 2 * page));
        end
      end
      wait_ports_idle();
      note($sformatf("streams with engine weight %0d done, %0d write and %0d read bursts", weight, axi_control.aw_count,
                     axi_control.ar_count));
    end

    // Read back what the faults wrote
    fence_ports();
    for (int page = 0; page < 8; page++)
      for (int x = 0; x < 16; x++) push_read(owner_of(quad_xy(x, 2 * page)), 3, 0, quad_xy(x, 2 * page));
    wait_ports_idle();
    end_pass();
    engine_turns(0);
    engine_turns(3);
    refill_turns();
  endtask

  // Refill 64 loaded pages at op 1 from a fast memory while the ports wait
  // on them in allocation order, and bound each complete burst's wait
  task automatic refill_turns();
    attachment_plan_t plan [$];
    int next_port;

    ring_program(config_of(3, 0, 0, 4, 4, 0, 1));
    axi_timing(6, 6, 100, 100);
    plan = '{plan_entry(0, 2, 0, 1, 0), plan_entry(1, 1, 1, 1, 0), plan_entry(2, 0, 2, 1, 0), plan_entry(3, 0, 3, 1, 0)};
    refill_slot_key = '{default: -1};
    refill_complete.delete();
    refill_late.delete();
    refill_bursts = 0;
    refill_measured = 0;
    refill_wait_max = 0;
    refill_watch = 1;
    begin_pass(plan);

    // Read every page once, the ports taking pages in turn
    next_port = 0;
    for (int a = 0; a < 4; a++)
      for (int page = 0; page < model.pages(a); page++) begin
        push_read(next_port, a, page / 8, owned_quad(next_port, page % 8, page % 8));
        next_port = (next_port + 1) % PORTS;
      end
    wait_ports_idle();
    wait_axi_idle();
    refill_watch = 0;
    note($sformatf("%0d refill bursts, %0d waits measured, longest %0d cycles (limit %0d)", refill_bursts,
                   refill_measured, refill_wait_max, REFILL_WAIT_LIMIT));
    if (refill_bursts != 64) fail($sformatf("%0d refill bursts for 64 loaded pages", refill_bursts));
    if (refill_measured != refill_bursts)
      fail($sformatf("%0d of %0d refill waits measured", refill_measured, refill_bursts));
    end_pass();
  endtask

  // Record the grants of one bank from the read responses of four ports
  // A read answers three cycles after its grant, and while all four ports
  // wait, a cycle without a port grant belongs to the engine.
  bit turn_watch = 0;
  int turn_clock;
  int turn_winner [int];

  always @(posedge clk) begin
    if (turn_watch) begin
      turn_clock++;
      for (int p = 0; p < PORTS; p++)
        if (rsp_valid[p]) begin
          if (turn_winner.exists(turn_clock - 3)) fail($sformatf("two ports granted at one bank in one cycle"));
          turn_winner[turn_clock - 3] = p;
        end
    end
  end

  // Check the bank arbiter against four ports and the engine
  // Round robin runs over ports 0 to 3 and then the engine, and the engine
  // wins at once after waiting 4 - weight cycles. With four ports always
  // waiting, its own turn comes after port 3 within three cycles, so at
  // weight 0 it never wins out of turn. At weight 3 it must, whenever it
  // arrives early in the ports' round.
  task automatic engine_turns(int weight);
    attachment_plan_t plan [$];
    logic [7:0] quads [$];

    ring_program(config_of(3, 0, 0, 4, 4, weight, 1));
    plan = '{plan_entry(0, 0, 0, 0, 0), plan_entry(1, 2, 1, 0, 0), plan_entry(2, 1, 2, 0, 0), plan_entry(3, 0, 3, 0, 0)};
    begin_pass(plan);
    wait_cycles(300);

    // Read one bank of attachment 0 from four ports during the zero fills
    for (int bank = 0; bank < BANKS; bank++) begin
      int first;
      int last;
      int engine_grants;
      int out_of_turn;
      quads = quads_in_bank(0, 0, bank);
      turn_winner.delete();
      turn_clock = 0;
      turn_watch = 1;
      for (int k = 0; k < 24; k++)
        for (int p = 0; p < PORTS; p++) push_read(p, 0, 0, quads[(4 * k + p) % quads.size()]);
      while (port_queue[0].size() > 2 && port_queue[1].size() > 2 && port_queue[2].size() > 2 && port_queue[3].size() > 2)
        @(posedge clk);
      turn_watch = 0;
      wait_ports_idle();

      // Judge only cycles with a grant of every port within eight cycles on
      // either side, where all four kept a request waiting
      first = 0;
      last = 0;
      void'(turn_winner.first(first));
      void'(turn_winner.last(last));
      engine_grants = 0;
      out_of_turn = 0;
      for (int t = first + 1; t <= last; t++) begin
        int previous;
        bit [PORTS-1:0] seen_before;
        bit [PORTS-1:0] seen_after;
        seen_before = '0;
        seen_after = '0;
        for (int d = 1; d <= 8; d++) begin
          if (turn_winner.exists(t - 1 - d)) seen_before[turn_winner[t - 1 - d]] = 1;
          if (turn_winner.exists(t + d)) seen_after[turn_winner[t + d]] = 1;
        end
        if (seen_before != '1 || seen_after != '1) continue;
        previous = turn_winner.exists(t - 1) ? turn_winner[t - 1] : PORTS;
        if (!turn_winner.exists(t)) begin
          engine_grants++;
          if (previous == PORTS) fail($sformatf("bank %0d granted the engine twice in a row", bank));
          else if (previous != PORTS - 1) out_of_turn++;
        end else if (turn_winner[t] != (previous == PORTS ? 0 : (previous + 1) % PORTS))
          fail($sformatf("bank %0d granted port %0d after %s, out of round-robin order", bank, turn_winner[t],
                         previous == PORTS ? "the engine" : $sformatf("port %0d", previous)));
      end
      note($sformatf("engine weight %0d, bank %0d: %0d engine grants among four ports, %0d out of turn", weight, bank,
                     engine_grants, out_of_turn));
      if (engine_grants == 0) fail($sformatf("no engine grant seen at bank %0d under four ports", bank));
      if (weight == 0 && out_of_turn != 0)
        fail($sformatf("engine won bank %0d out of turn %0d times at weight 0", bank, out_of_turn));
      if (weight == 3 && out_of_turn == 0)
        fail($sformatf("engine never won bank %0d out of turn at weight 3", bank));
    end
    wait_axi_idle();
    end_pass();
  endtask

  task automatic test_pass_end();
    attachment_plan_t plan [$];
    int offsets [4] = '{0, 2, 20, 150};

    // Op 2 right after op 1 on load attachments, with slow responses
    axi_timing(150, 300, 60, 60);
    plan = '{plan_entry(0, 2, 0, 1, 1), plan_entry(1, 1, 1, 1, 0), plan_entry(2, 1, 2, 0, 1)};
    foreach (offsets[k]) begin
      begin_pass(plan);
      for (int page = 0; page < 32; page++) push_read(page % 4, 0, page / 8, owned_quad(page % 4, page % 8, k));
      for (int page = 0; page < 16; page++) push_read(page % 4, 1, page / 8, owned_quad(page % 4, page % 8, k + 1));
      wait_cycles(offsets[k]);
      end_pass();
      note($sformatf("op 2 %0d cycles after op 1 done", offsets[k]));
    end

    // Leftover requests land in this pass; read every loaded page once
    axi_timing(10, 40, 90, 90);
    begin_pass(plan);
    for (int page = 0; page < 32; page++) push_read(page % 4, 0, page / 8, owned_quad(page % 4, page % 8, page / 4));
    for (int page = 0; page < 16; page++) push_read(page % 4, 1, page / 8, owned_quad(page % 4, page % 8, page / 2));
    wait_ports_idle();
    end_pass();

    // Pages never written of a load=0 store=1 attachment go out as zeros,
    // absent ones included
    plan = '{plan_entry(0, 2, 0, 0, 0), plan_entry(1, 2, 1, 0, 0), plan_entry(2, 1, 2, 0, 1), plan_entry(3, 0, 3, 0, 1),
             plan_entry(4, 0, 4, 1, 1)};
    begin_pass(plan);
    for (int p = 0; p < PORTS; p++) begin
      push_write(p, 3, 0, owned_quad(p, p, 1));
      push_write(p, 0, 1, owned_quad(p, 2, 3));
    end
    wait_ports_idle();

    // The first store's address is taken late
    axi_control.aw_hold_next = 80;
    end_pass();

    // Requests offered after op 2 wait for the next pass
    plan = '{plan_entry(0, 0, 0, 0, 1), plan_entry(1, 0, 1, 1, 1)};
    begin_pass(plan);
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 400; k++) push_request(p, k % 3 != 2, k % 2, 0, owned_quad(p, k % 8, k / 8), random.word());
    while (!ports_opened) @(posedge clk);
    wait_cycles(100);
    end_pass();
    note($sformatf("%0d requests still queued at pass end", port_queue[0].size()));
    begin_pass(plan);
    wait_ports_idle();
    end_pass();
  endtask

  task automatic test_fault_storm();
    attachment_plan_t plan [$];

    // Pool full of higher planes, planes 3 and 4 lowest and absent
    progress_limit = 3000;
    axi_timing(10, 40, 80, 80);
    plan = '{plan_entry(0, 2, 0, 0, 1), plan_entry(1, 2, 1, 0, 0), plan_entry(3, 0, 6, 0, 0), plan_entry(4, 0, 7, 1, 1)};
    begin_pass(plan);
    sweep_attachment(1, 1);
    wait_ports_idle();

    // All four ports fault together on four different pages. Every fault
    // refills a loaded page and every victim is dirty, so each round must
    // write out as many pages as it reads in.
    for (int round = 0; round < 16; round++) begin
      longint unsigned writes_before;
      longint unsigned reads_before;
      writes_before = axi_control.aw_count;
      reads_before = axi_control.ar_count;
      for (int p = 0; p < PORTS; p++) begin
        int page;
        page = (round * 4 + p + round / 2) % 8;
        push_write(p, 4, 0, owned_quad(p, page, round % 8));
        push_read(p, 4, 0, owned_quad(p, page, round % 8));
        push_read(p, 4, 0, owned_quad(p, page, (round + 3) % 8));
      end
      wait_ports_idle();
      check_one_victim_per_fault(writes_before, reads_before);
    end

    // All four ports fault together on one page, which is filled once
    for (int round = 0; round < 8; round++) begin
      longint unsigned writes_before;
      longint unsigned reads_before;
      writes_before = axi_control.aw_count;
      reads_before = axi_control.ar_count;
      for (int p = 0; p < PORTS; p++) begin
        push_write(p, 4, 0, owned_quad(p, (round * 3) % 8, 7 - round));
        push_read(p, 4, 0, owned_quad(p, (round * 3) % 8, 7 - round));
      end
      wait_ports_idle();
      check_one_victim_per_fault(writes_before, reads_before);
    end

    // Every port reads one zero-filled page, so that the others read it in
    // the first cycle after it turns resident
    for (int page = 0; page < 8; page++) begin
      for (int p = 0; p < PORTS; p++) push_read(p, 3, 0, owned_quad(p, page, p + page));
      wait_ports_idle();
    end
    note($sformatf("%0d write and %0d read bursts", axi_control.aw_count, axi_control.ar_count));
    end_pass();
    fault_sweep();
    for (int plane = 0; plane < ATTACHMENTS; plane++) frame_shuffle(plane);
  endtask

  task automatic check_one_victim_per_fault(longint unsigned writes_before, longint unsigned reads_before);
    wait_cycles(20);
    wait_axi_idle();
    if (axi_control.aw_count - writes_before != axi_control.ar_count - reads_before)
      fail($sformatf("%0d pages written out for %0d faults on a full pool", axi_control.aw_count - writes_before,
                     axi_control.ar_count - reads_before));
  endtask

  // Fault every page of a plane that starts without frames, one at a time in
  // page order, so that each fill is the only one waiting. Every victim is a
  // zero-filled page that memory does not hold, so each fault writes one out.
  task automatic fault_sweep();
    attachment_plan_t plan [$];
    longint unsigned writes_before;

    axi_timing(6, 12, 100, 100);
    plan = '{plan_entry(0, 2, 0, 0, 0), plan_entry(2, 2, 1, 0, 0), plan_entry(1, 2, 7, 0, 0)};
    begin_pass(plan);
    wait_cycles(1500);
    writes_before = axi_control.aw_count;
    for (int page = 0; page < 32; page++) begin
      push_read((2 * page + page / 2) % PORTS, 1, page / 8, quad_xy(page % 16, 2 * (page % 8) + page % 2));
      wait_ports_idle();
    end
    wait_axi_idle();
    if (axi_control.aw_count - writes_before != 32)
      fail($sformatf("%0d pages written out for 32 faults in page order", axi_control.aw_count - writes_before));
    note("32 faults in page order served");
    end_pass();
  endtask

  // Move pages into frames whose low bits differ from their own
  // At op 1 every page gets frame base + page with base a multiple of 8, so
  // a fault in the low three bits of a lookup shows only in recycled frames.
  // The lowest plane holds pages 0 to 7. A first fault on page 16 evicts one
  // of them, and faults on pages 8 to 15 then evict the holders of the frames
  // of pages 7 to 0 in turn, which puts page 8 + j into the frame of page
  // 7 - j. Each port then reads a quad that the next port wrote in every
  // moved page.
  task automatic frame_shuffle(int plane);
    attachment_plan_t plan [$];
    int others [$];
    longint unsigned writes_before;
    int first;

    axi_timing(6, 12, 100, 100);
    for (int a = 0; a < ATTACHMENTS; a++) if (a != plane) others.push_back(a);
    plan = '{plan_entry(others[0], 2, 0, 0, 0), plan_entry(others[1], 1, 1, 0, 0), plan_entry(others[2], 0, 2, 0, 0),
             plan_entry(plane, 2, 7, 0, 0)};
    begin_pass(plan);
    victim_attach = plane;
    for (int page = 0; page < 32; page++) begin
      victim_resident[page] = page < 8;
      victim_referenced[page] = 0;
    end

    // Reference every page, so that the fault on page 16 evicts one of them
    victim_touch(-1, -1, '1);
    writes_before = axi_control.aw_count;
    push_read(0, plane, 2, victim_quad(16, 1));
    wait_ports_idle();
    wait_axi_idle();
    if (axi_control.aw_count != writes_before + 1)
      fail($sformatf("%0d pages written out for the fault on page 16", axi_control.aw_count - writes_before));
    first = victim_page();
    victim_evicted(first, 1);
    victim_filled(16);

    // Evict each frame's holder as the only unreferenced page
    for (int j = 0; j < 8; j++) begin
      int target;
      target = 7 - j == first ? 16 : 7 - j;
      victim_touch(target, -1, '1);
      writes_before = axi_control.aw_count;
      push_read(j % PORTS, plane, 1, victim_quad(8 + j, 1));
      wait_ports_idle();
      wait_axi_idle();
      if (axi_control.aw_count != writes_before + 1)
        fail($sformatf("%0d pages written out for the fault on page %0d", axi_control.aw_count - writes_before, 8 + j));
      else if (victim_page() != target)
        fail($sformatf("victim page %0d, but page %0d was the only one not referenced", victim_page(), target));
      victim_evicted(target, 0);
      victim_filled(8 + j);
    end

    // Write a quad of every moved page from each port, fence, read across
    for (int page = 8; page < 16; page++)
      for (int p = 0; p < PORTS; p++) push_write(p, plane, 1, owned_quad(p, page % 8, 5));
    fence_ports();
    for (int page = 8; page < 16; page++)
      for (int p = 0; p < PORTS; p++) push_read(p, plane, 1, owned_quad((p + 1) % PORTS, page % 8, 5));
    wait_ports_idle();
    note($sformatf("pages 8 to 15 of plane %0d moved into the frames of pages 7 to 0 and read across the ports", plane));
    end_pass();
  endtask

  task automatic check_and_clear_errors();
    ring_check_status(0, 1);
  endtask

  task automatic test_descriptors();
    attachment_plan_t plan [$];
    logic [63:0] word;
    longint unsigned refills_before;

    // Op 2 with no pass open
    send_descriptor(descriptor(OP_END, 0, 0, 0, 0, 0, '0), 4);
    check_and_clear_errors();

    // Malformed descriptors
    send_descriptor(descriptor(2'd3, 0, 0, 0, 0, 0, '0), 1);
    check_and_clear_errors();
    send_descriptor(descriptor(OP_ATTACH, 5, 0, 0, 0, 0, base_of(90, 0)), 1);
    check_and_clear_errors();
    send_descriptor(descriptor(OP_BEGIN, 7, 0, 0, 0, 0, base_of(90, 0)), 1);
    check_and_clear_errors();
    send_descriptor(descriptor(OP_ATTACH, 1, 3, 0, 0, 0, base_of(90, 1)), 1);
    check_and_clear_errors();
    word = descriptor(OP_ATTACH, 2, 0, 0, 0, 1, base_of(90, 2));
    word[51] = 1;
    send_descriptor(word, 1);
    check_and_clear_errors();

    // A repeated attachment is dropped and the first one stands
    pass_number++;
    for (int a = 0; a < 4; a++)
      send_descriptor(descriptor(OP_ATTACH, a, a == 0 ? 1 : 0, a, a % 2, 1, base_of(pass_number, a)), 0);
    send_descriptor(descriptor(OP_ATTACH, 3, 1, 0, 0, 0, base_of(91, 3)), 2);
    send_descriptor(descriptor(OP_BEGIN, 4, 0, 4, 0, 1, base_of(pass_number, 4)), 0);
    check_and_clear_errors();
    for (int a = 0; a < ATTACHMENTS; a++) sweep_attachment(a, 1);
    wait_ports_idle();

    // Op 0 and op 1 inside the open pass
    send_descriptor(descriptor(OP_BEGIN, 2, 0, 0, 0, 1, base_of(91, 2)), 3);
    check_and_clear_errors();
    send_descriptor(descriptor(OP_ATTACH, 4, 1, 0, 0, 1, base_of(91, 4)), 3);
    check_and_clear_errors();
    for (int a = 0; a < ATTACHMENTS; a++) sweep_attachment(a, 0);
    wait_ports_idle();

    // An attach offered during op 2 waits for desc_done
    axi_timing(60, 120, 80, 80);
    desc_queue.push_back(descriptor(OP_END, 0, 0, 0, 0, 0, '0));
    desc_queue.push_back(descriptor(OP_ATTACH, 3, 0, 0, 0, 1, base_of(pass_number + 1, 3)));
    while (desc_queue.size() != 0 || desc_presenting) @(posedge clk);
    if (desc_last_code != 0) fail("attach offered during op 2 was not taken for the next pass");
    pass_number++;

    // Op 1 naming the attachment already in a slot is dropped
    send_descriptor(descriptor(OP_BEGIN, 3, 0, 1, 0, 0, base_of(91, 3)), 2);
    check_and_clear_errors();
    send_descriptor(descriptor(OP_BEGIN, 0, 0, 0, 1, 1, base_of(pass_number, 0)), 0);
    axi_timing(10, 30, 100, 100);
    sweep_attachment(0, 1);
    sweep_attachment(3, 1);
    sweep_attachment(0, 0);
    wait_ports_idle();
    end_pass();
    ring_check_status(0);

    // Allocate more pages than frames, with priorities out of attachment
    // order and ties, once with the lowest levels in use and once with
    // none below 3. Before any pixel request, exactly the loaded pages that
    // got a frame are refilled.
    axi_timing(10, 30, 100, 100);
    for (int order = 0; order < 2; order++) begin
      if (order == 0)
        plan = '{plan_entry(0, 0, 6, 1, 0), plan_entry(1, 2, 2, 1, 0), plan_entry(2, 2, 2, 1, 0), plan_entry(3, 1, 0, 1, 0),
                 plan_entry(4, 0, 5, 1, 0)};
      else
        plan = '{plan_entry(0, 1, 6, 1, 0), plan_entry(1, 2, 3, 1, 0), plan_entry(2, 1, 4, 1, 0), plan_entry(3, 0, 3, 1, 0),
                 plan_entry(4, 0, 5, 1, 0)};
      refills_before = axi_control.ar_count;
      begin_pass(plan);
      wait_refills(refills_before + 64, 20000);
      wait_cycles(100);
      if (axi_control.ar_count != refills_before + 64)
        fail($sformatf("%0d refills at op 1 for 64 frames", axi_control.ar_count - refills_before));
      model.check_begin_fills();
      note($sformatf("%0d pages refilled at op 1", axi_control.ar_count - refills_before));
      end_pass();
    end
  endtask

  // Far and near banks in turn, a different bank for every port in a cycle
  function automatic int far_near_bank(int step, int port);
    case (step % 4)
      0: return 7 - port;
      1: return port;
      2: return 6 - port;
      default: return port + 1;
    endcase
  endfunction

  task automatic test_return_order();
    attachment_plan_t plan [$];
    logic [7:0] bank_quads [BANKS][4][$];
    int uncontended;

    plan = '{plan_entry(0, 2, 0, 0, 1), plan_entry(1, 1, 1, 0, 0), plan_entry(2, 0, 2, 0, 1), plan_entry(3, 0, 3, 0, 0)};
    begin_pass(plan);
    sweep_attachment(0, 1);
    sweep_attachment(2, 1);
    wait_ports_idle();
    fence_ports();

    // Touch the other pages, so that no fill is left to contend for a bank
    for (int page = 0; page < 16; page++) push_read(page % 4, 1, page / 8, owned_quad(page % 4, page % 8, 0));
    for (int page = 0; page < 8; page++) push_read(page % 4, 3, 0, owned_quad(page % 4, page, 0));
    wait_ports_idle();
    for (int bank = 0; bank < BANKS; bank++)
      for (int sample = 0; sample < 4; sample++) bank_quads[bank][sample] = quads_in_bank(0, sample, bank);

    // Far and near banks in turn on every port, never two ports on a bank
    latency_window = 1;
    latency_min = 1000;
    latency_max = 0;
    for (int k = 0; k < 400; k++)
      for (int p = 0; p < PORTS; p++) begin
        push_read(p, 0, k % 4, bank_quads[far_near_bank(k, p)][k % 4][random.below(32)]);
      end
    wait_ports_idle();
    latency_window = 0;
    uncontended = latency_max;
    note($sformatf("far and near reads took %0d to %0d cycles", latency_min, latency_max));
    if (latency_min != latency_max) fail("uncontended reads from far and near banks differ in latency");
    if (latency_max > 7) fail($sformatf("uncontended read latency %0d cycles, above 7", latency_max));

    // Illegal accesses mixed into the stream: zero reads, dropped writes
    illegal_latency_max = 0;
    for (int k = 0; k < 200; k++)
      for (int p = 0; p < PORTS; p++) begin
        int bank;
        bank = far_near_bank(k, p);
        case (k % 8)
          1: push_read(p, 4, 0, owned_quad(p, k % 8, k % 8));
          2: push_write(p, 2, 1 + k % 3, owned_quad(p, k % 8, k % 8));
          3: push_read(p, 2, 1 + (k - 1) % 3, owned_quad(p, (k - 1) % 8, (k - 1) % 8));
          5: push_read(p, 5 + p % 3, 0, owned_quad(p, k % 8, 1));
          6: push_write(p, 1, 2 + p % 2, owned_quad(p, k % 8, 2));
          7: push_read(p, 1, 2 + p % 2, owned_quad(p, (k - 1) % 8, 2));
          default: push_read(p, 0, k % 4, bank_quads[bank][k % 4][random.below(32)]);
        endcase
      end
    wait_ports_idle();
    if (illegal_latency_max != uncontended)
      fail($sformatf("illegal reads took up to %0d cycles, legal ones %0d", illegal_latency_max, uncontended));

    // Dropped writes changed nothing
    sweep_attachment(1, 0);
    sweep_attachment(2, 0);

    // Back-to-back reads with bank conflicts, still in order
    for (int k = 0; k < 600; k++)
      for (int p = 0; p < PORTS; p++) push_read(p, random.below(4), 0, 8'(random.below(256)));
    wait_ports_idle();
    race_on_one_quad();
    check_and_clear_errors();
    end_pass();
  endtask

  // Read of a quad that another port may write at the same time, which may
  // return either word
  function automatic void push_read_either(int port, int attach, int sample, logic [7:0] quad, logic [127:0] one,
                                           logic [127:0] other);
    port_queue[port].push_back('{delay: 0, write: 0, attach: attach, sample: sample, quad: quad, wdata: one, either: 1,
                                 other: other});
  endfunction

  // Two ports on one quad at one edge: either order, whole words, and every
  // port sees the same word once the writers have fenced
  task automatic race_on_one_quad();
    for (int k = 0; k < 16; k++) begin
      logic [7:0] quad;
      logic [127:0] first;
      logic [127:0] second;
      logic [127:0] third;
      logic [127:0] winner;
      quad = 8'(random.below(256));
      first = random.word();
      second = random.word();
      third = random.word();

      // Two writes, then a fence read by each writer, which may see either
      push_request(0, 1, 0, 0, quad, first);
      push_request(1, 1, 0, 0, quad, second);
      wait_ports_idle();
      push_read_either(0, 0, 0, quad, first, second);
      push_read_either(1, 0, 0, quad, first, second);
      wait_ports_idle();
      for (int p = 0; p < PORTS; p++) push_read_either(p, 0, 0, quad, first, second);
      wait_ports_idle();
      winner = last_rdata[0];
      for (int p = 1; p < PORTS; p++)
        if (last_rdata[p] !== winner) fail($sformatf("ports disagree on quad %h after two writes", quad));
      model.settle_value(0, int'(quad), winner);

      // A read against a write; after the writer's own fence every port
      // sees the new word
      push_read_either(2, 0, 0, quad, winner, third);
      push_request(3, 1, 0, 0, quad, third);
      wait_ports_idle();
      push_read(3, 0, 0, quad);
      wait_ports_idle();
      for (int p = 0; p < PORTS; p++) push_read(p, 0, 0, quad);
      wait_ports_idle();
    end
  endtask

  task automatic test_axi_errors();
    attachment_plan_t plan [$];
    logic [1:0] read_errors [2] = '{RESP_SLVERR, RESP_DECERR};
    logic [1:0] write_errors [2] = '{RESP_SLVERR, RESP_DECERR};

    axi_timing(10, 30, 90, 90);

    // Error responses on refills; the pages still fill
    plan = '{plan_entry(0, 0, 0, 1, 1), plan_entry(1, 0, 1, 1, 0)};
    foreach (read_errors[k]) begin
      axi_control.read_error_resp = read_errors[k];
      axi_control.read_error_skip = 2 + 5 * k;
      begin_pass(plan);
      wait_axi_idle();
      sweep_attachment(0, 0);
      sweep_attachment(1, 0);
      wait_ports_idle();
      check_and_clear_errors();
      end_pass();
    end

    // Error responses on stores at pass end
    plan = '{plan_entry(0, 0, 0, 0, 1), plan_entry(2, 0, 1, 0, 1)};
    foreach (write_errors[k]) begin
      begin_pass(plan);
      sweep_attachment(0, 1);
      wait_ports_idle();
      axi_control.write_error_resp = write_errors[k];
      axi_control.write_error_skip = 3 * k;
      end_pass();
      check_and_clear_errors();
    end

    // Only the first AXI error is kept
    plan = '{plan_entry(0, 0, 0, 1, 1)};
    axi_control.read_error_resp = RESP_SLVERR;
    axi_control.read_error_skip = 4;
    begin_pass(plan);
    sweep_attachment(0, 1);
    wait_ports_idle();
    axi_control.write_error_resp = RESP_DECERR;
    axi_control.write_error_skip = 0;
    end_pass();
    check_and_clear_errors();

    // Stray responses after a main reset in mid-transfer
    axi_timing(100, 200, 90, 90);
    plan = '{plan_entry(0, 2, 0, 1, 1), plan_entry(1, 1, 1, 1, 0)};
    begin_pass(plan);
    wait_cycles(150);
    assert_main_reset(0);
    wait_cycles(10);
    release_main_reset();
    axi_control.stray_b_id = 1;
    axi_control.stray_b_resp = RESP_OKAY;
    axi_control.stray_b_count = 1;
    axi_control.stray_r_id = 2;
    axi_control.stray_r_resp = RESP_OKAY;
    axi_control.stray_r_count = 1;
    wait_cycles(300);
    if (axi_control.stray_b_count != 0 || axi_control.stray_r_count != 0) fail("stray responses were not sent");
    check_and_clear_errors();

    // Traffic after the strays is unharmed
    axi_timing(10, 30, 90, 90);
    plan = '{plan_entry(0, 1, 0, 1, 1), plan_entry(3, 0, 1, 0, 1)};
    begin_pass(plan);
    sweep_attachment(3, 1);
    sweep_attachment(0, 0);
    wait_ports_idle();
    end_pass();
  endtask

  // Queue a whole pass so that it is offered from the first cycle after a
  // reset
  function automatic void queue_pass(attachment_plan_t plan [$]);
    pass_number++;
    foreach (plan[k])
      desc_queue.push_back(descriptor(k == plan.size() - 1 ? OP_BEGIN : OP_ATTACH, plan[k].attach, plan[k].log2_samples,
                                      plan[k].priority_level, plan[k].load, plan[k].store, base_of(pass_number, plan[k].attach)));
  endfunction

  task automatic reset_in_traffic(attachment_plan_t plan [$], string label);
    // Assert rst_n with every port and the descriptor port offering
    for (int p = 0; p < PORTS; p++) random_traffic(p, 1500, 50);
    wait_cycles(400);
    assert_main_reset(1);
    if (!port_presenting[0]) push_read(0, 0, 0, 8'h00);
    wait_cycles(12);

    // Offer the next pass from the first cycle after release
    queue_pass(plan);
    push_write(1, 0, 0, owned_quad(1, 0, 0));
    release_main_reset();
    while (desc_queue.size() != 0 || desc_presenting) @(posedge clk);
    note($sformatf("pass after %s taken, %0d ring updates so far", label, u_ring_master.updates));
    ring_check_status(0);
    for (int p = 0; p < PORTS; p++) random_traffic(p, 300, 50);
    wait_ports_idle();
    end_pass();
  endtask

  task automatic test_reset_main();
    attachment_plan_t plan [$];

    axi_timing(40, 80, 90, 90);
    plan = '{plan_entry(0, 2, 0, 1, 1), plan_entry(1, 1, 1, 0, 1), plan_entry(2, 1, 2, 0, 0), plan_entry(3, 0, 3, 1, 0)};

    // After an odd number of updates
    ring_program(config_of(4'b0101, 3'b010, 4'b0011, 3, 3, 1, 1));
    if (u_ring_master.updates % 2 != 1) ring_program(update_stage_value);
    begin_pass(plan);
    reset_in_traffic(plan, "a reset after an odd number of updates");

    // After an even number of updates
    ring_program(config_of(4'b1110, 3'b001, 4'b1000, 2, 4, 2, 1));
    if (u_ring_master.updates % 2 != 0) ring_program(update_stage_value);
    begin_pass(plan);
    reset_in_traffic(plan, "a reset after an even number of updates");

    // An update made during rst_n takes effect after release
    begin_pass(plan);
    for (int p = 0; p < PORTS; p++) random_traffic(p, 400, 50);
    wait_cycles(200);
    assert_main_reset(0);
    ring_program(config_of(4'b0110, 3'b100, 4'b0101, 4, 2, 3, 0));
    release_main_reset();
    begin_pass(plan);
    for (int p = 0; p < PORTS; p++) random_traffic(p, 300, 50);
    wait_ports_idle();
    end_pass();
  endtask

  task automatic ring_reset_pulse(int cycles);
    @(negedge ring_clk);
    #2.3;
    ring_rst_n = 0;
    update_stage_value = CONFIG_RESET;
    note("ring_rst_n asserted");
    repeat (cycles) @(posedge ring_clk);
    #3.1;
    ring_rst_n = 1;
    note("ring_rst_n released");
  endtask

  task automatic test_reset_ring();
    attachment_plan_t plan [$];
    ring_config_t second;
    ring_config_t third;
    logic [RING_BITS-1:0] unused;
    ring_word_t captured;

    axi_timing(30, 60, 90, 90);
    plan = '{plan_entry(0, 2, 0, 1, 1), plan_entry(1, 1, 1, 0, 1), plan_entry(2, 1, 2, 0, 0), plan_entry(3, 0, 3, 1, 0)};
    ring_program(config_of(4'b1001, 3'b011, 4'b0111, 2, 3, 1, 1));
    begin_pass(plan);
    for (int p = 0; p < PORTS; p++) random_traffic(p, 1200, 50);
    wait_cycles(300);

    // Ring reset alone in mid-traffic; a word shifted in during reset is
    // updated at the first edge that is three ring cycles after release
    second = config_of(4'b0010, 3'b110, 4'b1100, 4, 4, 0, 1);
    fork
      ring_reset_pulse(110);
      begin
        u_ring_master.idle(2);
        u_ring_master.shift(ring_word_of(second), unused);
      end
    join
    u_ring_master.idle(3);
    ring_update_now(second);

    // Shift from the first cycle after release, then update
    third = config_of(4'b1011, 3'b101, 4'b0001, 3, 2, 2, 1);
    ring_reset_pulse(4);
    u_ring_master.shift(ring_word_of(third), unused);
    ring_update_now(third);
    ring_check_status(0);

    // A ring reset leaves the main copy in force; rst_n then reloads the
    // update stage, which holds its reset values
    ring_reset_pulse(3);
    u_ring_master.idle(3);
    u_ring_master.capture();
    u_ring_master.shift(ring_word_of(CONFIG_RESET), unused);
    captured = unused;
    if (captured.config_bits !== CONFIG_RESET)
      fail($sformatf("update stages hold %h after ring_rst_n, expected the reset values %h", captured.config_bits,
                     CONFIG_RESET));
    wait_ports_idle();
    end_pass();
    assert_main_reset(0);
    wait_cycles(10);
    release_main_reset();
    wait_cycles(250);
    begin_pass(plan);
    for (int p = 0; p < PORTS; p++) random_traffic(p, 300, 50);
    wait_ports_idle();
    end_pass();
  endtask

  task automatic test_ring();
    attachment_plan_t plan [$];
    logic [RING_BITS-1:0] captured;
    ring_word_t word;
    longint unsigned refills_low;
    longint unsigned refills_high;
    int stall_low;
    logic [31:0] stall_before;

    // Status after reset, captured without an update
    u_ring_master.capture();
    u_ring_master.shift(ring_word_of(CONFIG_RESET), captured);
    word = captured;
    if (word.error_status != 0 || word.spill_count != 0 || word.refill_count != 0 || word.stall_count != 0)
      fail($sformatf("status after reset %h, expected zeros", captured[RING_BITS-1:21]));
    if (word.config_bits !== CONFIG_RESET)
      fail($sformatf("capture after reset shows configuration %h, expected the reset values %h", word.config_bits,
                     CONFIG_RESET));

    // Reset values in force: attributes and limits on a loading pass
    axi_timing(20, 40, 100, 100);
    plan = '{plan_entry(0, 1, 0, 1, 0), plan_entry(1, 2, 1, 0, 0), plan_entry(2, 1, 2, 0, 0), plan_entry(3, 0, 3, 1, 0)};
    begin_pass(plan);
    sweep_attachment(2, 1);
    sweep_attachment(0, 0);
    for (int page = 0; page < 32; page++) push_read(page % 4, 1, page / 8, owned_quad(page % 4, page % 8, 0));
    wait_ports_idle();
    wait_axi_idle();

    // Traffic on resident pages adds no stall cycles
    ring_read(word);
    stall_before = word.stall_count;
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 300; k++) push_request(p, k % 2, k % 3, 0, owned_quad(p, k % 8, k / 8), random.word());
    wait_ports_idle();
    ring_read(word);
    if (word.stall_count != stall_before)
      fail($sformatf("stall count rose from %0d to %0d on resident pages", stall_before, word.stall_count));

    // Programmed attributes and limits
    ring_program(config_of(4'b1010, 3'b101, 4'b0110, 2, 3, 2, 1));
    stall_low = 0;
    for (int page = 0; page < 8; page++) begin
      longint unsigned start;
      start = cycle;
      push_write(0, 3, 0, quad_xy(page, 2 * page));
      push_read(0, 3, 0, quad_xy(page, 2 * page));
      wait_ports_idle();
      stall_low += int'(cycle - start) / 2 - 12;
    end
    if (stall_low < 1) stall_low = 1;
    ring_check_status(stall_low);

    // The snapshot is taken at the update, not at the capture
    u_ring_master.shift(ring_word_of(update_stage_value), captured);
    refills_low = axi_control.ar_count - ar_at_reset;
    ring_update_now(update_stage_value);
    refills_high = axi_control.ar_count - ar_at_reset;
    for (int page = 0; page < 8; page++) push_read(page % 4, 3, 0, quad_xy(page + 8, 2 * page + 1));
    wait_ports_idle();
    u_ring_master.capture();
    u_ring_master.shift(ring_word_of(update_stage_value), captured);
    word = captured;
    if (axi_control.ar_count - ar_at_reset <= refills_high) fail("no refill between the snapshot and the capture");
    if (64'(word.refill_count) < refills_low || 64'(word.refill_count) > refills_high)
      fail($sformatf("snapshot refill count %0d, expected %0d to %0d at the update (now %0d)", word.refill_count,
                     refills_low, refills_high, axi_control.ar_count - ar_at_reset));

    // Error flag set, cleared through the ring
    push_read(1, 4, 0, 8'h11);
    wait_ports_idle();
    ring_check_status(0);
    ring_clear_errors();
    wait_cycles(60);
    ring_check_status(0);

    // Limits of 0 act as 1; clock gates off change nothing
    ring_program(config_of(4'b0011, 3'b000, 4'b1111, 0, 0, 3, 0));
    axi_control.max_reads_seen = 0;
    axi_control.max_writes_seen = 0;
    for (int p = 0; p < PORTS; p++) random_traffic(p, 400, 60);
    wait_ports_idle();
    note($sformatf("with limits of 0, at most %0d writes and %0d reads outstanding", axi_control.max_writes_seen,
                   axi_control.max_reads_seen));
    ring_program(config_of(4'b0011, 3'b000, 4'b0000, 7, 5, 0, 1));
    end_pass();
    ring_check_status(0);
  endtask

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.938;
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Keep ring_clk off any multiple of the clk period
  initial begin
    ring_clk = 0;
    #3.71;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // Main sequence
  bit bench_ready = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    random = new(seed);
    model = new();
    axi_control = new();
    bench_start();
    $display("[cycle 0] run %s seed %0d clock period %0.3f ns", test_name, seed, period_ns);
    power_on_reset();
    bench_ready = 1;
    if (!(test_name inside {"workload", "random", "evict_hold", "engine_wait", "pass_end", "fault_storm", "descriptors", "return_order", "axi_errors", "reset_main", "reset_ring", "ring", "hold_window"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

  // One process a run, so that each stays small to compile
  initial begin
    wait (bench_ready);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "evict_hold") begin
      test_evict_hold();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "hold_window") begin
      hold_window();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "engine_wait") begin
      test_engine_wait();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "pass_end") begin
      test_pass_end();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "fault_storm") begin
      test_fault_storm();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "descriptors") begin
      test_descriptors();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "return_order") begin
      test_return_order();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "axi_errors") begin
      test_axi_errors();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "reset_main") begin
      test_reset_main();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "reset_ring") begin
      test_reset_ring();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "ring") begin
      test_ring();
      finish_run();
    end
  end

endmodule
