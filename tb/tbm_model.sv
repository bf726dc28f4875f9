// Tile buffer reference model

package tbm_model_pkg;

  localparam int ATTACHMENTS = 5;
  localparam int PORTS = 4;

  // Bank count of the build, 6, 8 or 10
`ifdef TBM_NUM_BANKS
  localparam int BANKS = `TBM_NUM_BANKS;
`else
  localparam int BANKS = 8;
`endif
  localparam int FRAMES = 8 * BANKS;
  localparam int QUADS = 1024;
  localparam int RING_BITS = 103;

  // Ring field positions, bit 0 nearest ring_so
  localparam int RING_CG_ENABLE = 0;
  localparam int RING_ENGINE_WEIGHT = 1;
  localparam int RING_SPILL_LIMIT = 3;
  localparam int RING_REFILL_LIMIT = 6;
  localparam int RING_AXI_CACHE = 9;
  localparam int RING_AXI_PROT = 13;
  localparam int RING_AXI_QOS = 16;
  localparam int RING_ERROR_CLEAR = 20;
  localparam int RING_ERROR_STATUS = 21;
  localparam int RING_SPILL_COUNT = 39;
  localparam int RING_REFILL_COUNT = 55;
  localparam int RING_STALL_COUNT = 71;

  typedef struct packed {
    logic error_clear;
    logic [3:0] axi_qos;
    logic [2:0] axi_prot;
    logic [3:0] axi_cache;
    logic [2:0] refill_limit;
    logic [2:0] spill_limit;
    logic [1:0] engine_weight;
    logic cg_enable;
  } ring_config_t;

  localparam ring_config_t CONFIG_RESET = '{
    error_clear: 1'b0,
    axi_qos: 4'b0000,
    axi_prot: 3'b000,
    axi_cache: 4'b0011,
    refill_limit: 3'd2,
    spill_limit: 3'd2,
    engine_weight: 2'd0,
    cg_enable: 1'b1
  };

  typedef struct packed {
    logic stray;
    logic [4:0] page;
    logic [2:0] attach;
    logic [1:0] axi_resp;
    logic axi_read;
    logic axi_flag;
    logic illegal;
    logic [2:0] desc_code;
    logic desc_flag;
  } error_status_t;

  typedef struct packed {
    logic [31:0] stall_count;
    logic [15:0] refill_count;
    logic [15:0] spill_count;
    error_status_t error_status;
    ring_config_t config_bits;
  } ring_word_t;

  // Descriptor fields
  localparam logic [1:0] OP_ATTACH = 2'd0;
  localparam logic [1:0] OP_BEGIN = 2'd1;
  localparam logic [1:0] OP_END = 2'd2;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  function automatic logic [63:0] descriptor(logic [1:0] op, int attach, int log2_samples, int priority_level,
                                              bit load, bit store, logic [39:0] base);
    logic [63:0] word;
    word = '0;
    word[1:0] = op;
    word[4:2] = 3'(attach);
    word[6:5] = 2'(log2_samples);
    word[9:7] = 3'(priority_level);
    word[10] = load;
    word[11] = store;
    word[42:12] = base[39:9];
    return word;
  endfunction

  // Run bookkeeping
  longint unsigned cycle = 0;
  int error_count = 0;

  int message_count [string];
  int lines_printed = 0;

  // Print the first few of each kind of error, so that one flood does not
  // hide the others
  function automatic void fail(string message);
    string kind;
    error_count++;
    kind = message.len() > 24 ? message.substr(0, 23) : message;
    if (!message_count.exists(kind)) message_count[kind] = 0;
    message_count[kind]++;
    if (message_count[kind] <= 3 && lines_printed < 100) begin
      $display("BENCH ERROR cycle %0d: %s", cycle, message);
      lines_printed++;
    end
  endfunction

  function automatic void note(string message);
    $display("[cycle %0d] %s", cycle, message);
  endfunction

  // Pseudo-random source, independent of the simulator's seed
  class tbm_random;
    logic [63:0] state;

    function new(longint unsigned seed);
      state = 64'(seed) ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
    endfunction

    function logic [63:0] next64();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1) return 0;
      return int'(next64() % 64'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [127:0] word();
      return {next64(), next64()};
    endfunction
  endclass

  // Bank map
  // At six and ten banks quads 0 and 1 of a page's odd row sit in banks that
  // follow the frame, which the bench cannot see, so their bank is -1 and no
  // bank check counts them.
  function automatic bit remainder_quad(logic [7:0] quad);
    return BANKS != 8 && quad[4] && quad[3:1] == 3'd0;
  endfunction

  function automatic int bank_of(int attach, int sample, logic [7:0] quad);
    int x;
    int y;
    x = int'(quad[3:0]);
    y = int'(quad[7:4]);
    if (remainder_quad(quad)) return -1;
    case (BANKS)
      6: return (x + 2 * int'(quad[4]) + int'(quad[5]) + sample + attach) % 6;
      10: return (x + 4 * y + 2 * sample + attach) % 10;
      default: return (x + 2 * y + 2 * sample + attach) % 8;
    endcase
  endfunction

  // Figures that the specification gives for eight banks alone are printed
  // at other bank counts but not judged
  localparam bit EIGHT_BANK_FIGURES = BANKS == 8;

  function automatic int page_of(int sample, logic [7:0] quad);
    return sample * 8 + int'(quad[7:5]);
  endfunction

  // Bank arbitration
  // Round robin over ports 0 to 3 and then the engine, from the position of
  // the last round-robin winner. An engine write, or a read that has waited
  // 4 - weight cycles, wins at once, and such an urgent grant keeps the
  // position, also when it falls on the engine's own turn.
  localparam int ENGINE = PORTS;

  // Longest loss run of a port at its bank, in cycles, with the engine at
  // the bank and with no engine request
  localparam int BANK_WAIT_LIMIT = BANKS == 6 ? 6 : 5;
  localparam int ZERO_FILL_LOSS_LIMIT = BANKS == 6 ? 6 : 5;
  localparam int REFILL_LOSS_LIMIT = BANKS == 8 ? 4 : 5;
  localparam int IDLE_LOSS_LIMIT = 3;

  function automatic int read_loss_limit(int weight);
    if (BANKS == 6) return weight == 3 ? 6 : 5;
    if (BANKS == 10) return 5;
    return weight < 2 ? 4 : 5;
  endfunction

  // Winner of the rotation alone, or -1 with no request
  function automatic int rotation_winner(int position, bit [PORTS-1:0] ports, bit engine);
    for (int step = 1; step <= PORTS + 1; step++) begin
      int requester;
      requester = (position + step) % (PORTS + 1);
      if (requester == ENGINE ? engine : ports[requester]) return requester;
    end
    return -1;
  endfunction

  // Position after a cycle in which the given requester won
  function automatic int position_after(int position, int winner, bit urgent);
    if (winner != ENGINE) return winner;
    return urgent ? position : ENGINE;
  endfunction

  // Requesting ports that the rotation serves before the engine
  function automatic int engine_turn(int position, bit [PORTS-1:0] requesting);
    int turn;
    turn = 0;
    for (int p = position == ENGINE ? 0 : position + 1; p < PORTS; p++)
      if (requesting[p]) turn++;
    return turn;
  endfunction

  // Cycles that an engine request waits at a bank where the given ports
  // request in every cycle, from the position before its first request. A
  // write never waits; a read waits for its turn, or 4 - weight cycles if
  // that comes first.
  function automatic int engine_wait(bit write, int weight, int position, bit [PORTS-1:0] requesting);
    int turn;
    if (write) return 0;
    turn = engine_turn(position, requesting);
    return turn < 4 - weight ? turn : 4 - weight;
  endfunction

  // Wait of a read whose weight changes while it waits, with the new weight
  // in force from the given cycle after its first request
  function automatic int read_wait_across(int turn, int weight_before, int weight_after, int change);
    for (int waited = 0; waited < 4; waited++)
      if (waited >= turn || waited >= 4 - (waited >= change ? weight_after : weight_before)) return waited;
    return 4;
  endfunction

  // Memory behind the AXI slave, one entry per 32-byte beat
  logic [255:0] memory [logic [34:0]];

  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] h;
    h = value ^ (value >> 16);
    h = h * 32'h7FEB_352D;
    h = h ^ (h >> 15);
    h = h * 32'h846C_A68B;
    h = h ^ (h >> 16);
    return h;
  endfunction

  // Give unwritten memory a distinct value at every address, so that a refill
  // from the wrong address or of the wrong half cannot match.
  function automatic logic [255:0] memory_pattern(logic [34:0] beat);
    logic [255:0] data;
    for (int word = 0; word < 8; word++)
      data[32 * word +: 32] = mix32(beat[31:0] ^ {beat[34:32], 29'(word) << 26} ^ 32'hC0DE_0000);
    return data;
  endfunction

  function automatic logic [255:0] memory_read(logic [34:0] beat);
    if (memory.exists(beat)) return memory[beat];
    return memory_pattern(beat);
  endfunction

  // AXI slave settings and requests from the bench
  class tbm_axi_control;
    int latency_min = 4;
    int latency_max = 12;
    int ready_percent = 100;
    int valid_percent = 100;
    bit reorder = 1;
    bit interleave = 0;
    int exokay_percent = 0;
    int write_delay = 0;
    int aw_hold_next = 0;
    int b_hold_next = 0;
    int r_hold_next = 0;
    bit b_held = 0;
    bit r_held = 0;
    longint unsigned last_b_cycle = 0;
    logic [1:0] write_error_resp = RESP_OKAY;
    int write_error_skip = 0;
    logic [1:0] read_error_resp = RESP_OKAY;
    int read_error_skip = 0;
    int stray_b_count = 0;
    logic [1:0] stray_b_id = 0;
    logic [1:0] stray_b_resp = RESP_OKAY;
    int stray_r_count = 0;
    logic [1:0] stray_r_id = 0;
    logic [1:0] stray_r_resp = RESP_OKAY;
    int stray_r_beats = 16;
    longint unsigned stray_beats_sent = 0;
    int writes_outstanding = 0;
    int reads_outstanding = 0;
    longint unsigned aw_count = 0;
    logic [39:0] last_aw_address = 0;
    longint unsigned ar_count = 0;
    longint unsigned b_count = 0;
    int spill_limit = 2;
    int refill_limit = 2;
    int max_writes_seen = 0;
    int max_reads_seen = 0;
  endclass

  typedef enum int {PASS_IDLE, PASS_OPEN, PASS_CLOSING} pass_state_t;

  typedef struct {
    bit valid;
    int log2_samples;
    int priority_level;
    bit load;
    bit store;
    logic [39:0] base;
  } slot_t;

  class tbm_model;
    slot_t slot [ATTACHMENTS];
    pass_state_t state = PASS_IDLE;
    int passes_done = 0;

    // Contents of every quad in the open pass, and every value it has held
    // Flat arrays indexed by attachment * QUADS + quad, allocated once to
    // keep the class small
    logic [127:0] value [];
    logic [127:0] in_memory_before [];
    logic [127:0] history [][$];
    bit has_frame [ATTACHMENTS][32];
    bit written [ATTACHMENTS][32];
    bit copied_out [ATTACHMENTS][32];
    int write_bursts [ATTACHMENTS][32];
    int writes_in_flight [ATTACHMENTS][32];
    int reads_in_flight [ATTACHMENTS][32];

    // Refills issued at op 1, before the first pixel request of the pass
    bit fetched_at_begin [ATTACHMENTS][32];
    bit pixels_taken;

    // Expected error status
    bit desc_flag;
    int desc_code;
    bit illegal_flag;
    bit axi_flag;
    bit axi_read;
    logic [1:0] axi_resp;
    int axi_attach;
    int axi_page;
    bit stray_flag;
    longint unsigned error_change_cycle = 0;
    bit errors_since_reset;

    function new();
      value = new[ATTACHMENTS * QUADS];
      in_memory_before = new[ATTACHMENTS * QUADS];
      history = new[ATTACHMENTS * QUADS];
      reset();
    endfunction

    function void reset();
      for (int a = 0; a < ATTACHMENTS; a++) slot[a].valid = 0;
      state = PASS_IDLE;
      errors_since_reset = 0;
      for (int a = 0; a < ATTACHMENTS; a++)
        for (int p = 0; p < 32; p++) begin
          writes_in_flight[a][p] = 0;
          reads_in_flight[a][p] = 0;
        end
      clear_errors();
    endfunction

    function void clear_errors();
      desc_flag = 0;
      desc_code = 0;
      illegal_flag = 0;
      axi_flag = 0;
      axi_read = 0;
      axi_resp = 0;
      axi_attach = 0;
      axi_page = 0;
      stray_flag = 0;
      error_change_cycle = cycle;
    endfunction

    function void error_event();
      errors_since_reset = 1;
      error_change_cycle = cycle;
    endfunction

    function bit any_error();
      return desc_flag || illegal_flag || axi_flag || stray_flag;
    endfunction

    function int pages(int attach);
      return 8 << slot[attach].log2_samples;
    endfunction

    // Descriptor port: returns 0 when taken, else the error code
    function int descriptor_accept(logic [63:0] word);
      logic [1:0] op;
      int attach;
      int code;
      op = word[1:0];
      attach = int'(word[4:2]);
      code = 0;
      if (op == 2'd3 || attach > 4 || word[6:5] == 2'd3 || word[63:43] != 0) code = 1;
      else if (op == OP_END && state != PASS_OPEN) code = 4;
      else if (op != OP_END && state != PASS_IDLE) code = 3;
      else if (op != OP_END && slot[attach].valid) code = 2;
      if (code != 0) begin
        if (!desc_flag) desc_code = code;
        desc_flag = 1;
        error_event();
        return code;
      end
      if (op == OP_END) begin
        state = PASS_CLOSING;
        return 0;
      end
      slot[attach].valid = 1;
      slot[attach].log2_samples = int'(word[6:5]);
      slot[attach].priority_level = int'(word[9:7]);
      slot[attach].load = word[10];
      slot[attach].store = word[11];
      slot[attach].base = {word[42:12], 9'b0};
      if (op == OP_BEGIN) pass_begin();
      return 0;
    endfunction

    // Allocation in priority order, ties by attachment number
    function void pass_begin();
      int frames_left;
      frames_left = FRAMES;
      for (int level = 0; level < 8; level++)
        for (int a = 0; a < ATTACHMENTS; a++)
          if (slot[a].valid && slot[a].priority_level == level)
            for (int p = 0; p < 32; p++) begin
              has_frame[a][p] = p < pages(a) && frames_left > 0;
              if (has_frame[a][p]) frames_left--;
            end
      for (int a = 0; a < ATTACHMENTS; a++) begin
        for (int p = 0; p < 32; p++) begin
          written[a][p] = 0;
          copied_out[a][p] = 0;
          write_bursts[a][p] = 0;
          fetched_at_begin[a][p] = 0;
          if (!slot[a].valid) has_frame[a][p] = 0;
        end
        for (int i = 0; i < QUADS; i++) begin
          logic [255:0] beat;
          beat = slot[a].valid ? memory_read(35'((slot[a].base + 40'(i * 16)) >> 5)) : '0;
          in_memory_before[a * QUADS + i] = beat[128 * (i % 2) +: 128];
          value[a * QUADS + i] = slot[a].valid && slot[a].load ? in_memory_before[a * QUADS + i] : '0;
          history[a * QUADS + i].delete();
          history[a * QUADS + i].push_back(value[a * QUADS + i]);
        end
      end
      pixels_taken = 0;
      state = PASS_OPEN;
    endfunction

    // Every loaded page that got a frame at op 1 has been fetched once
    function void check_begin_fills();
      int missing;
      missing = 0;
      for (int a = 0; a < ATTACHMENTS; a++)
        for (int p = 0; p < 32; p++)
          if (slot[a].valid && slot[a].load && has_frame[a][p] && !fetched_at_begin[a][p]) begin
            missing++;
            if (missing <= 4) fail($sformatf("attachment %0d page %0d got a frame at op 1 but was not refilled", a, p));
          end
      if (missing > 4) fail($sformatf("%0d pages with a frame at op 1 were not refilled", missing));
    endfunction

    function bit legal(int attach, int sample);
      return state == PASS_OPEN && attach < ATTACHMENTS && slot[attach].valid && sample < (1 << slot[attach].log2_samples);
    endfunction

    // Pixel port: returns the data that a read must see
    function logic [127:0] pixel_accept(int port, bit write, int attach, int sample, logic [7:0] quad, logic [127:0] wdata);
      int i;
      if (state != PASS_OPEN) begin
        fail($sformatf("port %0d accepted a request while no pass was open", port));
        return '0;
      end
      pixels_taken = 1;
      if (!legal(attach, sample)) begin
        illegal_flag = 1;
        error_event();
        return '0;
      end
      i = sample * 256 + int'(quad);
      if (write) begin
        value[attach * QUADS + i] = wdata;
        written[attach][i / 32] = 1;
        history[attach * QUADS + i].push_back(wdata);
        return '0;
      end
      return value[attach * QUADS + i];
    endfunction

    // Take the word that won a race between two ports
    function void settle_value(int attach, int i, logic [127:0] data);
      value[attach * QUADS + i] = data;
      if (!in_history(attach, i, data)) fail($sformatf("attachment %0d quad %0d settled on %h, which no port wrote", attach, i, data));
    endfunction

    function bit find_page(logic [39:0] address, output int attach, output int page);
      for (int a = 0; a < ATTACHMENTS; a++)
        if (slot[a].valid && address >= slot[a].base && address < slot[a].base + 40'(pages(a) * 512)) begin
          attach = a;
          page = int'((address - slot[a].base) >> 9);
          return address[8:0] == 0;
        end
      attach = 0;
      page = 0;
      return 0;
    endfunction

    function bit in_history(int attach, int i, logic [127:0] data);
      foreach (history[attach * QUADS + i][k])
        if (history[attach * QUADS + i][k] == data) return 1;
      return 0;
    endfunction

    // AXI write address: a page of an attachment of this pass
    function void write_address(logic [39:0] address);
      int a, p;
      if (state == PASS_IDLE) fail($sformatf("write burst to %h with no pass open", address));
      else if (!find_page(address, a, p)) fail($sformatf("write burst to %h, outside every attachment", address));
      else begin
        if (writes_in_flight[a][p] != 0) fail($sformatf("second write of attachment %0d page %0d outstanding", a, p));
        writes_in_flight[a][p]++;

        // A page that no port wrote is clean: a loaded one always has its
        // memory copy, and a zero-filled one needs at most one copy
        if (!written[a][p] && slot[a].load) fail($sformatf("clean loaded page %0d of attachment %0d written out", p, a));
        if (!written[a][p] && !slot[a].load && write_bursts[a][p] != 0)
          fail($sformatf("unwritten page %0d of attachment %0d written out twice", p, a));
        write_bursts[a][p]++;
      end
    endfunction

    // AXI write data: every quad holds a value that it had in this pass, and
    // a page whose memory copy is current is never written out again
    function void write_data(logic [39:0] address, logic [255:0] beats [16]);
      int a, p;
      bit same;
      if (state == PASS_IDLE || !find_page(address, a, p)) return;
      same = 1;
      for (int beat = 0; beat < 16; beat++)
        if (beats[beat] != memory_read(35'((address >> 5) + 40'(beat)))) same = 0;
      if (same && (slot[a].load || copied_out[a][p]))
        fail($sformatf("page %0d of attachment %0d written out unchanged over its memory copy", p, a));
      for (int beat = 0; beat < 16; beat++)
        for (int half = 0; half < 2; half++) begin
          int i;
          i = p * 32 + beat * 2 + half;
          if (!in_history(a, i, beats[beat][128 * half +: 128]))
            fail($sformatf("write burst to %h beat %0d half %0d: %h is no value of attachment %0d quad %0d (now %h)",
                           address, beat, half, beats[beat][128 * half +: 128], a, i, value[a * QUADS + i]));
        end
      copied_out[a][p] = 1;
    endfunction

    function void write_response(logic [39:0] address, logic [1:0] resp);
      int a, p;
      if (state != PASS_IDLE && find_page(address, a, p) && writes_in_flight[a][p] > 0) writes_in_flight[a][p]--;
      if (resp[1]) record_axi_error(0, resp, a, p);
    endfunction

    // AXI read address: only a loaded page or one copied out earlier, and
    // never while a write of that page waits for its response
    function void read_address(logic [39:0] address);
      int a, p;
      if (state == PASS_IDLE) fail($sformatf("read burst from %h with no pass open", address));
      else if (!find_page(address, a, p)) fail($sformatf("read burst from %h, outside every attachment", address));
      else begin
        if (!slot[a].load && !copied_out[a][p])
          fail($sformatf("refill of attachment %0d page %0d, which has no copy in memory", a, p));
        if (writes_in_flight[a][p] != 0)
          fail($sformatf("refill of attachment %0d page %0d issued before its write response", a, p));
        if (reads_in_flight[a][p] != 0) fail($sformatf("second refill of attachment %0d page %0d outstanding", a, p));
        reads_in_flight[a][p]++;

        // Before any pixel request only the pages given a frame at op 1 fill
        if (!pixels_taken) begin
          if (!has_frame[a][p])
            fail($sformatf("refill of attachment %0d page %0d before any pixel request, but op 1 gave it no frame", a, p));
          fetched_at_begin[a][p] = 1;
        end
      end
    endfunction

    function void read_response(logic [39:0] address, logic [1:0] resp);
      int a, p;
      if (!resp[1]) return;
      void'(find_page(address, a, p));
      record_axi_error(1, resp, a, p);
    endfunction

    function void read_done(logic [39:0] address);
      int a, p;
      if (state != PASS_IDLE && find_page(address, a, p) && reads_in_flight[a][p] > 0) reads_in_flight[a][p]--;
    endfunction

    function void record_axi_error(bit read, logic [1:0] resp, int attach, int page);
      if (!axi_flag) begin
        axi_flag = 1;
        axi_read = read;
        axi_resp = resp;
        axi_attach = attach;
        axi_page = page;
      end
      error_event();
    endfunction

    function void stray_response();
      stray_flag = 1;
      error_event();
    endfunction

    // Pass end: memory against the pass's contents
    function void pass_done();
      int mismatches;
      mismatches = 0;
      if (state != PASS_CLOSING) fail("desc_done with no pass closing");
      for (int a = 0; a < ATTACHMENTS; a++) begin
        if (!slot[a].valid) continue;
        for (int i = 0; i < pages(a) * 32; i++) begin
          logic [255:0] beat;
          logic [127:0] stored;
          beat = memory_read(35'((slot[a].base + 40'(i * 16)) >> 5));
          stored = beat[128 * (i % 2) +: 128];
          if (slot[a].store ? stored != value[a * QUADS + i]
                            : stored != in_memory_before[a * QUADS + i] && !in_history(a, i, stored)) begin
            mismatches++;
            if (mismatches <= 8)
              fail($sformatf("after pass end attachment %0d quad %0d holds %h in memory, expected %h", a, i, stored, value[a * QUADS + i]));
          end
        end
      end
      if (mismatches > 8) fail($sformatf("after pass end %0d quads differ in memory", mismatches));
      for (int a = 0; a < ATTACHMENTS; a++) slot[a].valid = 0;
      state = PASS_IDLE;
      passes_done++;
    endfunction

    // Error status read through the ring
    function void check_error_status(error_status_t status);
      if (!errors_since_reset && status != 0) fail($sformatf("error status %h with no error since rst_n", status));
      if (status.desc_flag != desc_flag) fail($sformatf("error status descriptor flag %0d, expected %0d", status.desc_flag, desc_flag));
      if (desc_flag && int'(status.desc_code) != desc_code)
        fail($sformatf("error status descriptor code %0d, expected %0d", status.desc_code, desc_code));
      if (status.illegal != illegal_flag) fail($sformatf("error status illegal access flag %0d, expected %0d", status.illegal, illegal_flag));
      if (status.stray != stray_flag) fail($sformatf("error status stray response flag %0d, expected %0d", status.stray, stray_flag));
      if (status.axi_flag != axi_flag) fail($sformatf("error status AXI flag %0d, expected %0d", status.axi_flag, axi_flag));
      else if (axi_flag && (status.axi_read != axi_read || status.axi_resp != axi_resp || int'(status.attach) != axi_attach ||
                            int'(status.page) != axi_page))
        fail($sformatf("error status AXI read %0d resp %0d attachment %0d page %0d, expected %0d %0d %0d %0d",
                       status.axi_read, status.axi_resp, status.attach, status.page, axi_read, axi_resp, axi_attach, axi_page));
    endfunction
  endclass

  tbm_model model;
  tbm_axi_control axi_control;

endpackage
