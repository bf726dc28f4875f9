// Engine page control

module tbm_engine_pages #(
  parameter int NUM_BANKS = 8,
  parameter int FRAME_BITS = 6
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic cfg_cg_enable,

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
  input  logic [FRAME_BITS-1:0] pt_read_frame,
  output logic pt_clear_all,
  input  logic [319:0] pt_all_state,
  input  logic [159:0] pt_all_dirty,
  input  logic [159:0] pt_all_in_memory,
  input  logic [159:0] pt_all_referenced,

  // Bank mover
  output logic mover_start,
  output logic [1:0] mover_kind,
  output logic [2:0] mover_attach,
  output logic [4:0] mover_page,
  output logic [FRAME_BITS-1:0] mover_frame,
  output logic [1:0] mover_slot,
  input  logic mover_idle,
  input  logic mover_fill_done,

  // Refill bursts
  output logic refill_request_valid,
  input  logic refill_request_ready,
  output logic [2:0] refill_request_attach,
  output logic [4:0] refill_request_page,
  output logic [30:0] refill_request_address,
  input  logic refill_full_valid,
  input  logic [1:0] refill_full_slot,
  input  logic [2:0] refill_full_attach,
  input  logic [4:0] refill_full_page,
  output logic refill_release_valid,
  output logic [1:0] refill_release_slot,
  input  logic refill_busy,

  // Spill bursts
  output logic spill_request_valid,
  input  logic spill_request_ready,
  input  logic [1:0] spill_request_slot,
  output logic spill_request_zero,
  output logic spill_request_evict,
  output logic [2:0] spill_request_attach,
  output logic [4:0] spill_request_page,
  output logic [30:0] spill_request_address,
  input  logic spill_done_valid,
  input  logic [1:0] spill_done_slot,
  input  logic spill_done_evict,
  input  logic [2:0] spill_done_attach,
  input  logic [4:0] spill_done_page,
  output logic spill_done_ack,
  input  logic spill_busy
);

  import tbm_pkg::*;

  localparam int ENTRIES = NUM_ATTACH * PAGES;
  localparam int NUM_FRAMES = 8 * NUM_BANKS;
  localparam int QUEUE = NUM_PORTS;
  localparam int FILL_GROUP = 16;

  localparam logic [1:0] KIND_ZERO = 2'd0;
  localparam logic [1:0] KIND_REFILL = 2'd1;
  localparam logic [1:0] KIND_COPY = 2'd2;

  localparam logic [2:0] PASS_RUN = 3'd0;
  localparam logic [2:0] PASS_CANCEL = 3'd1;
  localparam logic [2:0] PASS_DRAIN = 3'd2;
  localparam logic [2:0] PASS_STORE = 3'd3;
  localparam logic [2:0] PASS_STORE_WAIT = 3'd4;
  localparam logic [2:0] PASS_CLEAR = 3'd5;

  typedef enum logic [3:0] {
    ACTION_NONE,
    ACTION_SPILL_DONE,
    ACTION_RESIDENT,
    ACTION_ASSIGN,
    ACTION_REFILL_COPY,
    ACTION_DECIDE,
    ACTION_CONFIRM,
    ACTION_FAULT,
    ACTION_ZERO,
    ACTION_CANCEL,
    ACTION_STORE
  } action_t;

  localparam logic [4:0] MASK_STATE = 5'(1) << FIELD_STATE;
  localparam logic [4:0] MASK_FRAME = 5'(1) << FIELD_FRAME;
  localparam logic [4:0] MASK_DIRTY = 5'(1) << FIELD_DIRTY;
  localparam logic [4:0] MASK_IN_MEMORY = 5'(1) << FIELD_IN_MEMORY;
  localparam logic [4:0] MASK_REFERENCED = 5'(1) << FIELD_REFERENCED;

  logic [2:0] pass;
  logic pass_reset;
  action_t action;

  // Whole-table views, padded to 256 entries so that every entry number reads in range
  logic [255:0] resident;
  logic [255:0] absent;
  logic [255:0] spilling;
  logic [255:0] filling;
  logic [255:0] dirty_map;
  logic [255:0] in_memory_map;
  logic [255:0] referenced_map;
  logic [255:0] pending_map;
  logic [255:0] holding;
  logic [255:0] held;
  logic any_moving;

  // Slot fields, padded to eight attachments
  logic [7:0] valid_map;
  logic [7:0] load_map;
  logic [7:0] store_map;
  logic [15:0] samples_map;
  logic [247:0] base_map;

  // Memory address bits 39:9 of a page
  function automatic logic [30:0] page_address(input logic [247:0] bases, input logic [2:0] attach, input logic [4:0] page);
    return bases[31*attach +: 31] + 31'(page);
  endfunction

  // First set bit of an entry map, as a balanced tree of 2:1 choices
  function automatic logic [8:0] first_entry(input logic [255:0] map);
    logic [255:0] found;
    logic [255:0][7:0] index;
    found = map;
    index = '0;
    for (int level = 0; level < 8; level++) begin
      for (int node = 0; node < (128 >> level); node++) begin
        index[node] = found[2*node] ? index[2*node] : (index[2*node+1] | 8'(1 << level));
        found[node] = found[2*node] | found[2*node+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // First set bit at or after start, going round
  function automatic logic [8:0] first_entry_from(input logic [255:0] map, input logic [7:0] start);
    logic [8:0] upper_first;
    logic [8:0] any_first;
    upper_first = first_entry(map & ({256{1'b1}} << start));
    any_first = first_entry(map);
    return upper_first[8] ? upper_first : any_first;
  endfunction

  // First set page of a map, as a balanced tree of 2:1 choices
  function automatic logic [5:0] first_page(input logic [PAGES-1:0] map);
    logic [PAGES-1:0] found;
    logic [PAGES-1:0][4:0] index;
    found = map;
    index = '0;
    for (int level = 0; level < 5; level++) begin
      for (int node = 0; node < (16 >> level); node++) begin
        index[node] = found[2*node] ? index[2*node] : (index[2*node+1] | 5'(1 << level));
        found[node] = found[2*node] | found[2*node+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // First set page of an attachment at or after start, going round
  function automatic logic [5:0] first_page_from(input logic [PAGES-1:0] map, input logic [4:0] start);
    logic [5:0] upper_first;
    logic [5:0] any_first;
    upper_first = first_page(map & ({PAGES{1'b1}} << start));
    any_first = first_page(map);
    return upper_first[5] ? upper_first : any_first;
  endfunction

  // Decode the page states
  always_comb begin
    resident = '0;
    absent = '0;
    spilling = '0;
    filling = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      resident[entry] = pt_all_state[2*entry +: 2] == PAGE_RESIDENT;
      absent[entry] = pt_all_state[2*entry +: 2] == PAGE_ABSENT;
      spilling[entry] = pt_all_state[2*entry +: 2] == PAGE_SPILLING;
      filling[entry] = pt_all_state[2*entry +: 2] == PAGE_FILLING;
    end
  end

  assign any_moving = |{spilling, filling};
  assign dirty_map = 256'(pt_all_dirty);
  assign in_memory_map = 256'(pt_all_in_memory);
  assign referenced_map = 256'(pt_all_referenced);
  assign valid_map = 8'(slot_valid);
  assign load_map = 8'(slot_load);
  assign store_map = 8'(slot_store);
  assign samples_map = 16'(slot_log2_samples);
  assign base_map = 248'(slot_base);

  // Mark every page held in a skid buffer, translate stage or request register
  always_comb begin
    holding = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int hold = 0; hold < 3 * NUM_PORTS; hold++) begin
        holding[entry] = holding[entry] | (hold_valid[hold] & (hold_attach[3*hold +: 3] == 3'(entry / PAGES))
                                           & (hold_page[5*hold +: 5] == 5'(entry % PAGES)));
      end
    end
  end

  // Register the held pages as the ports hand them over.
  // The victim search and the fill order see them one cycle late. The search stays safe because
  // the SPILLING write is followed by the wait on the request registers: an access that enters a
  // port after the sampled cycle either reaches its request register before that write, where the
  // wait finds it, or translates the page as SPILLING and stalls. A page filled for a fault stays
  // held from before its fill until its access is granted, so it is still never a victim.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= holding;
    end
  end

  // Fault queue
  logic [2:0] queue_count;
  logic [2:0] queue_attach [QUEUE];
  logic [4:0] queue_page [QUEUE];
  logic [1:0] fault_turn;
  logic capture;
  logic [1:0] capture_port;
  logic pop;
  logic [7:0] head_entry;

  // Free frames and frames in eviction
  logic [NUM_FRAMES-1:0] free_map;
  logic [NUM_FRAMES-1:0] frame_owned;
  logic free_any;
  logic [FRAME_BITS-1:0] free_first;
  logic [FRAME_BITS:0] free_count;
  logic [FRAME_BITS:0] evicting;

  // Fills waiting to be issued; fault fills and pages that a port waits on go first
  logic [ENTRIES-1:0] fill_pending;
  logic [ENTRIES-1:0] fill_urgent;
  logic [255:0] zero_pending;
  logic [255:0] refill_pending;
  logic zero_next_valid;
  logic [7:0] zero_next;
  logic refill_next_valid;
  logic [7:0] refill_next;
  logic cancel_next_valid;
  logic [7:0] cancel_next;
  logic zero_ready;
  logic refill_ready;
  logic cancel_ready;
  logic refill_issue;
  logic [7:0] zero_turn;
  logic [7:0] refill_turn;

  // Victim search, candidate and victim
  logic search_start;
  logic search_valid;
  logic [NUM_ATTACH-1:0] search_found;
  logic [4:0] search_page [NUM_ATTACH];
  logic [4:0] pointer [NUM_ATTACH];
  logic candidate_valid;
  logic [7:0] candidate;
  logic victim_valid;
  logic [7:0] victim;
  logic [FRAME_BITS-1:0] victim_frame;
  logic [FRAME_BITS-1:0] evict_frame [4];
  logic [FRAME_BITS-1:0] release_frame;
  logic victim_in_request;
  logic victim_clean;
  logic [4:0] chances;

  // Fill job in the mover, and its completion
  logic job_refill;
  logic [1:0] job_slot;
  logic [7:0] job_entry;
  logic resident_pending;
  logic resident_refill;
  logic [1:0] resident_slot;
  logic [7:0] resident_entry;
  logic mover_ready;

  // Pass-end store walk
  logic [7:0] store_entry;
  logic store_done;
  logic store_in_pass;
  logic store_needed;
  logic store_resident;

  // Choose the next fault to capture, round robin over the ports
  always_comb begin
    capture = 1'b0;
    capture_port = fault_turn;
    for (int step = NUM_PORTS - 1; step >= 0; step--) begin
      logic [1:0] port;
      logic queued;
      port = 2'(fault_turn + 2'(step));
      queued = 1'b0;
      for (int entry = 0; entry < QUEUE; entry++) begin
        queued = queued | ((3'(entry) < queue_count) & (queue_attach[entry] == fault_attach[3*port +: 3])
                           & (queue_page[entry] == fault_page[5*port +: 5]));
      end
      if (fault_valid[port] && !queued) begin
        capture = pass == PASS_RUN;
        capture_port = port;
      end
    end
  end

  assign head_entry = {queue_attach[0], queue_page[0]};

  // Pick a free frame
  always_comb begin
    logic [8:0] first;
    first = first_entry(256'(free_map));
    free_any = first[8];
    free_first = FRAME_BITS'(first[7:0]);
  end

  // Check the victim against the request registers only
  always_comb begin
    victim_in_request = 1'b0;
    for (int port = 0; port < NUM_PORTS; port++) begin
      victim_in_request = victim_in_request | (hold_valid[3*port+2] & ({hold_attach[9*port+6 +: 3], hold_page[15*port+10 +: 5]} == victim));
    end
  end

  assign victim_clean = ~dirty_map[victim] & in_memory_map[victim];
  assign mover_ready = mover_idle;
  assign pending_map = 256'(fill_pending);
  assign zero_ready = zero_next_valid & pending_map[zero_next];
  assign refill_ready = refill_next_valid & pending_map[refill_next];
  assign cancel_ready = cancel_next_valid & pending_map[cancel_next];

  // Walk the entries of store attachments at pass end
  assign store_done = store_entry == 8'(ENTRIES);
  assign store_in_pass = ~store_done & valid_map[store_entry[7:5]] & store_map[store_entry[7:5]]
                       & ({1'b0, store_entry[4:0]} < (6'd8 << samples_map[2*store_entry[7:5] +: 2]));
  assign store_needed = store_in_pass & (dirty_map[store_entry] | ~in_memory_map[store_entry]);
  assign store_resident = resident[store_entry];

  // Give the page table port to one step a cycle, in fixed priority
  always_comb begin
    action = ACTION_NONE;
    if (spill_done_valid && spill_done_evict) begin
      action = ACTION_SPILL_DONE;
    end else if (resident_pending) begin
      action = ACTION_RESIDENT;
    end else if (assign_valid) begin
      action = ACTION_ASSIGN;
    end else if (refill_full_valid && mover_ready) begin
      action = ACTION_REFILL_COPY;
    end else if (victim_valid && !victim_in_request && (victim_clean || (mover_ready && spill_request_ready))) begin
      action = ACTION_DECIDE;
    end else if (candidate_valid) begin
      action = ACTION_CONFIRM;
    end else if (queue_count != 3'd0 && free_any && pass == PASS_RUN) begin
      action = ACTION_FAULT;
    end else if (zero_ready && mover_ready && pass == PASS_RUN) begin
      action = ACTION_ZERO;
    end else if (cancel_ready && pass == PASS_CANCEL) begin
      action = ACTION_CANCEL;
    end else if (pass == PASS_STORE && !store_done
                 && (!store_needed || (store_resident ? (mover_ready && spill_request_ready) : spill_request_ready))) begin
      action = ACTION_STORE;
    end
  end

  // Drive the page table port
  always_comb begin
    pt_valid = action != ACTION_NONE;
    pt_write = 1'b0;
    pt_attach = '0;
    pt_page = '0;
    pt_mask = '0;
    pt_write_state = PAGE_ABSENT;
    pt_write_frame = '0;
    pt_write_dirty = 1'b0;
    pt_write_in_memory = 1'b0;
    pt_write_referenced = 1'b0;
    case (action)
      ACTION_SPILL_DONE: begin
        {pt_attach, pt_page} = {spill_done_attach, spill_done_page};
        pt_write = 1'b1;
        pt_mask = MASK_STATE | MASK_DIRTY | MASK_IN_MEMORY;
        pt_write_in_memory = 1'b1;
      end
      ACTION_RESIDENT: begin
        {pt_attach, pt_page} = resident_entry;
        pt_write = 1'b1;
        pt_mask = MASK_STATE;
        pt_write_state = PAGE_RESIDENT;
      end
      ACTION_ASSIGN: begin
        {pt_attach, pt_page} = {assign_attach, assign_page};
        pt_write = 1'b1;
        pt_mask = MASK_STATE | MASK_FRAME | MASK_DIRTY | MASK_IN_MEMORY | MASK_REFERENCED;
        pt_write_state = assign_has_frame ? PAGE_FILLING : PAGE_ABSENT;
        pt_write_frame = assign_frame;
        pt_write_in_memory = load_map[assign_attach];
      end
      ACTION_REFILL_COPY: begin
        {pt_attach, pt_page} = {refill_full_attach, refill_full_page};
      end
      ACTION_DECIDE: begin
        {pt_attach, pt_page} = victim;
        pt_write = victim_clean;
        pt_mask = MASK_STATE;
      end
      ACTION_CONFIRM: begin
        {pt_attach, pt_page} = candidate;
        pt_write = resident[candidate];
        if (referenced_map[candidate] && chances != 5'd31) begin
          pt_mask = MASK_REFERENCED;
        end else begin
          pt_mask = MASK_STATE;
          pt_write_state = PAGE_SPILLING;
        end
      end
      ACTION_FAULT: begin
        {pt_attach, pt_page} = head_entry;
        pt_write = absent[head_entry];
        pt_mask = MASK_STATE | MASK_FRAME | MASK_DIRTY | MASK_REFERENCED;
        pt_write_state = PAGE_FILLING;
        pt_write_frame = free_first;
      end
      ACTION_ZERO: begin
        {pt_attach, pt_page} = zero_next;
      end
      ACTION_CANCEL: begin
        {pt_attach, pt_page} = cancel_next;
        pt_write = 1'b1;
        pt_mask = MASK_STATE;
      end
      ACTION_STORE: begin
        {pt_attach, pt_page} = store_entry;
      end
      default: begin
      end
    endcase
  end

  assign assign_ready = action == ACTION_ASSIGN;
  assign spill_done_ack = spill_done_valid & (~spill_done_evict | (action == ACTION_SPILL_DONE));
  assign refill_release_valid = (action == ACTION_RESIDENT) & resident_refill;
  assign refill_release_slot = resident_slot;

  // Start mover jobs with the frame read from the page table
  always_comb begin
    mover_start = 1'b0;
    mover_kind = KIND_ZERO;
    mover_slot = spill_request_slot;
    case (action)
      ACTION_REFILL_COPY: begin
        mover_start = 1'b1;
        mover_kind = KIND_REFILL;
        mover_slot = refill_full_slot;
      end
      ACTION_DECIDE: begin
        mover_start = ~victim_clean;
        mover_kind = KIND_COPY;
      end
      ACTION_ZERO: begin
        mover_start = 1'b1;
        mover_kind = KIND_ZERO;
      end
      ACTION_STORE: begin
        mover_start = store_needed & store_resident;
        mover_kind = KIND_COPY;
      end
      default: begin
      end
    endcase
  end

  assign mover_attach = pt_attach;
  assign mover_page = pt_page;
  assign mover_frame = pt_read_frame;

  // Request spill bursts: a victim copy, or a pass-end store of a frame or of zeros
  assign spill_request_valid = ((action == ACTION_DECIDE) & ~victim_clean) | ((action == ACTION_STORE) & store_needed);
  assign spill_request_zero = (action == ACTION_STORE) & ~store_resident;
  assign spill_request_evict = action == ACTION_DECIDE;
  assign spill_request_attach = pt_attach;
  assign spill_request_page = pt_page;
  assign spill_request_address = page_address(base_map, pt_attach, pt_page);

  // Issue refills without the page table port
  assign refill_issue = refill_ready & (pass == PASS_RUN) & refill_request_ready;
  assign refill_request_valid = refill_issue;
  assign {refill_request_attach, refill_request_page} = refill_next;
  assign refill_request_address = page_address(base_map, refill_next[7:5], refill_next[4:0]);

  // Start a victim search when the queued faults outnumber the frames on their way
  assign search_start = (pass == PASS_RUN) & ~search_valid & ~candidate_valid & ~victim_valid
                      & (8'(queue_count) > 8'(free_count) + 8'(evicting));

  // Search stage 1: first eligible page of every attachment from its pointer
  always_ff @(posedge clk) begin
    if (pass_reset) begin
      search_valid <= 1'b0;
      search_found <= '0;
      for (int attach = 0; attach < NUM_ATTACH; attach++) begin
        search_page[attach] <= '0;
      end
    end else begin
      search_valid <= search_start;
      for (int attach = 0; attach < NUM_ATTACH; attach++) begin
        logic [5:0] first;
        first = first_page_from(resident[PAGES*attach +: PAGES] & ~held[PAGES*attach +: PAGES], pointer[attach]);
        search_found[attach] <= first[5] & slot_valid[attach];
        search_page[attach] <= first[4:0];
      end
    end
  end

  // Search stage 2: the lowest-priority attachment, the higher number on a tie
  logic search_chosen;
  logic [2:0] search_attach;
  logic candidate_load;
  logic candidate_clk;

  always_comb begin
    logic [2:0] best_priority;
    search_chosen = 1'b0;
    search_attach = '0;
    best_priority = '0;
    for (int attach = 0; attach < NUM_ATTACH; attach++) begin
      if (search_found[attach] && (!search_chosen || slot_priority[3*attach +: 3] >= best_priority)) begin
        search_chosen = 1'b1;
        search_attach = 3'(attach);
        best_priority = slot_priority[3*attach +: 3];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_reset) begin
      candidate_valid <= 1'b0;
    end else if (search_valid) begin
      candidate_valid <= search_chosen & (pass == PASS_RUN);
    end else if (action == ACTION_CONFIRM || pass != PASS_RUN) begin
      candidate_valid <= 1'b0;
    end
  end

  assign candidate_load = pass_reset | search_valid;

  tbm_clock_gate u_candidate_gate (
    .clk(clk),
    .enable(candidate_load | ~cfg_cg_enable),
    .test_enable(scan_en),
    .gated_clk(candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    if (pass_reset) begin
      candidate <= '0;
    end else if (search_valid) begin
      candidate <= {search_attach, search_page[search_attach]};
    end
  end

  // Confirm the candidate on its state alone, then wait for the request registers
  logic confirm_hit;
  logic second_chance;
  logic victim_take;
  logic pointer_load;
  logic pointer_clk;
  logic victim_load;
  logic victim_clk;

  assign confirm_hit = (action == ACTION_CONFIRM) & resident[candidate];
  assign second_chance = referenced_map[candidate] & (chances != 5'd31);
  assign victim_take = confirm_hit & ~second_chance;

  always_ff @(posedge clk) begin
    if (pass_reset) begin
      victim_valid <= 1'b0;
    end else if (victim_take) begin
      victim_valid <= 1'b1;
    end else if (action == ACTION_DECIDE) begin
      victim_valid <= 1'b0;
    end
  end

  // Gate the round-robin pointers with the chance count, and the victim with its frame
  assign pointer_load = pass_reset | confirm_hit;
  assign victim_load = pass_reset | victim_take;

  tbm_clock_gate u_pointer_gate (
    .clk(clk),
    .enable(pointer_load | ~cfg_cg_enable),
    .test_enable(scan_en),
    .gated_clk(pointer_clk)
  );

  tbm_clock_gate u_victim_gate (
    .clk(clk),
    .enable(victim_load | ~cfg_cg_enable),
    .test_enable(scan_en),
    .gated_clk(victim_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (pass_reset) begin
      chances <= '0;
      for (int attach = 0; attach < NUM_ATTACH; attach++) begin
        pointer[attach] <= '0;
      end
    end else if (confirm_hit) begin
      pointer[candidate[7:5]] <= candidate[4:0] + 5'd1;
      chances <= second_chance ? chances + 5'd1 : '0;
    end
  end

  always_ff @(posedge victim_clk) begin
    if (pass_reset) begin
      victim <= '0;
      victim_frame <= '0;
    end else if (victim_take) begin
      victim <= candidate;
      victim_frame <= pt_read_frame;
    end
  end

  // Keep the frame of every eviction in its spill slot.
  // A drop or a write response frees the frame kept here rather than one read from the page table,
  // which takes the table read out of the response and decision paths.
  logic evict_store;
  logic evict_load;
  logic evict_clk;

  assign evict_store = (action == ACTION_DECIDE) & ~victim_clean;
  assign evict_load = ~rst_n | evict_store;

  tbm_clock_gate u_evict_gate (
    .clk(clk),
    .enable(evict_load | ~cfg_cg_enable),
    .test_enable(scan_en),
    .gated_clk(evict_clk)
  );

  always_ff @(posedge evict_clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < 4; slot++) begin
        evict_frame[slot] <= '0;
      end
    end else if (evict_store) begin
      evict_frame[spill_request_slot] <= victim_frame;
    end
  end

  assign release_frame = (action == ACTION_SPILL_DONE) ? evict_frame[spill_done_slot] : victim_frame;

  // Keep the fault queue in arrival order
  assign pop = action == ACTION_FAULT;

  always_ff @(posedge clk) begin
    if (pass_reset) begin
      queue_count <= '0;
      fault_turn <= '0;
      for (int entry = 0; entry < QUEUE; entry++) begin
        queue_attach[entry] <= '0;
        queue_page[entry] <= '0;
      end
    end else begin
      if (pop) begin
        for (int entry = 0; entry < QUEUE - 1; entry++) begin
          queue_attach[entry] <= queue_attach[entry+1];
          queue_page[entry] <= queue_page[entry+1];
        end
      end
      if (capture) begin
        queue_attach[2'(queue_count - 3'(pop))] <= fault_attach[3*capture_port +: 3];
        queue_page[2'(queue_count - 3'(pop))] <= fault_page[5*capture_port +: 5];
        fault_turn <= capture_port + 2'd1;
      end
      queue_count <= queue_count + 3'(capture) - 3'(pop);
    end
  end

  // Track free frames, frames in eviction and fills
  logic frame_release;
  logic fault_take;
  logic assign_fill;
  logic [7:0] assign_entry;
  logic zero_step;
  logic cancel_step;

  assign frame_release = (action == ACTION_SPILL_DONE) | ((action == ACTION_DECIDE) & victim_clean);
  assign fault_take = (action == ACTION_FAULT) & absent[head_entry];
  assign assign_fill = (action == ACTION_ASSIGN) & assign_has_frame;
  assign assign_entry = {assign_attach, assign_page};
  assign zero_step = action == ACTION_ZERO;
  assign cancel_step = action == ACTION_CANCEL;

  // Keep the owned frames for the checks below
  always_ff @(posedge clk) begin
    if (pass_reset) begin
      frame_owned <= '0;
    end else if (frame_release) begin
      frame_owned[release_frame] <= 1'b0;
    end else if (assign_fill) begin
      frame_owned[assign_frame] <= 1'b1;
    end else if (fault_take) begin
      frame_owned[free_first] <= 1'b1;
    end
  end

  // Free map, 32 frames behind each gate
  logic [NUM_FRAMES-1:0] free_load;

  for (genvar frame = 0; frame < NUM_FRAMES; frame++) begin : gen_free
    assign free_load[frame] = (frame_release & (release_frame == FRAME_BITS'(frame)))
                            | (fault_take & (free_first == FRAME_BITS'(frame)));
  end

  // The last group holds the frames left over at six and ten banks
  for (genvar group = 0; group < (NUM_FRAMES + 31) / 32; group++) begin : gen_free_group
    localparam int FIRST = 32 * group;
    localparam int SIZE = (NUM_FRAMES - FIRST < 32) ? NUM_FRAMES - FIRST : 32;

    logic free_clk;

    tbm_clock_gate u_free_gate (
      .clk(clk),
      .enable(pass_reset | (|free_load[FIRST +: SIZE]) | ~cfg_cg_enable),
      .test_enable(scan_en),
      .gated_clk(free_clk)
    );

    always_ff @(posedge free_clk) begin
      for (int frame = FIRST; frame < FIRST + SIZE; frame++) begin
        if (pass_reset) begin
          free_map[frame] <= 1'b0;
        end else if (free_load[frame]) begin
          free_map[frame] <= frame_release;
        end
      end
    end
  end

  // Count free frames and frames in eviction
  logic count_load;
  logic count_clk;

  assign count_load = pass_reset | frame_release | victim_take | fault_take;

  tbm_clock_gate u_count_gate (
    .clk(clk),
    .enable(count_load | ~cfg_cg_enable),
    .test_enable(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (pass_reset) begin
      free_count <= '0;
      evicting <= '0;
    end else if (frame_release) begin
      free_count <= free_count + 1'b1;
      evicting <= evicting - 1'b1;
    end else if (victim_take) begin
      evicting <= evicting + 1'b1;
    end else if (fault_take) begin
      free_count <= free_count - 1'b1;
    end
  end

  // Set and clear the fill flags, 16 entries behind each gate
  // An urgent flag loads only together with its pending flag, so the pending loads open the gate.
  logic [ENTRIES-1:0] fault_fill;
  logic [ENTRIES-1:0] fill_set;
  logic [ENTRIES-1:0] fill_clear;
  logic [ENTRIES-1:0] pending_load;
  logic [ENTRIES-1:0] urgent_load;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_fill
    localparam logic [7:0] ENTRY = 8'(entry);

    assign fault_fill[entry] = fault_take & (head_entry == ENTRY);
    assign fill_set[entry] = (assign_fill & (assign_entry == ENTRY)) | fault_fill[entry];
    assign fill_clear[entry] = (zero_step & (zero_next == ENTRY)) | (cancel_step & (cancel_next == ENTRY))
                             | (refill_issue & (refill_next == ENTRY));
    assign pending_load[entry] = fill_set[entry] | fill_clear[entry];
    assign urgent_load[entry] = fault_fill[entry] | fill_clear[entry];
  end

  for (genvar group = 0; group < ENTRIES / FILL_GROUP; group++) begin : gen_fill_group
    logic fill_clk;

    tbm_clock_gate u_fill_gate (
      .clk(clk),
      .enable(pass_reset | (|pending_load[FILL_GROUP*group +: FILL_GROUP]) | ~cfg_cg_enable),
      .test_enable(scan_en),
      .gated_clk(fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      for (int entry = FILL_GROUP * group; entry < FILL_GROUP * (group + 1); entry++) begin
        if (pass_reset) begin
          fill_pending[entry] <= 1'b0;
          fill_urgent[entry] <= 1'b0;
        end else begin
          if (pending_load[entry]) begin
            fill_pending[entry] <= ~fill_clear[entry];
          end
          if (urgent_load[entry]) begin
            fill_urgent[entry] <= ~fill_clear[entry];
          end
        end
      end
    end
  end

  // Take waited-for fills in turn, so that no port starves behind lower page numbers
  logic turn_load;
  logic turn_clk;

  assign turn_load = ~rst_n | zero_step | refill_issue;

  tbm_clock_gate u_turn_gate (
    .clk(clk),
    .enable(turn_load | ~cfg_cg_enable),
    .test_enable(scan_en),
    .gated_clk(turn_clk)
  );

  always_ff @(posedge turn_clk) begin
    if (!rst_n) begin
      zero_turn <= '0;
      refill_turn <= '0;
    end else begin
      if (zero_step) begin
        zero_turn <= zero_next + 8'd1;
      end
      if (refill_issue) begin
        refill_turn <= refill_next + 8'd1;
      end
    end
  end

  // Pick the next zero fill, refill and cancellation a cycle ahead
  assign zero_pending = pending_map & ~in_memory_map;
  assign refill_pending = pending_map & in_memory_map;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_next_valid <= 1'b0;
      zero_next <= '0;
      refill_next_valid <= 1'b0;
      refill_next <= '0;
      cancel_next_valid <= 1'b0;
      cancel_next <= '0;
    end else begin
      logic [8:0] zero_urgent;
      logic [8:0] zero_first;
      logic [8:0] refill_urgent;
      logic [8:0] refill_first;
      logic [8:0] cancel_first;
      zero_urgent = first_entry_from(zero_pending & (256'(fill_urgent) | held), zero_turn);
      zero_first = first_entry(zero_pending);
      refill_urgent = first_entry_from(refill_pending & (256'(fill_urgent) | held), refill_turn);
      refill_first = first_entry(refill_pending);
      cancel_first = first_entry(pending_map);
      zero_next_valid <= zero_first[8];
      zero_next <= zero_urgent[8] ? zero_urgent[7:0] : zero_first[7:0];
      refill_next_valid <= refill_first[8];
      refill_next <= refill_urgent[8] ? refill_urgent[7:0] : refill_first[7:0];
      cancel_next_valid <= cancel_first[8];
      cancel_next <= cancel_first[7:0];
    end
  end

  // Remember the fill job in the mover until its page turns resident
  logic job_load;
  logic job_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resident_pending <= 1'b0;
    end else if (mover_fill_done) begin
      resident_pending <= 1'b1;
    end else if (action == ACTION_RESIDENT) begin
      resident_pending <= 1'b0;
    end
  end

  assign job_load = ~rst_n | mover_start | mover_fill_done;

  tbm_clock_gate u_job_gate (
    .clk(clk),
    .enable(job_load | ~cfg_cg_enable),
    .test_enable(scan_en),
    .gated_clk(job_clk)
  );

  always_ff @(posedge job_clk) begin
    if (!rst_n) begin
      job_refill <= 1'b0;
      job_slot <= '0;
      job_entry <= '0;
      resident_refill <= 1'b0;
      resident_slot <= '0;
      resident_entry <= '0;
    end else begin
      if (mover_start) begin
        job_refill <= mover_kind == KIND_REFILL;
        job_slot <= mover_slot;
        job_entry <= {pt_attach, pt_page};
      end
      if (mover_fill_done) begin
        resident_refill <= job_refill;
        resident_slot <= job_slot;
        resident_entry <= job_entry;
      end
    end
  end

  // Step through the pass end
  logic drained;
  logic store_restart;
  logic store_step;
  logic store_load;
  logic store_clk;

  assign drained = ~refill_busy & mover_idle & ~resident_pending & ~any_moving
                 & ~search_valid & ~candidate_valid & ~victim_valid;
  assign store_restart = (pass == PASS_DRAIN) & drained;
  assign store_step = (pass == PASS_STORE) & (action == ACTION_STORE);
  assign store_load = ~rst_n | store_restart | store_step;

  tbm_clock_gate u_store_gate (
    .clk(clk),
    .enable(store_load | ~cfg_cg_enable),
    .test_enable(scan_en),
    .gated_clk(store_clk)
  );

  always_ff @(posedge store_clk) begin
    if (!rst_n || store_restart) begin
      store_entry <= '0;
    end else if (store_step) begin
      store_entry <= store_entry + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass <= PASS_RUN;
      end_done <= 1'b0;
    end else begin
      end_done <= 1'b0;
      case (pass)
        PASS_RUN: begin
          if (end_request) begin
            pass <= PASS_CANCEL;
          end
        end
        PASS_CANCEL: begin
          if (fill_pending == '0) begin
            pass <= PASS_DRAIN;
          end
        end
        PASS_DRAIN: begin
          if (drained) begin
            pass <= PASS_STORE;
          end
        end
        PASS_STORE: begin
          if (store_done) begin
            pass <= PASS_STORE_WAIT;
          end
        end
        PASS_STORE_WAIT: begin
          if (!spill_busy && mover_idle) begin
            pass <= PASS_CLEAR;
            end_done <= 1'b1;
          end
        end
        default: begin
          pass <= PASS_RUN;
        end
      endcase
    end
  end

  assign pt_clear_all = pass == PASS_CLEAR;
  assign pass_reset = ~rst_n | (pass == PASS_CLEAR);

  // Frames return only through a drop or a write response
  assert property (@(posedge clk) disable iff (!rst_n) (free_map & frame_owned) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) action == ACTION_FAULT && absent[head_entry] |-> !frame_owned[free_first]);
  assert property (@(posedge clk) disable iff (!rst_n) action == ACTION_ASSIGN && assign_has_frame |-> !frame_owned[assign_frame]);
  assert property (@(posedge clk) disable iff (!rst_n) action == ACTION_SPILL_DONE |-> spilling[{spill_done_attach, spill_done_page}]);
  assert property (@(posedge clk) disable iff (!rst_n) action == ACTION_DECIDE |-> spilling[victim]);
  assert property (@(posedge clk) disable iff (!rst_n) action == ACTION_SPILL_DONE || action == ACTION_DECIDE |-> release_frame == pt_read_frame);
  assert property (@(posedge clk) disable iff (!rst_n) refill_issue |-> filling[refill_next]);
  assert property (@(posedge clk) disable iff (!rst_n) queue_count <= 3'(QUEUE));
  assert property (@(posedge clk) disable iff (!rst_n) mover_fill_done |-> !resident_pending);

endmodule
