// AXI4 memory slave model

module tbm_axi_slave
  import tbm_model_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic [1:0] m_axi_awid,
  input  logic [39:0] m_axi_awaddr,
  input  logic m_axi_awvalid,
  output logic m_axi_awready,
  input  logic [255:0] m_axi_wdata,
  input  logic m_axi_wlast,
  input  logic m_axi_wvalid,
  output logic m_axi_wready,
  output logic [1:0] m_axi_bid,
  output logic [1:0] m_axi_bresp,
  output logic m_axi_bvalid,
  input  logic m_axi_bready,
  input  logic [1:0] m_axi_arid,
  input  logic [39:0] m_axi_araddr,
  input  logic m_axi_arvalid,
  output logic m_axi_arready,
  output logic [1:0] m_axi_rid,
  output logic [255:0] m_axi_rdata,
  output logic [1:0] m_axi_rresp,
  output logic m_axi_rlast,
  output logic m_axi_rvalid,
  input  logic m_axi_rready,
  input  logic [63:0] seed
);

  typedef struct {
    logic [1:0] id;
    logic [39:0] address;
  } request_t;

  typedef struct {
    logic [1:0] id;
    logic [39:0] address;
    logic [1:0] resp;
    longint unsigned due;
    longint unsigned order;
    bit stray;
    bit held;
    int beats;
  } response_t;

  tbm_random random;
  request_t write_requests [$];
  logic [255:0] write_beats [$];
  response_t write_responses [4][$];
  response_t read_responses [4][$];
  int read_beat [4];
  bit write_busy [4];
  bit read_busy [4];
  longint unsigned next_order;

  // Responses being presented
  bit b_showing;
  response_t b_current;
  bit r_showing;
  int r_id;

  // Address channels as last seen
  bit aw_waiting;
  bit ar_waiting;
  int aw_limit;
  int ar_limit;
  int aw_hold;

  // Registered outputs, changed only after the edge
  logic awready_q;
  logic wready_q;
  logic arready_q;
  logic bvalid_q;
  logic [1:0] bid_q;
  logic [1:0] bresp_q;
  logic rvalid_q;
  logic [1:0] rid_q;
  logic [255:0] rdata_q;
  logic [1:0] rresp_q;
  logic rlast_q;

  // Drop every valid and ready at once in reset, like the rest of the
  // rst_n domain
  assign m_axi_awready = awready_q & rst_n;
  assign m_axi_wready = wready_q & rst_n;
  assign m_axi_arready = arready_q & rst_n;
  assign m_axi_bvalid = bvalid_q & rst_n;
  assign m_axi_bid = bid_q;
  assign m_axi_bresp = bresp_q;
  assign m_axi_rvalid = rvalid_q & rst_n;
  assign m_axi_rid = rid_q;
  assign m_axi_rdata = rdata_q;
  assign m_axi_rresp = rresp_q;
  assign m_axi_rlast = rlast_q;

  initial begin
    random = new(seed ^ 64'h5157_A11E);
    next_order = 0;
    b_showing = 0;
    r_showing = 0;
    r_id = 0;
    aw_waiting = 0;
    ar_waiting = 0;
    aw_limit = 4;
    ar_limit = 4;
    aw_hold = 0;
    for (int id = 0; id < 4; id++) begin
      read_beat[id] = 0;
      write_busy[id] = 0;
      read_busy[id] = 0;
    end
    awready_q = 0;
    wready_q = 0;
    arready_q = 0;
    bvalid_q = 0;
    bid_q = 0;
    bresp_q = 0;
    rvalid_q = 0;
    rid_q = 0;
    rdata_q = '0;
    rresp_q = 0;
    rlast_q = 0;
  end

  function automatic longint unsigned due_time(response_t queue [$], bit write);
    longint unsigned due;
    due = cycle + longint'(random.range(axi_control.latency_min, axi_control.latency_max));
    if (write) due += longint'(axi_control.write_delay);
    if (queue.size() > 0 && queue[$].due > due) due = queue[$].due;
    return due;
  endfunction

  // Response code for a transfer: an injected error, else OKAY or EXOKAY
  function automatic logic [1:0] response_code(bit write, logic [39:0] address);
    logic [1:0] resp;
    resp = random.chance(axi_control.exokay_percent) ? 2'b01 : RESP_OKAY;
    if (write && axi_control.write_error_resp != RESP_OKAY) begin
      if (axi_control.write_error_skip == 0) begin
        resp = axi_control.write_error_resp;
        axi_control.write_error_resp = RESP_OKAY;
      end else axi_control.write_error_skip--;
    end
    if (!write && axi_control.read_error_resp != RESP_OKAY) begin
      if (axi_control.read_error_skip == 0) begin
        resp = axi_control.read_error_resp;
        axi_control.read_error_resp = RESP_OKAY;
      end else axi_control.read_error_skip--;
    end
    if (resp[1]) note($sformatf("AXI slave answers the %s of %h with response %0d", write ? "write" : "read", address, resp));
    return resp;
  endfunction

  // Pick the next response among IDs whose oldest entry is due: any of
  // them, or the oldest of all when reordering is off
  function automatic int pick(ref response_t queues [4][$]);
    int candidates [$];
    int best;
    for (int id = 0; id < 4; id++)
      if (queues[id].size() > 0 && queues[id][0].due <= cycle) candidates.push_back(id);
    if (candidates.size() == 0) return -1;
    if (axi_control.reorder) return candidates[random.below(candidates.size())];
    best = candidates[0];
    foreach (candidates[k])
      if (queues[candidates[k]][0].order < queues[best][0].order) best = candidates[k];
    return best;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      write_requests.delete();
      write_beats.delete();
      for (int id = 0; id < 4; id++) begin
        write_responses[id].delete();
        read_responses[id].delete();
        read_beat[id] = 0;
        write_busy[id] = 0;
        read_busy[id] = 0;
      end
      b_showing = 0;
      r_showing = 0;
      aw_waiting = 0;
      ar_waiting = 0;
      axi_control.writes_outstanding = 0;
      axi_control.reads_outstanding = 0;
      awready_q <= 0;
      wready_q <= 0;
      arready_q <= 0;
      bvalid_q <= 0;
      rvalid_q <= 0;
      rlast_q <= 0;
    end else begin
      // Note the limit in force when each address is first presented, which
      // binds it even if the limit drops before the transfer
      if (m_axi_awvalid && !aw_waiting) begin
        aw_limit = axi_control.spill_limit;
        if (axi_control.aw_hold_next > 0) begin
          aw_hold = axi_control.aw_hold_next;
          axi_control.aw_hold_next = 0;
        end
      end
      if (aw_hold > 0) aw_hold--;
      if (m_axi_arvalid && !ar_waiting) ar_limit = axi_control.refill_limit;
      aw_waiting = m_axi_awvalid && !m_axi_awready;
      ar_waiting = m_axi_arvalid && !m_axi_arready;

      // Retire responses ahead of new addresses
      if (m_axi_bvalid && m_axi_bready) begin
        if (b_current.stray) model.stray_response();
        else begin
          if (b_current.held) axi_control.b_held = 0;
          model.write_response(b_current.address, b_current.resp);
          write_busy[b_current.id] = 0;
          axi_control.last_b_cycle = cycle;
          axi_control.writes_outstanding--;
          axi_control.b_count++;
        end
        b_showing = 0;
      end

      // Retire the read beat shown in this cycle
      if (m_axi_rvalid && m_axi_rready) begin
        response_t head;
        head = read_responses[r_id][0];
        if (head.stray) begin
          model.stray_response();
          axi_control.stray_beats_sent++;
        end else if (read_beat[r_id] == 0) model.read_response(head.address, head.resp);
        r_showing = 0;
        read_beat[r_id]++;
        if (read_beat[r_id] == head.beats) begin
          void'(read_responses[r_id].pop_front());
          read_beat[r_id] = 0;
          if (!head.stray) begin
            if (head.held) axi_control.r_held = 0;
            model.read_done(head.address);
            read_busy[r_id] = 0;
            axi_control.reads_outstanding--;
          end
        end
      end

      // Take write addresses
      if (m_axi_awvalid && m_axi_awready) begin
        if (write_busy[m_axi_awid]) fail($sformatf("write ID %0d reused before its response", m_axi_awid));
        write_busy[m_axi_awid] = 1;
        write_requests.push_back('{id: m_axi_awid, address: m_axi_awaddr});
        model.write_address(m_axi_awaddr);
        axi_control.last_aw_address = m_axi_awaddr;
        axi_control.aw_count++;
        axi_control.writes_outstanding++;
        if (axi_control.writes_outstanding > axi_control.max_writes_seen) axi_control.max_writes_seen = axi_control.writes_outstanding;
        if (axi_control.writes_outstanding > aw_limit)
          fail($sformatf("%0d write bursts outstanding, above the spill limit of %0d", axi_control.writes_outstanding, aw_limit));
      end

      // Take write data, which never runs ahead of its address
      if (m_axi_wvalid && m_axi_wready) begin
        if (write_beats.size() >= 16 * write_requests.size()) fail("write data beat before its write address");
        write_beats.push_back(m_axi_wdata);
      end

      // Store each complete burst, then queue its response; one response
      // is held when asked, while the other IDs go on
      while (write_requests.size() > 0 && write_beats.size() >= 16) begin
        request_t request;
        response_t response;
        logic [255:0] beats [16];
        request = write_requests.pop_front();
        for (int beat = 0; beat < 16; beat++) beats[beat] = write_beats.pop_front();
        model.write_data(request.address, beats);
        for (int beat = 0; beat < 16; beat++) memory[35'((request.address >> 5) + 40'(beat))] = beats[beat];
        response = '{id: request.id, address: request.address, resp: response_code(1, request.address),
                     due: due_time(write_responses[request.id], 1), order: next_order, stray: 0, held: 0, beats: 1};
        if (axi_control.b_hold_next > 0) begin
          response.due = cycle + longint'(axi_control.b_hold_next);
          response.held = 1;
          axi_control.b_hold_next = 0;
          axi_control.b_held = 1;
          note($sformatf("AXI slave holds the write response of %h", request.address));
        end
        write_responses[request.id].push_back(response);
        next_order++;
      end

      // Take read addresses
      if (m_axi_arvalid && m_axi_arready) begin
        response_t response;
        if (read_busy[m_axi_arid]) fail($sformatf("read ID %0d reused before its last beat", m_axi_arid));
        read_busy[m_axi_arid] = 1;
        model.read_address(m_axi_araddr);
        axi_control.ar_count++;
        axi_control.reads_outstanding++;
        if (axi_control.reads_outstanding > axi_control.max_reads_seen) axi_control.max_reads_seen = axi_control.reads_outstanding;
        if (axi_control.reads_outstanding > ar_limit)
          fail($sformatf("%0d read bursts outstanding, above the refill limit of %0d", axi_control.reads_outstanding, ar_limit));
        response = '{id: m_axi_arid, address: m_axi_araddr, resp: response_code(0, m_axi_araddr),
                     due: due_time(read_responses[m_axi_arid], 0), order: next_order, stray: 0, held: 0, beats: 16};
        if (axi_control.r_hold_next > 0) begin
          response.due = cycle + longint'(axi_control.r_hold_next);
          response.held = 1;
          axi_control.r_hold_next = 0;
          axi_control.r_held = 1;
          note($sformatf("AXI slave holds the read data of %h", m_axi_araddr));
        end
        read_responses[m_axi_arid].push_back(response);
        next_order++;
      end

      // Queue stray responses on IDs with nothing outstanding
      if (axi_control.stray_b_count > 0 && !write_busy[axi_control.stray_b_id] && write_responses[axi_control.stray_b_id].size() == 0) begin
        write_responses[axi_control.stray_b_id].push_back('{id: axi_control.stray_b_id, address: '0, resp: axi_control.stray_b_resp,
                                                            due: cycle, order: 0, stray: 1, held: 0, beats: 1});
        axi_control.stray_b_count--;
        note($sformatf("AXI slave sends a stray write response with ID %0d", axi_control.stray_b_id));
      end
      if (axi_control.stray_r_count > 0 && !read_busy[axi_control.stray_r_id] && read_responses[axi_control.stray_r_id].size() == 0) begin
        read_responses[axi_control.stray_r_id].push_back('{id: axi_control.stray_r_id, address: '0, resp: axi_control.stray_r_resp,
                                                           due: cycle, order: 0, stray: 1, held: 0,
                                                           beats: axi_control.stray_r_beats});
        axi_control.stray_r_count--;
        note($sformatf("AXI slave sends %0d stray read beats with ID %0d", axi_control.stray_r_beats, axi_control.stray_r_id));
      end

      // Choose the next write response
      if (!b_showing && random.chance(axi_control.valid_percent)) begin
        int id;
        id = pick(write_responses);
        if (id >= 0) begin
          b_current = write_responses[id].pop_front();
          b_showing = 1;
        end
      end

      // Choose the next read beat; a burst runs to its end unless
      // interleaving is on
      if (!r_showing && random.chance(axi_control.valid_percent)) begin
        int id;
        id = -1;
        if (!axi_control.interleave)
          for (int k = 0; k < 4; k++) if (read_beat[k] != 0) id = k;
        if (id < 0) id = pick(read_responses);
        if (id >= 0) begin
          r_id = id;
          r_showing = 1;
        end
      end

      // Present the outputs for the next cycle
      bvalid_q <= b_showing;
      bid_q <= b_current.id;
      bresp_q <= b_current.resp;
      rvalid_q <= r_showing;
      if (r_showing) begin
        response_t head;
        head = read_responses[r_id][0];
        rid_q <= 2'(r_id);
        rresp_q <= head.resp;
        rlast_q <= read_beat[r_id] == head.beats - 1;
        rdata_q <= head.stray ? {random.word(), random.word()}
                              : memory_read(35'((head.address >> 5) + 40'(read_beat[r_id])));
      end
      awready_q <= aw_hold == 0 && random.chance(axi_control.ready_percent);
      wready_q <= random.chance(axi_control.ready_percent);
      arready_q <= random.chance(axi_control.ready_percent);
    end
  end

endmodule
