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

  // Build at another bank count only when the build names one, because the
  // sign-off list runs the block at its own parameters
`ifdef TBM_NUM_BANKS
  tbm #(.NUM_BANKS(BANKS)) dut (
`else
  tbm dut (
`endif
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
    int bank;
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

  // Bank grants, read from the responses
  // A read requests its bank from two cycles after it is taken, or from the
  // cycle after its port's previous grant if that is later, and is granted
  // three cycles before its response. The log keeps, for every cycle and
  // bank, the port that won and the ports that waited there.
  longint unsigned taken_cycle [PORTS];
  longint unsigned last_grant [PORTS];
  bit arbitration_log;
  int logged_winner [longint];
  int logged_loss [longint];
  bit logged_urgent [longint];
  bit [PORTS-1:0] logged_waiting [longint];
  int bank_wait_limit;
  longint unsigned bank_watch_from;
  int bank_wait_max;
  int port_loss_max [PORTS];
  bit [PORTS-1:0] bank_watch_ports;
  bit [1:0] weight_change_seen;

  // Ports that read one bank without a break
  int feed_bank [PORTS];
  int feed_attach;
  logic [7:0] feed_quads [BANKS][$];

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
  longint unsigned begin_cycle;

  // Watchdogs and reset bookkeeping
  int progress_limit;
  longint unsigned cycle_limit;
  longint unsigned release_cycle;
  bit watchdog_fired;
  longint unsigned ar_at_reset;
  longint unsigned aw_at_reset;

  // Bursts outstanding at the port, and the limit in force when each
  // address was first presented
  int writes_open;
  int reads_open;
  bit [3:0] write_id_open;
  bit [3:0] read_id_open;
  int read_beats [4];
  bit aw_waiting;
  bit ar_waiting;
  int aw_limit;
  int ar_limit;
  longint unsigned aw_presented;
  longint unsigned ar_presented;
  bit [3:0] read_ids_seen;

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
    writes_open = 0;
    reads_open = 0;
    write_id_open = '0;
    read_id_open = '0;
    read_beats = '{default: 0};
    aw_waiting = 0;
    ar_waiting = 0;
    aw_limit = 2;
    ar_limit = 2;
    aw_presented = 0;
    ar_presented = 0;
    read_ids_seen = '0;
    for (int p = 0; p < PORTS; p++) begin
      taken_cycle[p] = 0;
      last_grant[p] = 0;
      feed_bank[p] = -1;
    end
    arbitration_log = 0;
    bank_wait_limit = 0;
    bank_watch_from = 0;
    bank_wait_max = 0;
    port_loss_max = '{default: 0};
    bank_watch_ports = '1;
    feed_attach = 0;
    update_stage_value = CONFIG_RESET;
    config_now = CONFIG_RESET;
    config_before = CONFIG_RESET;
    settle_until = 0;
    attributes_settling = 0;
  endfunction

  // Checks of figures that hold for eight banks alone
  // At other bank counts each check is counted and its misses printed, and
  // the run goes on.
  int unjudged_checks [string];
  int unjudged_misses [string];

  // The request cycle of a spill read is taken from the reference pass plus
  // the waits before it, which holds while the engine's requests at one bank
  // are at least three cycles apart, as at eight banks
  localparam string SPILL_INFERENCE = "spill read waits against the reference pass";

  function automatic void figure_check(bit met, string figure, string message);
    if (EIGHT_BANK_FIGURES) begin
      if (!met) fail(message);
      return;
    end
    if (!unjudged_checks.exists(figure)) begin
      unjudged_checks[figure] = 0;
      unjudged_misses[figure] = 0;
    end
    unjudged_checks[figure]++;
    if (!met) begin
      unjudged_misses[figure]++;
      if (unjudged_misses[figure] <= 3) note($sformatf("not judged at %0d banks: %s", BANKS, message));
    end
  endfunction

  function automatic void finish_run();
    foreach (unjudged_checks[figure])
      $display("NOT JUDGED %s: given for eight banks only, %0d of %0d checks at %0d banks beyond it", figure,
               unjudged_misses[figure], unjudged_checks[figure], BANKS);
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

  function automatic longint unsigned bank_request_start(int port, expected_read_t entry);
    return entry.accepted + 2 > last_grant[port] + 1 ? entry.accepted + 2 : last_grant[port] + 1;
  endfunction

  function automatic void read_granted(int port, expected_read_t entry);
    longint unsigned grant;
    longint unsigned start;
    int wait_cycles;
    grant = cycle - 3;
    start = bank_request_start(port, entry);
    last_grant[port] = grant;
    if (entry.bank < 0 || grant < start) return;
    wait_cycles = int'(grant - start);
    if (bank_wait_limit > 0 && bank_watch_ports[port] && entry.accepted >= bank_watch_from) begin
      if (wait_cycles > bank_wait_max) bank_wait_max = wait_cycles;
      if (wait_cycles > port_loss_max[port]) port_loss_max[port] = wait_cycles;
      if (wait_cycles > bank_wait_limit)
        fail($sformatf("port %0d read accepted at cycle %0d lost %0d cycles at bank %0d, above %0d", port, entry.accepted,
                       wait_cycles, entry.bank, bank_wait_limit));
    end
    if (arbitration_log) begin
      logged_winner[longint'(grant) * BANKS + entry.bank] = port;
      logged_loss[longint'(grant) * BANKS + entry.bank] = wait_cycles;
      for (longint unsigned t = start; t <= grant; t++) logged_waiting[longint'(t) * BANKS + entry.bank][port] = 1'b1;
    end
  endfunction

  // The limit that binds an address first presented at this edge
  // An address registered at the latest load edge, four clk edges after the
  // ring edge, is first seen one edge later, so the old value binds up to
  // and including settle_until.
  function automatic int limit_in_force(bit read);
    int limit_now;
    int limit_before;
    limit_now = limit_of(read ? config_now.refill_limit : config_now.spill_limit);
    limit_before = limit_of(read ? config_before.refill_limit : config_before.spill_limit);
    if (cycle <= settle_until && limit_before > limit_now) return limit_before;
    return limit_now;
  endfunction

  // Count the bursts that have their address transferred and no response,
  // responses first at a shared edge; beats and responses on an ID with
  // nothing outstanding are stray and ignored
  function automatic void limit_watch();
    if (!rst_n) begin
      writes_open = 0;
      reads_open = 0;
      write_id_open = '0;
      read_id_open = '0;
      read_beats = '{default: 0};
      aw_waiting = 0;
      ar_waiting = 0;
      return;
    end
    if (m_axi_bvalid && m_axi_bready && write_id_open[m_axi_bid]) begin
      write_id_open[m_axi_bid] = 0;
      writes_open--;
    end
    if (m_axi_rvalid && m_axi_rready && read_id_open[m_axi_rid]) begin
      read_beats[m_axi_rid]++;
      if (read_beats[m_axi_rid] == 16) begin
        read_id_open[m_axi_rid] = 0;
        read_beats[m_axi_rid] = 0;
        reads_open--;
      end
    end
    if (m_axi_awvalid && !aw_waiting) begin
      aw_limit = limit_in_force(0);
      aw_presented = cycle;
    end
    if (m_axi_arvalid && !ar_waiting) begin
      ar_limit = limit_in_force(1);
      ar_presented = cycle;
    end
    if (m_axi_awvalid && m_axi_awready) begin
      write_id_open[m_axi_awid] = 1;
      writes_open++;
      if (checks_on && writes_open > aw_limit)
        fail($sformatf("write burst to %h taken with %0d outstanding, above the spill limit of %0d in force when it was presented at cycle %0d",
                       m_axi_awaddr, writes_open, aw_limit, aw_presented));
    end
    if (m_axi_arvalid && m_axi_arready) begin
      read_id_open[m_axi_arid] = 1;
      read_beats[m_axi_arid] = 0;
      read_ids_seen[m_axi_arid] = 1;
      reads_open++;
      if (checks_on && reads_open > ar_limit)
        fail($sformatf("read burst from %h taken with %0d outstanding, above the refill limit of %0d in force when it was presented at cycle %0d",
                       m_axi_araddr, reads_open, ar_limit, ar_presented));
    end
    aw_waiting = m_axi_awvalid && !m_axi_awready;
    ar_waiting = m_axi_arvalid && !m_axi_arready;
  endfunction

  // Cycle monitor and drivers
  always @(posedge clk) begin
    cycle++;
    attributes_settling <= cycle < settle_until;
    if (cycle >= settle_until) begin
      axi_control.spill_limit = limit_of(config_now.spill_limit);
      axi_control.refill_limit = limit_of(config_now.refill_limit);
    end
    limit_watch();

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
                                                                                     port_current[p].quad),
                                    bank: legal ? bank_of(port_current[p].attach, port_current[p].sample,
                                                          port_current[p].quad) : -1});
            accepted_reads++;
          end
          accepted_total++;
          taken_cycle[p] = cycle;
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
            read_granted(p, entry);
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
          begin_cycle = cycle;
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
          if (bank_wait_limit > 0 && bank_watch_ports[p] && expected[p].size() != 0 &&
              expected[p][0].accepted >= bank_watch_from && expected[p][0].bank >= 0 &&
              cycle > bank_request_start(p, expected[p][0]) + longint'(bank_wait_limit) + 3)
            stop_on_watchdog($sformatf("port %0d read accepted at cycle %0d has waited at bank %0d for more than %0d cycles",
                                       p, expected[p][0].accepted, expected[p][0].bank, bank_wait_limit));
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

    // Keep the fed ports reading their bank
    for (int p = 0; p < PORTS; p++)
      if (feed_bank[p] >= 0 && port_queue[p].size() < 3)
        push_read(p, feed_attach, 0, feed_quads[feed_bank[p]][random.below(feed_quads[feed_bank[p]].size())]);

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

  // Offer an access from every port, so that each is presented in the first
  // cycle after the reset ends
  int offers_checked;

  function automatic void offer_every_port();
    for (int p = 0; p < PORTS; p++)
      if (!port_presenting[p] && port_queue[p].size() == 0) push_read(p, 0, 0, owned_quad(p, 0, 0));
  endfunction

  task automatic offers_after_release(string label);
    @(posedge clk);
    if (req_valid !== '1) fail($sformatf("ports %b offer no access in the first cycle after %s", ~req_valid, label));
    else begin
      offers_checked++;
      note($sformatf("every port offers an access in the first cycle after %s", label));
    end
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

  // Capture the update stages without updating them first
  task automatic ring_capture_check(ring_config_t expected_config, string label);
    logic [RING_BITS-1:0] captured;
    ring_word_t word;
    u_ring_master.capture();
    u_ring_master.shift(ring_word_of(update_stage_value), captured);
    word = captured;
    if (word.config_bits !== expected_config)
      fail($sformatf("ring captured %h %s, expected %h", word.config_bits, label, expected_config));
    else note($sformatf("ring captured limits %0d and %0d %s", word.config_bits.spill_limit, word.config_bits.refill_limit,
                        label));
  endtask

  // Count the outstanding bursts against the limits in force
  // Eight loaded pages are refilled at op 1 and stored at pass end against
  // slow responses, which fills both limits.
  task automatic limit_probe(int spill_expected, int refill_expected, string label);
    attachment_plan_t plan [$];
    axi_timing(60, 80, 100, 100);
    axi_control.max_reads_seen = 0;
    axi_control.max_writes_seen = 0;
    plan = '{plan_entry(0, 0, 0, 1, 1)};
    begin_pass(plan);
    sweep_attachment(0, 1);
    wait_ports_idle();
    end_pass();
    note($sformatf("%s: at most %0d write and %0d read bursts outstanding", label, axi_control.max_writes_seen,
                   axi_control.max_reads_seen));
    if (axi_control.max_writes_seen != spill_expected)
      fail($sformatf("%s: at most %0d write bursts outstanding, expected %0d", label, axi_control.max_writes_seen,
                     spill_expected));
    if (axi_control.max_reads_seen != refill_expected)
      fail($sformatf("%s: at most %0d read bursts outstanding, expected %0d", label, axi_control.max_reads_seen,
                     refill_expected));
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

  // Pick a size for the build's bank count, so that a plan fills the pool
  // as far as it does at eight banks
  function automatic int by_banks(int six, int eight, int ten);
    if (BANKS == 6) return six;
    if (BANKS == 10) return ten;
    return eight;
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
  // At six and ten banks the groups that hold a page's remainder quads can
  // meet in a bank, so they are left out.
  function automatic void workload_round(int attachments [$], int write_percent);
    foreach (attachments[k])
      for (int sample = 0; sample < (1 << model.slot[attachments[k]].log2_samples); sample++)
        for (int group = 0; group < 64; group++)
          for (int p = 0; p < PORTS && !remainder_quad(quad_xy(2 * (group % 8), 2 * (group / 8) + 1)); p++) begin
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
    figure_check(rate >= 3980, "pixel access rate", $sformatf("%0d accesses per 1000 cycles, below 3980", rate));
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
    plans[0] = '{plan_entry(0, 2, 0, 0, 0), plan_entry(1, by_banks(1, 1, 2), 1, 1, 0), plan_entry(2, 1, 2, 0, 1),
                 plan_entry(3, 0, 3, 1, 1), plan_entry(4, 0, 4, 0, 0)};
    plans[1] = '{plan_entry(0, 1, 3, 1, 1), plan_entry(1, 2, 0, 0, 0), plan_entry(2, 0, 5, 1, 0), plan_entry(3, 1, 1, 0, 1),
                 plan_entry(4, 1, 2, 0, 0)};
    plans[2] = '{plan_entry(0, 2, 2, 0, 1), plan_entry(1, 2, 2, 1, 0), plan_entry(4, by_banks(1, 1, 2), 2, 1, 1)};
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
    plan = '{plan_entry(0, by_banks(1, 2, 2), 0, 0, 0), plan_entry(1, 2, 1, 0, 1), plan_entry(2, 0, 7, 1, 1)};
    if (BANKS == 10) plan.push_front(plan_entry(3, 1, 0, 0, 0));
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
    victim_choice(1, 0, 1);
    victim_choice(2, 12, 0);
    victim_choice(0, 13, 0);
    victim_choice(3, 14, 0);
    hold_window();
    spill_readback();
    spill_refill();
  endtask

  // Victim choice in the lowest plane
  // The plane holds pages 0 to 7 at op 1 and faults in the rest one at a
  // time. Its pages are zero-filled and none is faulted twice, so every
  // victim is written out and the write address names it.
  int victim_attach;
  bit victim_resident [32];
  bit victim_referenced [32];
  int victim_fresh [$];
  int victim_last;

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
    return victim_fresh.pop_front();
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
    victim_last = page;
    if (full_lap) victim_referenced = '{default: 0};
  endtask

  task automatic victim_filled(int page);
    victim_resident[page] = 1;
    victim_referenced[page] = 1;
  endtask

  // Every page referenced, so one fault clears them all and evicts one
  // With predict set, the search must come round to the first resident page
  // after the last victim.
  task automatic victim_clear_round(int port, bit predict = 0);
    longint unsigned writes_before;
    int fresh;
    int expected_page;
    expected_page = -1;
    for (int k = 1; k <= 32 && predict && expected_page < 0; k++)
      if (victim_resident[(victim_last + k) % 32]) expected_page = (victim_last + k) % 32;
    victim_touch(-1, -1, '1);
    writes_before = axi_control.aw_count;
    fresh = next_fresh();
    push_read(port, victim_attach, fresh / 8, victim_quad(fresh, 1));
    wait_ports_idle();
    wait_axi_idle();
    if (axi_control.aw_count != writes_before + 1)
      fail($sformatf("%0d pages written out for one fault", axi_control.aw_count - writes_before));
    else if (expected_page >= 0 && victim_page() != expected_page)
      fail($sformatf("victim page %0d with every page referenced, but page %0d is the first after the last victim",
                     victim_page(), expected_page));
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

  // Run the rounds on one plane, the others taking all frames but eight
  // Page 30 joins the plane early and waits in a skid buffer in the first
  // held round. With page_31 set, page 31 joins next, and the following
  // round passes its referenced bit before the only unreferenced page.
  task automatic victim_choice(int plane, int keep_start, bit page_31);
    attachment_plan_t plan [$];
    int others [$];

    axi_timing(6, 12, 100, 100);
    for (int a = 0; a < 4; a++) if (a != plane) others.push_back(a);
    plan = '{plan_entry(others[0], by_banks(1, 2, 2), 0, 0, 0), plan_entry(others[1], by_banks(1, 1, 2), 1, 0, 0),
             plan_entry(others[2], 0, 2, 0, 0), plan_entry(plane, 2, 7, 0, 0)};
    begin_pass(plan);
    victim_attach = plane;
    for (int page = 0; page < 32; page++) begin
      victim_resident[page] = page < 8;
      victim_referenced[page] = 0;
    end
    victim_fresh = '{8, 9, 30};
    if (page_31) victim_fresh.push_back(31);
    for (int page = 10; page < 30; page++) victim_fresh.push_back(page);

    // Faulting ports two apart in turn, so that one port's queued fault is
    // looked up again after the other's capture
    victim_clear_round(0);
    victim_keep_round(2, 3);
    victim_clear_round(0);
    if (page_31) begin
      victim_clear_round(3);
      victim_behind_round(1);
    end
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

  // Keep one page unreferenced just behind the last victim, so that the
  // search passes every other page of the plane before it
  task automatic victim_behind_round(int port);
    int start;
    start = -1;
    for (int k = 1; k <= 32 && start < 0; k++)
      if (victim_resident[(victim_last + 32 - k) % 32] && !victim_referenced[(victim_last + 32 - k) % 32])
        start = (victim_last + 32 - k) % 32;
    if (start < 0) fail("no unreferenced page left in the lowest plane");
    else victim_keep_round(port, start);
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

    // Fill the pool, with pages 0 to 7 of plane 3 and none of plane 4
    axi_timing(6, 12, 100, 100);
    plan = '{plan_entry(0, by_banks(1, 2, 2), 0, 0, 0), plan_entry(1, by_banks(1, 1, 2), 1, 0, 0), plan_entry(2, 0, 2, 0, 0),
             plan_entry(3, 1, 6, 0, 0), plan_entry(4, 0, 7, 0, 0)};
    begin_pass(plan);

    // Let the zero fills of op 1 finish, about 21 cycles a frame
    wait_cycles(by_banks(1500, 1500, 2000));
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
    plan = '{plan_entry(0, by_banks(1, 2, 2), 0, 0, 0), plan_entry(2, by_banks(1, 1, 2), 1, 0, 0), plan_entry(3, 0, 2, 0, 0),
             plan_entry(4, 0, 3, 1, 0), plan_entry(1, 1, 7, 1, 0)};
    begin_pass(plan);
    for (int page = 0; page < 16; page++) begin
      int second;
      int third;
      logic [7:0] quad;
      longint unsigned writes_before;
      second = (page + 5) % 16;
      third = (page + 10) % 16;
      quad = owned_quad(0, page % 8, page % 8);

      // Bring the page in and write it, with port 0's read as the fence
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

  // Spill a written page of a plane without load and fault it back
  // Page 18 of plane 3 has no copy in memory until its spill, so only its
  // in_memory bit makes the second fault refill it instead of zero-filling it.
  task automatic spill_refill();
    attachment_plan_t plan [$];
    logic [7:0] quad;
    logic [39:0] page_address;
    longint unsigned writes_before;

    axi_timing(6, 12, 100, 100);
    plan = '{plan_entry(0, by_banks(1, 2, 2), 0, 0, 0), plan_entry(1, by_banks(1, 1, 2), 1, 0, 0), plan_entry(2, 0, 2, 0, 0),
             plan_entry(4, 0, 3, 1, 0), plan_entry(3, 2, 7, 0, 0)};
    begin_pass(plan);
    page_address = base_of(pass_number, 3) + 40'(18 * 512);
    quad = owned_quad(0, 2, 1);

    // Fault page 18 in with a write, then evict it with a fault on page 19
    push_write(0, 3, 2, quad);
    push_read(0, 3, 2, quad);
    wait_ports_idle();
    writes_before = axi_control.aw_count;
    push_read(1, 3, 2, owned_quad(1, 3, 1));
    wait_ports_idle();
    wait_axi_idle();
    if (axi_control.aw_count != writes_before + 1 || axi_control.last_aw_address != page_address)
      fail($sformatf("fault on page 19 of plane 3 wrote %0d pages, the last at %h, expected page 18 at %h",
                     axi_control.aw_count - writes_before, axi_control.last_aw_address, page_address));

    // Read it back through a refill
    push_read(0, 3, 2, quad);
    wait_ports_idle();
    note("page 18 of plane 3 written, spilled and refilled");
    end_pass();
  endtask

  task automatic test_engine_wait();
    attachment_plan_t plan [$];
    logic [7:0] bank2_quads [$];
    logic [7:0] bank3_quads [$];

    progress_limit = 2500;
    axi_timing(6, 20, 100, 100);
    plan = '{plan_entry(0, by_banks(1, 2, 2), 0, 0, 0), plan_entry(1, by_banks(1, 1, 2), 1, 0, 0), plan_entry(2, 1, 2, 0, 1),
             plan_entry(3, 0, 3, 1, 1)};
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
        push_request(0, k % 2, 0, 0, bank2_quads[(2 * k) % bank2_quads.size()], random.word());
        push_request(1, k % 2, 0, 0, bank2_quads[(2 * k + 1) % bank2_quads.size()], random.word());
        push_request(2, k % 2, 0, 0, bank3_quads[(2 * k) % bank3_quads.size()], random.word());
        push_request(3, k % 2, 0, 0, bank3_quads[(2 * k + 1) % bank3_quads.size()], random.word());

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
    bank_turns(0, 3, 0);
    bank_turns(1, 3, 0);
    bank_turns(1, 0, 3);
    for (int up = 0; up < 2; up++)
      figure_check(weight_change_seen[up], SPILL_INFERENCE,
                   $sformatf("no spill read met a weight change from %0d to %0d", up ? 0 : 3, up ? 3 : 0));
    refill_turns();
    fill_losses(0);
    fill_losses(1);
  endtask

  // Refill a loaded page into every frame at op 1 from a fast memory while the ports wait
  // on them in allocation order, and bound each complete burst's wait
  task automatic refill_turns();
    attachment_plan_t plan [$];
    int next_port;

    ring_program(config_of(3, 0, 0, 4, 4, 0, 1));
    axi_timing(6, 6, 100, 100);
    plan = '{plan_entry(0, by_banks(1, 2, 2), 0, 1, 0), plan_entry(1, by_banks(1, 1, 2), 1, 1, 0), plan_entry(2, 0, 2, 1, 0),
             plan_entry(3, 0, 3, 1, 0)};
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
    if (refill_bursts != FRAMES) fail($sformatf("%0d refill bursts for %0d loaded pages", refill_bursts, FRAMES));
    if (refill_measured != refill_bursts)
      fail($sformatf("%0d of %0d refill waits measured", refill_measured, refill_bursts));
    end_pass();
  endtask

  // Engine grants at one bank, read from the ports
  // While every watched port waits at a bank, a cycle in which none of them
  // is granted there belongs to the engine. The reference pass puts one port
  // on the bank, which never delays the engine, and a contended pass repeats
  // it with every free port on the bank. The fills of op 1 must then take the
  // bank in the same cycles in both passes, and each spill read must wait as
  // the round robin and the weight give.
  localparam int FILL_START = 300;
  localparam int FILL_WINDOW = 200;
  localparam int SPILL_FAULTS = 24;
  localparam int WEIGHT_FAULTS = 2;

  // The load of an update falls on one of the four clk edges after its ring
  // edge, and the new weight holds from the arbitration after the load.
  localparam int LANDING_FIRST = 2;
  localparam int LANDINGS = 4;

  int fill_reference [longint];
  int spill_reference [SPILL_FAULTS + WEIGHT_FAULTS][$];
  int spill_reads;
  int spill_read_waits;
  int spill_read_wait_max;
  bit [BANKS-1:0] spill_turn_seen;
  bit [BANKS-1:0] spill_urgent_seen;
  bit [BANKS-1:0] urgent_turn_seen;
  int urgent_turns;
  int port_turns;
  int kept_turns;
  int spill_loss_max [PORTS];

  function automatic bit judged(longint unsigned t, int bank, bit [PORTS-1:0] watched);
    longint key;
    key = longint'(t) * BANKS + bank;
    return logged_waiting.exists(key) && (logged_waiting[key] & watched) == watched;
  endfunction

  function automatic bit engine_granted(longint unsigned t, int bank);
    return !logged_winner.exists(longint'(t) * BANKS + bank);
  endfunction

  function automatic int winner_at(longint unsigned t, int bank);
    longint key;
    key = longint'(t) * BANKS + bank;
    return logged_winner.exists(key) ? logged_winner[key] : ENGINE;
  endfunction

  // Round-robin position for the arbitration of cycle t, or -1 where the log
  // cannot tell. A port grant sets it, and an engine grant moves it to the
  // engine only in the engine's turn and without urgency. An engine grant out
  // of turn was urgent. Where the bench cannot tell whether a grant in the
  // engine's turn was urgent, it counts as urgent: while the same ports wait,
  // the next port is the same either way.
  function automatic int position_at(longint unsigned t, int bank, bit [PORTS-1:0] watched);
    longint unsigned last;
    int position;
    last = t - 1;
    while (!logged_winner.exists(longint'(last) * BANKS + bank)) begin
      if (last == 0 || !judged(last, bank, watched) || t - last > 4) return -1;
      last--;
    end
    position = logged_winner[longint'(last) * BANKS + bank];
    for (longint unsigned u = last + 1; u < t; u++) begin
      longint key;
      bit urgent;
      key = longint'(u) * BANKS + bank;
      urgent = rotation_winner(position, watched, 1) != ENGINE || !logged_urgent.exists(key) || logged_urgent[key];
      position = position_after(position, ENGINE, urgent);
    end
    return position;
  endfunction

  // First of the given ports after a position in the round robin
  function automatic int next_in_turn(int position, bit [PORTS-1:0] ports);
    int start;
    start = position == ENGINE ? 0 : position + 1;
    for (int k = 0; k < PORTS; k++)
      if (ports[(start + k) % PORTS]) return (start + k) % PORTS;
    return -1;
  endfunction

  // Ports granted in turn while they all wait at the bank
  // A grant right after an engine grant that kept the position is counted
  // where a restart at port 0 would have picked another port.
  function automatic void check_port_turn(longint unsigned t, int bank, bit [PORTS-1:0] watched);
    int position;
    int expected_port;
    if (engine_granted(t, bank)) return;
    position = position_at(t, bank, watched);
    if (position < 0) return;
    expected_port = next_in_turn(position, watched);
    port_turns++;
    if (engine_granted(t - 1, bank) && expected_port != next_in_turn(ENGINE, watched)) kept_turns++;
    if (winner_at(t, bank) != expected_port)
      fail($sformatf("bank %0d granted port %0d in cycle %0d with the round robin at %s, expected port %0d", bank,
                     winner_at(t, bank), t, winner_name(position), expected_port));
  endfunction

  function automatic string move_name(bit write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic string winner_name(int winner);
    if (winner == ENGINE) return "the engine";
    return $sformatf("port %0d", winner);
  endfunction

  function automatic void feed_ports(bit [PORTS-1:0] ports, int bank);
    for (int p = 0; p < PORTS; p++) feed_bank[p] = ports[p] ? bank : -1;
  endfunction

  // A quad of a page of plane 4 outside the watched bank
  function automatic logic [7:0] spill_quad(int page, int bank);
    for (int q = 0; q < 32; q++)
      if (bank_of(4, 0, {3'(page), 5'(q)}) >= 0 && bank_of(4, 0, {3'(page), 5'(q)}) != bank) return {3'(page), 5'(q)};
    return '0;
  endfunction

  // Compare the grants of one fault with the reference, read by read
  // A read's request comes as late as in the reference plus the waits before
  // it, since the engine moves one entry after another. Where the weight
  // changes during the fault, each read must fit one landing of the update,
  // the same for every read.
  task automatic check_spill_waits(int fault, int bank, longint unsigned fault_cycle, int grants [$],
                                   bit [PORTS-1:0] watched, int weight_before, int weight_after,
                                   longint unsigned update_cycle);
    int reference [$];
    int moves;
    int reads;
    int delay;
    bit [LANDINGS-1:0] landings;
    int met;
    string requests;
    string waited;
    reference = spill_reference[fault];
    // Eight banks take four beats of every page at each bank. At six and ten
    // the count follows the frame, which the reference pass shares.
    moves = EIGHT_BANK_FIGURES ? 8 : reference.size();
    if (grants.size() != moves || reference.size() != moves || moves == 0 || moves % 2 != 0) begin
      fail($sformatf("fault %0d: %0d engine grants at bank %0d, %0d in the reference, expected %0d reads and writes",
                     fault, grants.size(), bank, reference.size(), moves));
      return;
    end
    reads = moves / 2;
    delay = 0;
    landings = '1;
    met = 0;
    requests = "";
    waited = "";
    foreach (reference[j]) begin
      longint unsigned request;
      int position;
      int expected_wait;
      int measured;
      request = fault_cycle + longint'(reference[j] + delay);
      position = position_at(request, bank, watched);
      measured = grants[j] - reference[j] - delay;
      if (position < 0) fail($sformatf("fault %0d: no round-robin position known at bank %0d in cycle %0d", fault, bank, request));
      else begin
        int turn;
        bit [LANDINGS-1:0] fits;
        turn = engine_turn(position, watched);
        if (fault < SPILL_FAULTS && j < reads && turn > 0 && turn <= 4 - weight_before) spill_turn_seen[bank] = 1;
        if (fault < SPILL_FAULTS && j < reads && turn > 4 - weight_before) spill_urgent_seen[bank] = 1;

        // Weight in force for the whole wait, or one landing of the update
        // A read meets the change when the landings give it different waits.
        expected_wait = engine_wait(j >= reads, weight_before, position, watched);
        fits = '0;
        if (j >= reads || weight_before == weight_after) fits = measured == expected_wait ? '1 : '0;
        else begin
          bit differs;
          differs = 0;
          for (int k = 0; k < LANDINGS; k++) begin
            int landed;
            landed = read_wait_across(turn, weight_before, weight_after,
                                      int'(longint'(update_cycle) + LANDING_FIRST + k - longint'(request)));
            fits[k] = measured == landed;
            if (landed != read_wait_across(turn, weight_before, weight_after,
                                           int'(longint'(update_cycle) + LANDING_FIRST - longint'(request))))
              differs = 1;
          end
          if (differs) met++;
          requests = {requests, $sformatf(" %0d", longint'(request) - longint'(update_cycle))};
          waited = {waited, $sformatf(" %0d", measured)};
        end
        if (fits == '0 && weight_before == weight_after)
          figure_check(0, SPILL_INFERENCE, $sformatf("fault %0d: engine %s %0d at bank %0d, requested in cycle %0d with the round robin at %s, waited %0d cycles, expected %0d",
                         fault, move_name(j >= reads), j % reads, bank, request, winner_name(position), measured, expected_wait));
        else if (fits == '0)
          figure_check(0, SPILL_INFERENCE, $sformatf("fault %0d: engine %s %0d at bank %0d, requested in cycle %0d with the round robin at %s, waited %0d cycles, which no landing of the weight change from %0d to %0d after cycle %0d gives",
                         fault, move_name(j >= reads), j % reads, bank, request, winner_name(position), measured, weight_before,
                         weight_after, update_cycle));
        landings &= fits;
        if (j >= reads || measured < turn || weight_before == weight_after)
          logged_urgent[longint'(fault_cycle + longint'(grants[j])) * BANKS + bank] =
            j >= reads || measured < turn || measured >= 4 - weight_before;

        // The port after an urgent read is the one after the last round-robin winner
        if (j < reads && measured < turn) begin
          longint unsigned next;
          int kept;
          int expected_port;
          next = fault_cycle + longint'(grants[j]) + 1;
          kept = position_at(next, bank, watched);
          expected_port = next_in_turn(kept, watched);
          if (!engine_granted(next, bank) && kept >= 0) begin
            urgent_turns++;
            if (expected_port != next_in_turn(ENGINE, watched)) urgent_turn_seen[bank] = 1;
            figure_check(winner_at(next, bank) == expected_port, SPILL_INFERENCE,
                         $sformatf("fault %0d: bank %0d granted port %0d after an urgent engine read with the round robin at %s, expected port %0d",
                                   fault, bank, winner_at(next, bank), winner_name(kept), expected_port));
          end
        end
      end
      if (j < reads) begin
        spill_reads++;
        spill_read_waits += measured;
        if (measured > spill_read_wait_max) spill_read_wait_max = measured;
      end
      delay += measured;
    end
    if (weight_before != weight_after) begin
      note($sformatf("fault %0d: weight %0d to %0d at bank %0d, reads requested%s cycles after the update edge waited%s, %0d met the change, landings %b fit",
                     fault, weight_before, weight_after, bank, requests, waited, met, landings));
      figure_check(landings != '0, SPILL_INFERENCE,
                   $sformatf("fault %0d: no single landing of the weight change fits every read at bank %0d", fault, bank));
      if (met > 0) weight_change_seen[weight_after > weight_before] = 1;
    end
  endtask

  // A port's loss run behind engine reads alone, within the bound of the
  // weight in force
  task automatic check_spill_losses(int fault, int bank, longint unsigned fault_cycle, longint unsigned done_cycle,
                                    int grants [$], int weight);
    for (longint unsigned t = fault_cycle; t < done_cycle - 3; t++) begin
      longint key;
      int port;
      int loss;
      bit writes;
      key = longint'(t) * BANKS + bank;
      if (!logged_winner.exists(key)) continue;
      port = logged_winner[key];
      loss = logged_loss[key];
      writes = 0;
      foreach (grants[j])
        if (j >= grants.size() / 2 && fault_cycle + longint'(grants[j]) + longint'(loss) >= t &&
            fault_cycle + longint'(grants[j]) < t)
          writes = 1;
      if (writes) continue;
      if (loss > spill_loss_max[port]) spill_loss_max[port] = loss;
      if (loss > read_loss_limit(weight))
        fail($sformatf("fault %0d: port %0d lost %0d cycles in a row at bank %0d behind engine reads at weight %0d, above %0d",
                       fault, port, loss, bank, weight, read_loss_limit(weight)));
    end
  endtask

  // Cycles from the push of a fault to its taking
  localparam int FAULT_TAKE_DELAY = 2;

  bit spill_updated;

  task automatic spill_update_at(int periods, ring_config_t next);
    repeat (periods - 1) @(posedge ring_clk);
    ring_update_now(next);
    spill_updated = 1;
  endtask

  task automatic bank_turns(bit contended, int fill_weight, int spill_weight);
    attachment_plan_t plan [$];
    ring_config_t later;
    logic [RING_BITS-1:0] unused;
    bit [PORTS-1:0] fill_ports;
    bit [PORTS-1:0] spill_ports;
    longint unsigned anchor;
    int compared;
    int engine_grants;
    int mismatches;
    int fill_wait_max;
    longint unsigned refills_before;
    int weight;

    // Fixed memory latency and no reordering, so that both passes see the
    // same bursts
    axi_timing(20, 20, 100, 100);
    axi_control.reorder = 0;
    axi_control.interleave = 0;
    ring_program(config_of(3, 0, 0, 4, 4, fill_weight, 1));
    later = config_of(3, 0, 0, 4, 4, spill_weight, 1);
    u_ring_master.shift(ring_word_of(later), unused);
    fill_ports = contended ? 4'b1111 : 4'b0010;
    spill_ports = contended ? 4'b1110 : 4'b0010;

    // Pool full, plane 1 refilled, plane 4 absent; the ports read page 0 of
    // plane 0, which fills first
    plan = '{plan_entry(0, 0, 0, 0, 0), plan_entry(1, by_banks(1, 2, 2), 1, 1, 0), plan_entry(2, by_banks(1, 1, 2), 2, 0, 0),
             plan_entry(3, 0, 3, 0, 0), plan_entry(4, 0, 7, 0, 0)};
    feed_plane_zero();
    logged_winner.delete();
    logged_loss.delete();
    logged_urgent.delete();
    logged_waiting.delete();
    refills_before = axi_control.ar_count;
    port_turns = 0;
    kept_turns = 0;
    begin_pass(plan);
    anchor = begin_cycle;

    // Read each bank in turn during the fills, and change the weight halfway
    while (cycle < anchor + FILL_START) @(posedge clk);
    arbitration_log = 1;
    bank_watch_from = cycle;
    bank_watch_ports = fill_ports;
    bank_wait_max = 0;
    bank_wait_limit = contended ? BANK_WAIT_LIMIT : 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      feed_ports(fill_ports, bank);
      if (bank == BANKS / 2) fork ring_update_now(later); join_none
      while (cycle < anchor + FILL_START + longint'((bank + 1) * FILL_WINDOW)) @(posedge clk);
    end
    feed_ports('0, 0);
    wait_ports_idle();
    bank_wait_limit = 0;
    fill_wait_max = bank_wait_max;

    // Compare every cycle that both passes judged
    compared = 0;
    engine_grants = 0;
    mismatches = 0;
    foreach (logged_waiting[key]) begin
      longint unsigned t;
      int bank;
      longint offset_key;
      t = longint'(key / BANKS);
      bank = int'(key % BANKS);
      if (!judged(t, bank, fill_ports)) continue;
      offset_key = (longint'(t) - longint'(anchor)) * BANKS + bank;
      if (contended) check_port_turn(t, bank, fill_ports);
      if (!contended) fill_reference[offset_key] = engine_granted(t, bank);
      else if (fill_reference.exists(offset_key)) begin
        compared++;
        engine_grants += engine_granted(t, bank);
        if (engine_granted(t, bank) != fill_reference[offset_key]) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("bank %0d, cycle %0d after op 1: engine grant %0d with four ports waiting, %0d with one",
                           bank, t - anchor, engine_granted(t, bank), fill_reference[offset_key]));
        end
      end
    end
    if (contended) begin
      note($sformatf("fills at weight %0d then %0d: %0d cycles compared, %0d engine writes, %0d differ, longest port wait %0d cycles",
                     fill_weight, spill_weight, compared, engine_grants, mismatches, fill_wait_max));
      note($sformatf("fills at weight %0d then %0d: %0d port grants in turn, %0d after an engine grant that kept the round robin",
                     fill_weight, spill_weight, port_turns, kept_turns));
      if (mismatches > 4) fail($sformatf("%0d cycles of the fills differ from the reference", mismatches));
      if (engine_grants < 100) fail($sformatf("only %0d engine writes seen during the fills", engine_grants));
    end

    // Read every page, which waits for the last fill
    for (int a = 0; a < 4; a++)
      for (int page = 0; page < model.pages(a); page++)
        push_read(page % PORTS, a, page / 8, owned_quad(page % PORTS, page % 8, 0));
    wait_ports_idle();
    wait_axi_idle();
    if (axi_control.ar_count != refills_before + longint'(model.pages(1)))
      fail($sformatf("%0d refills for %0d loaded pages", axi_control.ar_count - refills_before, model.pages(1)));

    // The first fault takes a page of plane 3, the later ones the only page
    // of plane 4, which is dirty. Each bank sees three faults with the same
    // pages, each one cycle later against the ports' round robin, which the
    // staggered start of the ports fixes; pages come back by refill from the
    // eighth fault on. The last faults change the weight and back again while
    // a read can wait, with the update edge placed against the reference.
    push_write(0, 4, 0, spill_quad(0, -1));
    push_read(0, 4, 0, spill_quad(0, -1));
    wait_ports_idle();
    wait_axi_idle();
    spill_reads = 0;
    spill_read_waits = 0;
    spill_read_wait_max = 0;
    spill_turn_seen = '0;
    spill_urgent_seen = '0;
    urgent_turn_seen = '0;
    urgent_turns = 0;
    spill_loss_max = '{default: 0};
    port_turns = 0;
    kept_turns = 0;
    bank_watch_from = cycle;
    bank_watch_ports = spill_ports;
    bank_wait_limit = contended ? BANK_WAIT_LIMIT : 0;
    weight = spill_weight;
    for (int fault = 0; fault < SPILL_FAULTS + WEIGHT_FAULTS; fault++) begin
      int bank;
      int page;
      int weight_after;
      logic [7:0] quad;
      longint unsigned fault_cycle;
      longint unsigned done_cycle;
      longint unsigned update_cycle;
      int grants [$];
      bank = fault % BANKS;
      page = (fault + 1) % 8;
      quad = spill_quad(page, bank);
      weight_after = fault < SPILL_FAULTS ? weight : 3 - weight;
      if (contended && weight_after != weight) u_ring_master.shift(ring_word_of(config_of(3, 0, 0, 4, 4, weight_after, 1)), unused);
      for (int p = 1; p < PORTS; p++) begin
        if (spill_ports[p]) feed_bank[p] = bank;
        @(posedge clk);
      end
      wait_cycles(20 + fault / BANKS);

      // Place the update edge three cycles before the first read requests
      // the bank, in a cycle right after port 1's grant. The read then has
      // two ports ahead of it, and a load on the third of the four possible
      // edges brings the new weight in the cycle after the request. With the
      // engine away from the bank, the three ports are granted in turn, one a
      // cycle, and each ring period moves the edge against that turn.
      spill_updated = 0;
      update_cycle = 0;
      if (contended && weight_after != weight) begin
        int periods;
        int lead;
        longint unsigned edge_cycle;
        longint unsigned seen;
        int seen_port;
        lead = spill_reference[fault][0] + FAULT_TAKE_DELAY;
        @(posedge ring_clk);
        seen = cycle - 3;
        while (!logged_winner.exists(longint'(seen) * BANKS + bank)) seen--;
        seen_port = logged_winner[longint'(seen) * BANKS + bank];
        periods = 1;
        do begin
          periods++;
          edge_cycle = longint'($floor(($realtime + real'(periods) * 10.0 - period_ns / 2.0) / period_ns)) + 1;
        end while (edge_cycle < cycle + longint'(lead) + 2 || (seen_port - 1 + int'(edge_cycle + 2 - seen)) % 3 != 0);
        fork spill_update_at(periods, config_of(3, 0, 0, 4, 4, weight_after, 1)); join_none
        while (cycle + longint'(lead) < edge_cycle + 3) @(posedge clk);
      end
      push_write(0, 4, 0, quad);
      while (port_queue[0].size() != 0 || port_presenting[0]) @(posedge clk);
      fault_cycle = taken_cycle[0];
      push_read(0, 4, 0, quad);
      wait_ports_in(4'b0001);
      wait_axi_idle();
      done_cycle = cycle;
      wait_cycles(8);
      feed_ports('0, 0);
      wait_ports_idle();
      if (contended && weight_after != weight) begin
        wait (spill_updated);
        update_cycle = u_ring_master.update_cycle;
      end

      // Engine grants at the bank from the fault to the read-back
      for (longint unsigned t = fault_cycle; t < done_cycle - 3; t++) begin
        if (!judged(t, bank, spill_ports)) begin
          fail($sformatf("fault %0d: watched ports not all waiting at bank %0d in cycle %0d", fault, bank, t));
          break;
        end
        if (engine_granted(t, bank)) grants.push_back(int'(t - fault_cycle));
        else if (contended) check_port_turn(t, bank, spill_ports);
      end
      if (!contended) spill_reference[fault] = grants;
      else begin
        check_spill_waits(fault, bank, fault_cycle, grants, spill_ports, weight, weight_after, update_cycle);
        check_spill_losses(fault, bank, fault_cycle, done_cycle, grants, weight > weight_after ? weight : weight_after);
      end
      weight = weight_after;
    end
    arbitration_log = 0;
    bank_wait_limit = 0;

    // Every bank must have had a read that its turn decided, and at weight 3
    // one that its urgency decided, followed by a port that a restart at
    // port 0 would not have picked
    if (contended) begin
      note($sformatf("spills at weight %0d: %0d faults with three ports on the bank, %0d reads waited %0d cycles in all, at most %0d",
                     spill_weight, SPILL_FAULTS + WEIGHT_FAULTS, spill_reads, spill_read_waits, spill_read_wait_max));
      note($sformatf("spills at weight %0d: %0d port grants in turn, %0d after an engine grant that kept the round robin, %0d right after an urgent read",
                     spill_weight, port_turns, kept_turns, urgent_turns));
      note($sformatf("spills at weight %0d: longest loss behind reads alone, ports 1 to 3: %0d %0d %0d cycles (bound %0d)",
                     spill_weight, spill_loss_max[1], spill_loss_max[2], spill_loss_max[3], read_loss_limit(spill_weight)));
      figure_check(spill_turn_seen == '1, SPILL_INFERENCE,
                   $sformatf("banks %b saw no spill read wait for its turn", ~spill_turn_seen));
      if (spill_weight == 3)
        figure_check(spill_urgent_seen == '1, SPILL_INFERENCE,
                     $sformatf("banks %b saw no spill read win by waiting 4 - engine_weight cycles", ~spill_urgent_seen));
      if (spill_weight == 3)
        figure_check(urgent_turn_seen == '1, SPILL_INFERENCE,
                     $sformatf("banks %b saw no port after an urgent read that a restart at port 0 would not pick",
                               ~urgent_turn_seen));
    end
    end_pass();
    axi_control.reorder = 1;
  endtask

  // Feed quads of page 0 of plane 0, which fills first
  function automatic void feed_plane_zero();
    feed_attach = 0;
    for (int bank = 0; bank < BANKS; bank++) begin
      quad_list_t quads;
      quads = quads_in_bank(0, 0, bank);
      feed_quads[bank] = quads.find(q) with (q[7:5] == 3'd0);
    end
  endfunction

  // Loss runs of four ports behind the fills of op 1
  // All four ports read one bank and then the other bank of its pair, once
  // with every page zero-filled and once with every page refilled. A zero
  // fill writes a bank of pairs 1 to 3 twice three cycles apart, and the port
  // granted two cycles before the first of them must lose exactly five.
  localparam int LOSS_BANKS [2] = '{2, 3};

  task automatic fill_losses(bit refill);
    attachment_plan_t plan [$];
    longint unsigned anchor;
    longint unsigned watch_start;
    int window;
    int writes [2];
    int gap_min [2];
    int bound_runs [2];
    string kind;

    kind = refill ? "refill" : "zero fill";
    // At six banks the 48 zero fills end about 1,000 cycles after op 1, so
    // each bank gets a shorter window there
    window = refill ? 800 : by_banks(300, 500, 500);
    axi_timing(20, 20, 100, 100);
    plan = '{plan_entry(0, 0, 0, refill, 0), plan_entry(1, by_banks(1, 2, 2), 1, refill, 0),
             plan_entry(2, by_banks(1, 1, 2), 2, refill, 0), plan_entry(3, 0, 3, refill, 0)};
    feed_plane_zero();
    logged_winner.delete();
    logged_loss.delete();
    logged_urgent.delete();
    logged_waiting.delete();
    port_turns = 0;
    kept_turns = 0;
    begin_pass(plan);
    anchor = begin_cycle;

    // Four ports on each bank in turn, held to the bound of the fill
    while (cycle < anchor + FILL_START) @(posedge clk);
    watch_start = cycle;
    arbitration_log = 1;
    bank_watch_from = cycle;
    bank_watch_ports = '1;
    port_loss_max = '{default: 0};
    bank_wait_limit = refill ? REFILL_LOSS_LIMIT : ZERO_FILL_LOSS_LIMIT;
    foreach (LOSS_BANKS[k]) begin
      feed_ports('1, LOSS_BANKS[k]);
      while (cycle < watch_start + longint'((k + 1) * window)) @(posedge clk);
    end
    feed_ports('0, 0);
    wait_ports_idle();
    bank_wait_limit = 0;
    arbitration_log = 0;

    // Engine writes, their spacing and the runs that reach the bound
    foreach (LOSS_BANKS[k]) begin
      int bank;
      longint unsigned last_write;
      bank = LOSS_BANKS[k];
      writes[k] = 0;
      gap_min[k] = 1000;
      bound_runs[k] = 0;
      last_write = 0;
      for (longint unsigned t = watch_start + 2; t < watch_start + longint'((k + 1) * window); t++) begin
        if (!judged(t, bank, '1)) begin
          last_write = 0;
          continue;
        end
        check_port_turn(t, bank, '1);
        if (!engine_granted(t, bank)) continue;
        writes[k]++;
        if (last_write != 0 && int'(t - last_write) < gap_min[k]) gap_min[k] = int'(t - last_write);
        last_write = t;
        if (!refill && engine_granted(t + 3, bank)) begin
          bit seen;
          int first;
          seen = 1;
          for (longint unsigned u = t - 2; u <= t + 4; u++) seen &= judged(u, bank, '1);
          if (!seen) continue;
          first = winner_at(t - 2, bank);
          figure_check(winner_at(t + 4, bank) == first && logged_loss[longint'(t + 4) * BANKS + bank] == ZERO_FILL_LOSS_LIMIT,
                       "loss of exactly the bound between writes three cycles apart",
                       $sformatf("bank %0d, writes in cycles %0d and %0d: port %0d granted in cycle %0d, then port %0d with a loss of %0d, expected port %0d with a loss of %0d",
                           bank, t, t + 3, first, t - 2, winner_at(t + 4, bank), logged_loss[longint'(t + 4) * BANKS + bank],
                           first, ZERO_FILL_LOSS_LIMIT));
          if (winner_at(t + 4, bank) == first && logged_loss[longint'(t + 4) * BANKS + bank] == ZERO_FILL_LOSS_LIMIT)
            bound_runs[k]++;
        end
      end
    end
    note($sformatf("%s: longest loss per port %0d %0d %0d %0d cycles (bound %0d)", kind, port_loss_max[0], port_loss_max[1],
                   port_loss_max[2], port_loss_max[3], refill ? REFILL_LOSS_LIMIT : ZERO_FILL_LOSS_LIMIT));
    note($sformatf("%s: banks %0d and %0d took %0d and %0d engine writes at least %0d and %0d cycles apart", kind,
                   LOSS_BANKS[0], LOSS_BANKS[1], writes[0], writes[1], gap_min[0], gap_min[1]));
    if (!refill)
      note($sformatf("zero fill: %0d and %0d runs between writes three cycles apart lost %0d cycles", bound_runs[0],
                     bound_runs[1], ZERO_FILL_LOSS_LIMIT));
    note($sformatf("%s: %0d port grants in turn, %0d after an engine grant that kept the round robin", kind, port_turns,
                   kept_turns));
    foreach (LOSS_BANKS[k]) begin
      if (writes[k] < 40) fail($sformatf("%s: only %0d engine writes seen at bank %0d", kind, writes[k], LOSS_BANKS[k]));
      figure_check(gap_min[k] >= (refill ? 6 : 3), "engine write spacing",
                   $sformatf("%s: engine writes %0d cycles apart at bank %0d", kind, gap_min[k], LOSS_BANKS[k]));
      if (!refill)
        figure_check(bound_runs[k] != 0, "loss of exactly the bound between writes three cycles apart",
                     $sformatf("zero fill: no run of %0d lost cycles at bank %0d", ZERO_FILL_LOSS_LIMIT, LOSS_BANKS[k]));
    end

    // Read every page, which waits for the last fill, then the ports alone
    for (int a = 0; a < 4; a++)
      for (int page = 0; page < model.pages(a); page++)
        push_read(page % PORTS, a, page / 8, owned_quad(page % PORTS, page % 8, 0));
    wait_ports_idle();
    wait_axi_idle();
    if (!refill) begin
      bank_watch_from = cycle;
      port_loss_max = '{default: 0};
      bank_wait_limit = IDLE_LOSS_LIMIT;
      feed_ports('1, LOSS_BANKS[0]);
      wait_cycles(100);
      feed_ports('0, 0);
      wait_ports_idle();
      bank_wait_limit = 0;
      note($sformatf("no engine request: longest loss per port %0d %0d %0d %0d cycles (bound %0d)", port_loss_max[0],
                     port_loss_max[1], port_loss_max[2], port_loss_max[3], IDLE_LOSS_LIMIT));
    end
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
    dirty_sweep();
  endtask

  // Write every page of every plane from one port alone, loaded and stored
  // A loaded page keeps its memory copy, so only the dirty bit that the
  // writing port sets makes pass end store it. Over four rounds each page is
  // written once from every port.
  task automatic dirty_sweep();
    attachment_plan_t plan [$];
    ring_program(config_of(3, 0, 0, 4, 4, 0, 1));
    axi_timing(2, 4, 100, 100);
    for (int round = 0; round < PORTS; round++)
      for (int group = 0; group < 3; group++) begin
        if (group == 0) plan = '{plan_entry(0, 2, 0, 1, 1), plan_entry(1, 2, 1, 1, 1)};
        else if (group == 1) plan = '{plan_entry(2, 2, 0, 1, 1), plan_entry(3, 2, 1, 1, 1)};
        else plan = '{plan_entry(4, 2, 0, 1, 1)};
        begin_pass(plan);
        foreach (plan[k])
          for (int page = 0; page < 32; page++) begin
            int port;
            port = (page + plan[k].attach + round) % PORTS;
            push_write(port, plan[k].attach, page / 8, owned_quad(port, page % 8, round));
          end
        wait_ports_idle();
        end_pass();
      end
    note("every page of every plane written from each port alone and stored");
  endtask

  task automatic test_fault_storm();
    attachment_plan_t plan [$];

    // Pool full of higher planes, planes 3 and 4 lowest and absent
    progress_limit = 3000;
    axi_timing(10, 40, 80, 80);
    plan = '{plan_entry(0, by_banks(1, 2, 2), 0, 0, 1), plan_entry(1, 2, 1, 0, 0), plan_entry(3, 0, 6, 0, 0),
             plan_entry(4, 0, 7, 1, 1)};
    if (BANKS == 10) plan.push_front(plan_entry(2, 1, 0, 0, 0));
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
    frame_fifteen();
    for (int plane = 0; plane < ATTACHMENTS; plane++) victim_sweep(plane);

    // Repeat the pool-pressure run here, because the sign-off list has no
    // room for an entry of its own
    test_pool_pressure();
  endtask

  // Pass every page of a plane in the victim search
  // The lowest plane holds pages 0 to 7 at op 1 and faults in the others in
  // order. Each clear round leaves every resident page unreferenced, and the
  // round after it references all but the page just behind the last victim,
  // so that the search must pass every other resident page to reach it. From
  // the second clear round on, the round robin fixes its victim too.
  task automatic victim_sweep(int plane);
    attachment_plan_t plan [$];
    int others [$];

    axi_timing(6, 12, 100, 100);
    for (int a = 0; a < ATTACHMENTS; a++) if (a != plane) others.push_back(a);
    plan = '{plan_entry(others[0], by_banks(1, 2, 2), 0, 0, 0), plan_entry(others[1], by_banks(1, 1, 2), 1, 0, 0),
             plan_entry(others[2], 0, 2, 0, 0), plan_entry(plane, 2, 7, 0, 0)};
    begin_pass(plan);
    victim_attach = plane;
    victim_fresh.delete();
    for (int page = 0; page < 32; page++) begin
      victim_resident[page] = page < 8;
      victim_referenced[page] = 0;
      if (page >= 8) victim_fresh.push_back(page);
    end
    for (int pair = 0; pair < 12; pair++) begin
      victim_clear_round(pair % PORTS, pair > 0);
      victim_behind_round((pair + 1) % PORTS);
    end
    note($sformatf("victim search passed every page of plane %0d", plane));
    end_pass();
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
    plan = '{plan_entry(0, by_banks(1, 2, 2), 0, 0, 0), plan_entry(2, 2, 1, 0, 0), plan_entry(1, 2, 7, 0, 0)};
    if (BANKS == 10) plan.push_front(plan_entry(3, 1, 0, 0, 0));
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
    plan = '{plan_entry(others[0], by_banks(1, 2, 2), 0, 0, 0), plan_entry(others[1], by_banks(1, 1, 2), 1, 0, 0),
             plan_entry(others[2], 0, 2, 0, 0), plan_entry(plane, 2, 7, 0, 0)};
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

  // Read bursts of one page address, and the cycle of the last beat of one
  logic [39:0] burst_watch_address = '1;
  int burst_watch_reads;
  longint unsigned burst_watch_done;
  logic [39:0] burst_address_of_id [4];

  always @(posedge clk)
    if (rst_n) begin
      if (m_axi_arvalid && m_axi_arready) begin
        burst_address_of_id[m_axi_arid] = m_axi_araddr;
        if (m_axi_araddr == burst_watch_address) burst_watch_reads++;
      end
      if (m_axi_rvalid && m_axi_rready && m_axi_rlast && burst_address_of_id[m_axi_rid] == burst_watch_address)
        burst_watch_done = cycle;
    end

  // Evict the page in frame 15 while no other frame is free
  // Planes 0 and 1 are loaded and fill the pool, refilled two at a time in
  // page order, so pages 0 to 15 of plane 0 sit in frames 0 to 15. A fault on
  // plane 2 between the refills of pages 15 and 16 of plane 0, with pages 0
  // to 14 referenced and no page of plane 1 resident yet, must take page 15
  // as its victim and then frame 15, the only free frame.
  task automatic frame_fifteen();
    attachment_plan_t plan [$];
    longint unsigned start;

    ring_program(config_of(3, 0, 0, 4, 2, 0, 1));
    axi_timing(100, 100, 100, 100);
    axi_control.reorder = 0;
    plan = '{plan_entry(0, 2, 0, 1, 0), plan_entry(1, by_banks(1, 2, 2), 1, 1, 0), plan_entry(2, 0, 2, 0, 0)};
    if (BANKS == 10) plan.push_front(plan_entry(3, 1, 1, 1, 0));
    burst_watch_address = base_of(pass_number + 1, 0) + 40'(15 * 512);
    burst_watch_reads = 0;
    burst_watch_done = 0;
    begin_pass(plan);

    // Reference pages 0 to 14, each read waiting for its refill
    for (int page = 0; page < 15; page++) push_read(page % PORTS, 0, page / 8, owned_quad(page % PORTS, page % 8, 0));
    wait_ports_idle();
    start = cycle;
    while (burst_watch_done == 0 && cycle < start + 2000) @(posedge clk);
    wait_cycles(70);

    // Fault, then read page 15 again, which must refill it
    push_read(0, 2, 0, quad_xy(1, 0));
    wait_ports_idle();
    push_read(1, 0, 1, owned_quad(1, 7, 1));
    wait_ports_idle();
    if (burst_watch_reads != 2)
      fail($sformatf("page 15 of plane 0 read %0d times from memory, expected at op 1 and after its eviction",
                     burst_watch_reads));
    else note("page 15 of plane 0 evicted from frame 15 for a fault with no other frame free");
    end_pass();
    axi_control.reorder = 1;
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
      wait_refills(refills_before + FRAMES, 20000);
      wait_cycles(100);
      if (axi_control.ar_count != refills_before + FRAMES)
        fail($sformatf("%0d refills at op 1 for %0d frames", axi_control.ar_count - refills_before, FRAMES));
      model.check_begin_fills();
      note($sformatf("%0d pages refilled at op 1", axi_control.ar_count - refills_before));
      end_pass();
    end

    // Repeat the full-pool run here, because the sign-off list has no room
    // for an entry of its own
    test_full_pool();
  endtask

  // Every frame of the pool
  // Attachments of 32, 16 and 8 pages at falling priority cover every frame
  // and eight pages more. Attachment 0 is zero-filled and takes frames 0 to
  // 31, and the loaded attachments after it take the rest, so the last frames
  // are refilled at op 1.
  task automatic test_full_pool();
    attachment_plan_t plan [$];
    int pages_left;
    longint unsigned refills_before;

    progress_limit = 3000;
    axi_timing(6, 20, 100, 100);
    pages_left = FRAMES + 8;
    for (int a = 0; pages_left > 0; a++) begin
      int log2_samples;
      log2_samples = pages_left >= 32 ? 2 : pages_left >= 16 ? 1 : 0;
      plan.push_back(plan_entry(a, log2_samples, a, a != 0, 1));
      pages_left -= 8 << log2_samples;
    end
    refills_before = axi_control.ar_count;
    begin_pass(plan);
    note($sformatf("full pool: %0d pages on %0d frames", FRAMES + 8, FRAMES));

    // Check the refills of op 1 before any pixel request
    wait_refills(refills_before + FRAMES - 32, 20000);
    wait_cycles(100);
    if (axi_control.ar_count != refills_before + FRAMES - 32)
      fail($sformatf("%0d refills at op 1 for the %0d loaded pages with a frame", axi_control.ar_count - refills_before,
                     FRAMES - 32));
    model.check_begin_fills();

    // Read every page as op 1 left it, in allocation order
    foreach (plan[k]) sweep_attachment(plan[k].attach, 0);
    wait_ports_idle();
    note($sformatf("full pool: every page read, %0d write and %0d read bursts", axi_control.aw_count, axi_control.ar_count));

    // Write every page, then read every page back
    foreach (plan[k]) sweep_attachment(plan[k].attach, 1);
    wait_ports_idle();
    foreach (plan[k]) sweep_attachment(plan[k].attach, 0);
    wait_ports_idle();
    note($sformatf("full pool: every page written and read back, %0d write and %0d read bursts", axi_control.aw_count,
                   axi_control.ar_count));
    end_pass();
  endtask

  // Five attachments on a full pool
  // The plan holds 16 pages more than the pool has frames, at mixed levels
  // with loads and stores. Every page is written and read back in the other
  // order, then random traffic runs on all pages and every page is read once
  // more, so that faults keep evicting dirty pages from every frame.
  task automatic test_pool_pressure();
    attachment_plan_t plan [$];
    int sizes [5];

    progress_limit = 3000;
    axi_timing(4, 30, 80, 80);
    axi_control.reorder = 1;
    axi_control.interleave = 1;
    case (BANKS)
      6: sizes = '{1, 1, 1, 0, 0};
      10: sizes = '{2, 2, 1, 0, 0};
      default: sizes = '{2, 1, 1, 0, 0};
    endcase
    plan = '{plan_entry(0, sizes[0], 2, 1, 1), plan_entry(1, sizes[1], 0, 0, 1), plan_entry(2, sizes[2], 4, 1, 0),
             plan_entry(3, sizes[3], 1, 0, 0), plan_entry(4, sizes[4], 3, 1, 1)};
    begin_pass(plan);
    note($sformatf("pool pressure: %0d pages on %0d frames", FRAMES + 16, FRAMES));

    // Write every page, then read it back from the last attachment down
    for (int a = 0; a < ATTACHMENTS; a++) sweep_attachment(a, 1);
    wait_ports_idle();
    for (int a = ATTACHMENTS - 1; a >= 0; a--) sweep_attachment(a, 0);
    wait_ports_idle();
    note($sformatf("pool pressure: sweeps done, %0d write and %0d read bursts", axi_control.aw_count, axi_control.ar_count));

    // Run random traffic on all pages, then read every page once more
    for (int p = 0; p < PORTS; p++) random_traffic(p, 500, 50);
    wait_ports_idle();
    for (int a = 0; a < ATTACHMENTS; a++) sweep_attachment(a, 0);
    wait_ports_idle();
    note($sformatf("pool pressure: traffic done, %0d write and %0d read bursts", axi_control.aw_count, axi_control.ar_count));
    end_pass();
  endtask

  // Far and near banks in turn, a different bank for every port in a cycle
  function automatic int far_near_bank(int step, int port);
    case (step % 4)
      0: return BANKS - 1 - port;
      1: return port;
      2: return BANKS - 2 - port;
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
        push_read(p, 0, k % 4, bank_quads[far_near_bank(k, p)][k % 4][random.below(bank_quads[far_near_bank(k, p)][k % 4].size())]);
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
          default: push_read(p, 0, k % 4, bank_quads[bank][k % 4][random.below(bank_quads[bank][k % 4].size())]);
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
    ring_config_t kept;

    // Assert rst_n with every port and the descriptor port offering
    for (int p = 0; p < PORTS; p++) random_traffic(p, 1500, 50);
    wait_cycles(400);
    assert_main_reset(1);
    offer_every_port();
    wait_cycles(12);

    // Offer the next pass from the first cycle after release
    queue_pass(plan);
    push_write(1, 0, 0, owned_quad(1, 0, 0));
    release_main_reset();
    fork offers_after_release(label); join_none
    while (desc_queue.size() != 0 || desc_presenting) @(posedge clk);
    note($sformatf("pass after %s taken, %0d ring updates so far", label, u_ring_master.updates));
    kept = update_stage_value;
    kept.error_clear = 0;
    ring_capture_check(kept, $sformatf("after %s", label));
    ring_check_status(0);
    for (int p = 0; p < PORTS; p++) random_traffic(p, 300, 50);
    wait_ports_idle();
    end_pass();
  endtask

  task automatic test_reset_main();
    attachment_plan_t plan [$];

    axi_timing(40, 80, 90, 90);
    plan = '{plan_entry(0, 2, 0, 1, 1), plan_entry(1, by_banks(1, 1, 2), 1, 0, 1), plan_entry(2, 1, 2, 0, 0),
             plan_entry(3, 0, 3, 1, 0)};

    // After an odd number of updates
    ring_program(config_of(4'b0101, 3'b010, 4'b0011, 3, 3, 1, 1));
    if (u_ring_master.updates % 2 != 1) ring_program(update_stage_value);
    begin_pass(plan);
    reset_in_traffic(plan, "a reset after an odd number of updates");
    limit_probe(3, 3, "after rst_n alone");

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
    offer_every_port();
    wait_cycles(2);
    release_main_reset();
    fork offers_after_release("a reset with an update during it"); join_none
    begin_pass(plan);
    for (int p = 0; p < PORTS; p++) random_traffic(p, 300, 50);
    wait_ports_idle();
    end_pass();
    if (offers_checked != 3) fail($sformatf("%0d of 3 releases of rst_n had an access offered by every port", offers_checked));
  endtask

  task automatic ring_reset_pulse(int cycles);
    @(negedge ring_clk);
    #2.3;
    ring_rst_n = 0;
    update_stage_value = CONFIG_RESET;
    note("ring_rst_n asserted");
    repeat (cycles) @(posedge ring_clk);
    if (model.state == PASS_OPEN) offer_every_port();
    #3.1;
    ring_rst_n = 1;
    note("ring_rst_n released");
    if (model.state == PASS_OPEN) fork offers_after_release("ring_rst_n alone"); join_none
  endtask

  task automatic test_reset_ring();
    attachment_plan_t plan [$];
    ring_config_t second;
    ring_config_t third;
    logic [RING_BITS-1:0] unused;

    axi_timing(30, 60, 90, 90);
    plan = '{plan_entry(0, by_banks(1, 2, 2), 0, 1, 1), plan_entry(1, by_banks(1, 1, 2), 1, 0, 1), plan_entry(2, 1, 2, 0, 0),
             plan_entry(3, 0, 3, 1, 0)};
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
    third = config_of(4'b1011, 3'b101, 4'b0001, 3, 4, 2, 1);
    ring_reset_pulse(4);
    u_ring_master.shift(ring_word_of(third), unused);
    ring_update_now(third);
    ring_check_status(0);

    // A ring reset leaves the main copy in force; rst_n then reloads the
    // update stage, which holds its reset values
    ring_reset_pulse(3);
    u_ring_master.idle(1);
    ring_capture_check(CONFIG_RESET, "after ring_rst_n alone");
    wait_ports_idle();
    end_pass();
    limit_probe(3, 4, "after ring_rst_n alone");
    assert_main_reset(0);
    offer_every_port();
    wait_cycles(10);
    release_main_reset();
    fork offers_after_release("rst_n alone after a ring reset"); join_none
    wait_cycles(250);
    begin_pass(plan);
    for (int p = 0; p < PORTS; p++) random_traffic(p, 300, 50);
    wait_ports_idle();
    end_pass();
    limit_probe(2, 2, "after rst_n with the update stages reset");
    both_resets(plan);
    if (offers_checked != 6) fail($sformatf("%0d of 6 reset releases had an access offered by every port", offers_checked));
  endtask

  // Both resets in mid-traffic, rst_n released first
  // The ring side is still in reset when rst_n rises, so nothing reloads the
  // copy on clk, and its own reset values stay in force until the first
  // update.
  task automatic both_resets(attachment_plan_t plan [$]);
    ring_program(config_of(4'b0110, 3'b001, 4'b0010, 4, 4, 1, 1));
    begin_pass(plan);
    for (int p = 0; p < PORTS; p++) random_traffic(p, 1500, 50);
    wait_cycles(400);
    assert_main_reset(1);
    ring_rst_n = 0;
    update_stage_value = CONFIG_RESET;
    note("ring_rst_n asserted");
    offer_every_port();
    wait_cycles(12);

    // Offer the next pass from the first cycle after release
    queue_pass(plan);
    push_write(1, 0, 0, owned_quad(1, 0, 0));
    release_main_reset();
    fork offers_after_release("both resets"); join_none
    while (desc_queue.size() != 0 || desc_presenting) @(posedge clk);
    for (int p = 0; p < PORTS; p++) random_traffic(p, 300, 50);
    wait_ports_idle();
    end_pass();
    limit_probe(2, 2, "after both resets, ring_rst_n still asserted");

    // Release the ring and capture from the first cycle after release
    offer_every_port();
    @(negedge ring_clk);
    #3.1;
    ring_rst_n = 1;
    note("ring_rst_n released");
    fork offers_after_release("ring_rst_n after both resets"); join_none
    ring_capture_check(CONFIG_RESET, "after both resets");
    limit_probe(2, 2, "after both resets, before the first update");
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
    limit_probe(2, 2, "after both resets at power-up");

    // Reset values in force: attributes and limits on a loading pass
    axi_timing(20, 40, 100, 100);
    plan = '{plan_entry(0, by_banks(0, 1, 1), 0, 1, 0), plan_entry(1, 2, 1, 0, 0), plan_entry(2, by_banks(0, 1, 2), 2, 0, 0),
             plan_entry(3, 0, 3, 1, 0)};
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

  // Return the slave and the ports to plain settings, so that a case can
  // also follow another test in one run
  task automatic case_start();
    wait_ports_idle();
    if (model.state == PASS_OPEN) end_pass();
    wait_axi_idle();
    axi_timing(4, 12, 100, 100);
    axi_control.reorder = 1;
    axi_control.interleave = 0;
    axi_control.exokay_percent = 0;
    axi_control.write_delay = 0;
    gap_percent = 0;
    withdraw_percent = 0;
    progress_limit = 4000;
  endtask

  // Lower one outstanding limit while bursts queue behind a held response
  // The new word waits in the shift stages and is updated once a given
  // number of addresses has gone out. The held burst is still outstanding
  // after the load, so limit_watch holds every later address to the new
  // limit.
  task automatic lowered_limit_round(bit read, int next_limit, int trigger, bit written);
    ring_config_t before_config;
    ring_config_t next_config;
    logic [RING_BITS-1:0] unused;
    attachment_plan_t plan [$];
    longint unsigned bursts_before;
    longint unsigned bursts_at_load;
    string label;

    label = $sformatf("%s limit 4 to %0d after %0d bursts", read ? "refill" : "spill", next_limit, trigger);
    before_config = config_of(4'b0011, 3'b001, 4'b0010, 4, 4, 0, 1);
    next_config = config_of(4'b1100, 3'b110, 4'b1101, read ? 4 : next_limit, read ? next_limit : 4, 0, 1);
    ring_program(before_config);
    u_ring_master.shift(ring_word_of(next_config), unused);

    // Refills at op 1, or stores right after op 2
    axi_timing(2, 6, 100, 100);
    plan = '{plan_entry(0, 2, 0, read, !read)};
    bursts_before = axi_control.ar_count;
    if (read) axi_control.r_hold_next = 300;
    begin_pass(plan);
    if (written) begin
      sweep_attachment(0, 1);
      wait_ports_idle();
    end
    if (!read) begin
      bursts_before = axi_control.aw_count;
      axi_control.b_hold_next = 300;
      send_descriptor(descriptor(OP_END, 0, 0, 0, 0, 0, '0), 0);
    end

    // Update once the first bursts are out, and look past the load window
    while ((read ? axi_control.ar_count : axi_control.aw_count) < bursts_before + longint'(trigger)) @(posedge clk);
    ring_update_now(next_config);
    while (cycle <= settle_until + 1) @(posedge clk);
    bursts_at_load = read ? axi_control.ar_count : axi_control.aw_count;
    if (read ? !axi_control.r_held && axi_control.r_hold_next == 0 : !axi_control.b_held && axi_control.b_hold_next == 0)
      fail($sformatf("%s: the held response came before the load, so the case shows nothing", label));
    if (bursts_at_load >= bursts_before + 32) fail($sformatf("%s: every burst went out before the load", label));
    note($sformatf("%s: %0d of 32 bursts out at the load, %0d writes and %0d reads outstanding", label,
                   bursts_at_load - bursts_before, writes_open, reads_open));

    // Every burst still goes out
    if (read) begin
      wait_refills(bursts_before + 32, 8000);
      end_pass();
    end else begin
      while (model.state != PASS_IDLE) @(posedge clk);
    end
    if ((read ? axi_control.ar_count : axi_control.aw_count) != bursts_before + 32)
      fail($sformatf("%s: %0d bursts, expected 32", label, (read ? axi_control.ar_count : axi_control.aw_count) - bursts_before));
  endtask

  task automatic test_limit_lowered();
    int limits [4] = '{1, 0, 2, 3};
    case_start();
    for (int round = 0; round < 8; round++) lowered_limit_round(0, limits[round % 4], 1 + 2 * (round / 4), round % 2);
    lowered_limit_round(1, 1, 2, 0);
    lowered_limit_round(1, 2, 3, 0);
  endtask

  // Send stray read beats on one ID and wait until the last one is taken
  task automatic stray_read_beats(int id, int beats, logic [1:0] resp);
    longint unsigned sent;
    sent = axi_control.stray_beats_sent;
    axi_control.stray_r_id = 2'(id);
    axi_control.stray_r_resp = resp;
    axi_control.stray_r_beats = beats;
    axi_control.stray_r_count = 1;
    while (axi_control.stray_beats_sent < sent + longint'(beats)) @(posedge clk);
    axi_control.stray_r_beats = 16;
  endtask

  // Refill 32 loaded pages at op 1 against slow responses; with a limit of
  // 4 this takes every read ID
  task automatic read_ids_reused(string label);
    attachment_plan_t plan [$];
    longint unsigned reads_before;
    reads_before = axi_control.ar_count;
    read_ids_seen = '0;
    axi_control.max_reads_seen = 0;
    plan = '{plan_entry(0, 2, 0, 1, 0)};
    begin_pass(plan);
    wait_refills(reads_before + 32, 3000);
    if (read_ids_seen != 4'b1111 || axi_control.max_reads_seen != 4)
      fail($sformatf("after %s, read IDs %b issued and at most %0d bursts outstanding, expected all four", label,
                     read_ids_seen, axi_control.max_reads_seen));
    else note($sformatf("after %s, every read ID issued again", label));

    // Read each page once the refills are in
    if (axi_control.ar_count >= reads_before + 32) begin
      for (int page = 0; page < 32; page++) push_read(page % 4, 0, page / 8, owned_quad(page % 4, page % 8, 0));
      wait_ports_idle();
    end
    end_pass();
  endtask

  task automatic test_stray_beats();
    int lengths [4] = '{16, 5, 20, 2};
    logic [1:0] codes [4] = '{2'b01, RESP_SLVERR, RESP_DECERR, RESP_OKAY};

    case_start();
    ring_program(config_of(4'b0111, 3'b000, 4'b0000, 4, 4, 0, 1));
    axi_timing(150, 150, 100, 100);
    check_and_clear_errors();

    // One beat on each ID with no read outstanding, each setting the flag
    for (int id = 0; id < 4; id++) begin
      stray_read_beats(id, 1, RESP_OKAY);
      check_and_clear_errors();
    end
    read_ids_reused("one stray beat on each ID");

    // Bursts whole, cut short and overlong, with every response code, and
    // one more beat after each; a real read error then keeps its fields
    // against a stray error beat
    for (int id = 0; id < 4; id++) begin
      stray_read_beats(id, lengths[id], codes[id]);
      check_and_clear_errors();
      stray_read_beats(id, 1, RESP_OKAY);
      check_and_clear_errors();
    end
    axi_control.read_error_resp = RESP_SLVERR;
    axi_control.read_error_skip = 5;
    read_ids_reused("stray bursts of 16, 5, 20 and 2 beats");
    stray_read_beats(3, 1, RESP_DECERR);
    check_and_clear_errors();
  endtask

  // Set the descriptor and stray-response flags, so that desc_error shows
  // whether an error_clear was applied
  task automatic error_flags_set();
    send_descriptor(descriptor(OP_END, 0, 0, 0, 0, 0, '0), 4);
    axi_control.stray_b_id = 0;
    axi_control.stray_b_resp = RESP_OKAY;
    axi_control.stray_b_count = 1;
    while (axi_control.stray_b_count != 0) @(posedge clk);
    wait_cycles(50);
    if (desc_error !== 1'b1) fail("desc_error low with two error flags set");
  endtask

  // Assert ring_rst_n at steps of a third of a clk period from the update
  // edge of a word that differs from the one in force in every field. Only
  // one word may be in force afterwards, whole: its attributes on every
  // burst, its limits in the probe, and desc_error cleared only with it.
  task automatic test_ring_reset_load();
    ring_config_t old_config;
    ring_config_t new_config;
    ring_config_t loaded;
    logic [RING_BITS-1:0] unused;
    bit old_in_force;
    int kept;
    int taken;

    case_start();
    old_config = config_of(4'b1001, 3'b010, 4'b0110, 3, 4, 1, 1);
    new_config = config_of(4'b0110, 3'b101, 4'b1001, 4, 3, 2, 0);
    new_config.error_clear = 1;
    old_in_force = 0;
    kept = 0;
    taken = 0;
    for (int step = 0; step < 22; step++) begin
      real offset_ns;
      string label;
      offset_ns = period_ns * step / 3.0;
      label = $sformatf("ring_rst_n %0.3f ns after the update edge", offset_ns);

      // Old word in force with errors flagged, new word in the shift stages
      if (!old_in_force) begin
        ring_program(old_config);
        error_flags_set();
        u_ring_master.shift(ring_word_of(new_config), unused);
        old_in_force = 1;
      end

      // Update, and assert the ring reset at the offset
      // Either word may load, so the checks accept both until the outcome is
      // read. desc_error may fall at the load, which the model learns only
      // then, so the error check of every cycle waits as well.
      expect_config(new_config, 1000000);
      model.error_change_cycle = cycle + 60;
      fork
        u_ring_master.update();
        begin
          @(negedge ring_clk);
          @(posedge ring_clk);
          #(offset_ns);
          ring_rst_n = 0;
        end
      join
      update_stage_value = CONFIG_RESET;

      // Read the outcome from desc_error once the load window has passed,
      // before the error check of every cycle would see the change
      wait_cycles(12);
      if (desc_error === 1'b0) begin
        loaded = new_config;
        model.clear_errors();
        old_in_force = 0;
        taken++;
      end else begin
        loaded = old_config;
        kept++;
        if (offset_ns > 4.0 * period_ns) fail($sformatf("%s, after the latest load edge, but the update was lost", label));
      end
      note($sformatf("%s: the %s word is in force", label, old_in_force ? "old" : "new"));

      // Release, wait as the ring master must, then hold the bursts to it
      repeat (3) @(posedge ring_clk);
      #3.1;
      ring_rst_n = 1;
      u_ring_master.idle(3);
      loaded.error_clear = 0;
      expect_config(loaded, 0);
      limit_probe(limit_of(loaded.spill_limit), limit_of(loaded.refill_limit), label);
    end
    note($sformatf("%0d offsets kept the old word and %0d loaded the new one", kept, taken));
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
  // A run can name a second test with +then, which starts where the first
  // one ends.
  bit bench_ready = 0;
  string then_name;
  bit first_done = 0;

  task automatic test_done();
    if (then_name == "") finish_run();
    else first_done = 1;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("then=%s", then_name)) then_name = "";
    random = new(seed);
    model = new();
    axi_control = new();
    bench_start();
    $display("[cycle 0] run %s seed %0d clock period %0.3f ns", test_name, seed, period_ns);
    power_on_reset();
    bench_ready = 1;
    if (!(test_name inside {"workload", "random", "evict_hold", "engine_wait", "pass_end", "fault_storm", "descriptors", "return_order", "axi_errors", "reset_main", "reset_ring", "ring", "hold_window", "limit_lowered", "stray_beats", "ring_reset_load", "full_pool", "pool_pressure"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    if (!(then_name inside {"", "limit_lowered", "stray_beats", "ring_reset_load"}) || then_name == test_name) begin
      fail($sformatf("unknown second test %s", then_name));
      finish_run();
    end
  end

  // One process a run, so that each stays small to compile
  initial begin
    wait (bench_ready);
    if (test_name == "workload") begin
      test_workload();
      test_done();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "random") begin
      test_random();
      test_done();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "evict_hold") begin
      test_evict_hold();
      test_done();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "hold_window") begin
      hold_window();
      test_done();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "engine_wait") begin
      test_engine_wait();
      test_done();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "pass_end") begin
      test_pass_end();
      test_done();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "fault_storm") begin
      test_fault_storm();
      test_done();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "descriptors") begin
      test_descriptors();
      test_done();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "return_order") begin
      test_return_order();
      test_done();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "axi_errors") begin
      test_axi_errors();
      test_done();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "reset_main") begin
      test_reset_main();
      test_done();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "reset_ring") begin
      test_reset_ring();
      test_done();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "ring") begin
      test_ring();
      test_done();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "limit_lowered") begin
      test_limit_lowered();
      test_done();
    end else if (then_name == "limit_lowered") begin
      wait (first_done);
      test_limit_lowered();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "stray_beats") begin
      test_stray_beats();
      test_done();
    end else if (then_name == "stray_beats") begin
      wait (first_done);
      test_stray_beats();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "ring_reset_load") begin
      test_ring_reset_load();
      test_done();
    end else if (then_name == "ring_reset_load") begin
      wait (first_done);
      test_ring_reset_load();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "full_pool") begin
      test_full_pool();
      finish_run();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "pool_pressure") begin
      test_pool_pressure();
      finish_run();
    end
  end

endmodule
