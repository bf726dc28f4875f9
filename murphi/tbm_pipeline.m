-- Pixel pipeline and page-state model, one rule firing per clock cycle

const
  PAGES: 3;
  FRAMES: 2;
  NONE: PAGES;

type
  Page: 0..PAGES-1;
  PageOrNone: 0..PAGES;
  Frame: 0..FRAMES-1;
  Depth: 0..2;

  PageState: enum { ABSENT, FILLING, RESIDENT, SPILLING };
  Phase: enum { OPEN, CLOSING, ENDING, DONE };
  FillState: enum { FILL_NONE, FILL_PENDING, FILL_READING, FILL_READY, FILL_WRITTEN };
  SpillState: enum { SPILL_NONE, SPILL_COPY, SPILL_WRITE, SPILL_ACKED };
  Grant: enum { GRANT_PORT, GRANT_ENGINE, GRANT_OTHER };

  Entry: record
    state: PageState;
    frame: Frame;
    dirty: boolean;
    in_memory: boolean;
  end;

  Access: record
    page: Page;
    write: boolean;
  end;

  Request: record
    valid: boolean;
    page: Page;
    frame: Frame;
    write: boolean;
  end;

var
  phase: Phase;
  table: array [Page] of Entry;

  -- Data: which page a frame holds, and whether each copy is the last write
  frame_page: array [Frame] of Page;
  frame_current: array [Frame] of boolean;
  memory_current: array [Page] of boolean;
  zero_current: array [Page] of boolean;

  -- Port: two-entry skid buffer (entry 0 is the translate stage) and request register
  skid: array [Depth] of Access;
  skid_count: Depth;
  request: Request;

  -- Another port, seen only by the page it stalls on
  other: PageOrNone;

  -- Engine, with the hold bits registered as the ports hand them over
  held_last: array [Page] of boolean;
  queued: array [Page] of boolean;
  free_frame: array [Frame] of boolean;
  searched: PageOrNone;
  candidate: PageOrNone;
  set_page: PageOrNone;
  set_write: boolean;
  victim: PageOrNone;
  fill: array [Page] of FillState;
  fill_current: array [Page] of boolean;
  spill: array [Page] of SpillState;
  spill_current: array [Page] of boolean;

function held(p: Page): boolean;
begin
  return (skid_count > 0 & skid[0].page = p)
       | (skid_count > 1 & skid[1].page = p)
       | (request.valid & request.page = p)
       | other = p;
end;

function free_exists(): boolean;
begin
  return exists f: Frame do free_frame[f] end;
end;

function first_free(): Frame;
begin
  for f: Frame do
    if free_frame[f] then
      return f;
    endif;
  end;
  error "no free frame";
end;

function spilling_exists(): boolean;
begin
  return exists p: Page do table[p].state = SPILLING end;
end;

function refill_busy(): boolean;
begin
  return exists p: Page do fill[p] = FILL_READING end;
end;

-- The bank mover serves fills before copies, lowest page first
function bank_job(): PageOrNone;
begin
  for p: Page do
    if fill[p] = FILL_READY then
      return p;
    endif;
  end;
  for p: Page do
    if spill[p] = SPILL_COPY then
      return p;
    endif;
  end;
  return NONE;
end;

function eligible(p: Page): boolean;
begin
  return table[p].state = RESIDENT & !held_last[p];
end;

function queued_count(): 0..PAGES;
var n: 0..PAGES;
begin
  n := 0;
  for q: Page do
    if queued[q] then
      n := n + 1;
    endif;
  end;
  return n;
end;

function spilling_count(): 0..PAGES;
var n: 0..PAGES;
begin
  n := 0;
  for q: Page do
    if table[q].state = SPILLING then
      n := n + 1;
    endif;
  end;
  return n;
end;

function first_queued(): Page;
begin
  for q: Page do
    if queued[q] then
      return q;
    endif;
  end;
  error "no queued fault";
end;

function needs_victim(): boolean;
begin
  return (phase = OPEN | phase = CLOSING)
       & queued_count() > spilling_count() & !free_exists()
       & searched = NONE & candidate = NONE & victim = NONE;
end;

function port_idle(): boolean;
begin
  return skid_count = 0 & !request.valid & other = NONE;
end;

-- One clock edge. Decisions read the state before the edge; the steps are
-- ordered so that none reads a value that an earlier step has already moved on.
procedure clock(incoming: 0..2*PAGES; grant: Grant; pick: Page);
var
  head: Access;
  head_moves: boolean;
  accept: boolean;
  search: boolean;
  job: PageOrNone;
  action_done: boolean;
  next_table: array [Page] of Entry;
  next_queued: array [Page] of boolean;
  next_held: array [Page] of boolean;
  candidate_next: PageOrNone;
  f: Frame;
  p: Page;
begin
  next_table := table;
  next_queued := queued;
  accept := phase = OPEN & skid_count < 2 & incoming != 2*PAGES;
  search := needs_victim() & eligible(pick);
  job := bank_job();
  for q: Page do
    next_held[q] := held(q);
  end;

  -- Translate: the head moves when its page is resident and the request register frees up
  head_moves := false;
  if skid_count > 0 then
    head := skid[0];
    if table[head.page].state = RESIDENT & (!request.valid | grant = GRANT_PORT) then
      head_moves := true;
    endif;
    if table[head.page].state = ABSENT then
      next_queued[head.page] := true;
    endif;
  endif;
  if other != NONE then
    if table[other].state = ABSENT then
      next_queued[other] := true;
    endif;
  endif;

  -- Fill issue: a zero fill is ready at once, a refill waits for its burst
  for q: Page do
    if fill[q] = FILL_PENDING & phase != ENDING then
      if !table[q].in_memory then
        fill[q] := FILL_READY;
        fill_current[q] := zero_current[q];
      elsif !refill_busy() & spill[q] = SPILL_NONE then
        fill[q] := FILL_READING;
      endif;
    endif;
  end;

  -- Page control: one page-table access a cycle, in fixed priority
  action_done := false;
  for q: Page do
    if !action_done & spill[q] = SPILL_ACKED then
      free_frame[table[q].frame] := true;
      next_table[q].state := ABSENT;
      undefine next_table[q].frame;
      next_table[q].dirty := false;
      next_table[q].in_memory := true;
      spill[q] := SPILL_NONE;
      action_done := true;
    endif;
  end;
  for q: Page do
    if !action_done & fill[q] = FILL_WRITTEN then
      next_table[q].state := RESIDENT;
      fill[q] := FILL_NONE;
      action_done := true;
    endif;
  end;
  if !action_done & victim != NONE then
    -- The victim waits from the cycle after its SPILLING write for the request register
    if !(request.valid & request.page = victim) then
      if !table[victim].dirty & table[victim].in_memory then
        free_frame[table[victim].frame] := true;
        next_table[victim].state := ABSENT;
        undefine next_table[victim].frame;
        action_done := true;
      else
        spill[victim] := SPILL_COPY;
      endif;
      victim := NONE;
    endif;
  endif;
  if !action_done & candidate != NONE then
    -- Recheck the page state only; a request that entered after the search is waited for
    if table[candidate].state = RESIDENT then
      next_table[candidate].state := SPILLING;
      victim := candidate;
      action_done := true;
    endif;
    candidate := NONE;
  endif;
  if !action_done & queued_count() > 0 & free_exists()
     & (phase = OPEN | phase = CLOSING) then
    f := first_free();
    p := first_queued();
    free_frame[f] := false;
    next_table[p].state := FILLING;
    next_table[p].frame := f;
    next_table[p].dirty := false;
    fill[p] := FILL_PENDING;
    next_queued[p] := false;
    action_done := true;
  endif;
  if !action_done & phase = ENDING then
    -- Cancel fills not yet issued
    for q: Page do
      if !action_done & fill[q] = FILL_PENDING then
        next_table[q].state := ABSENT;
        undefine next_table[q].frame;
        fill[q] := FILL_NONE;
        action_done := true;
      endif;
    end;
  endif;

  -- Victim search over two stages, using the hold bits of the cycle before its first
  candidate_next := candidate;
  if searched != NONE then
    candidate_next := searched;
  endif;
  searched := NONE;
  if search then
    searched := pick;
  endif;
  candidate := candidate_next;

  -- Bank: the granted request reaches the SRAM at this edge
  if grant = GRANT_PORT then
    f := request.frame;
    p := request.page;
    assert frame_page[f] = p "pixel access lands in a frame of another page";
    assert table[p].state = RESIDENT | table[p].state = SPILLING "pixel access to a page without its frame";
    if request.write then
      assert spill[p] = SPILL_NONE "pixel write lands after the spill copy";
      frame_current[f] := true;
      memory_current[p] := false;
      zero_current[p] := false;
    else
      assert frame_current[f] "read returns stale data";
    endif;
  elsif grant = GRANT_ENGINE then
    f := table[job].frame;
    if fill[job] = FILL_READY then
      frame_page[f] := job;
      frame_current[f] := fill_current[job];
      fill[job] := FILL_WRITTEN;
      undefine fill_current[job];
    else
      assert frame_page[f] = job "spill copies a frame of another page";
      spill_current[job] := frame_current[f];
      spill[job] := SPILL_WRITE;
    endif;
  endif;

  -- The port sets dirty from its request register one edge after the move, after the engine write
  if set_page != NONE & set_write then
    next_table[set_page].dirty := true;
  endif;
  if head_moves then
    set_page := head.page;
    set_write := head.write;
  else
    set_page := NONE;
    set_write := false;
  endif;

  -- Port registers
  if head_moves then
    request.valid := true;
    request.page := head.page;
    request.frame := table[head.page].frame;
    request.write := head.write;
  elsif grant = GRANT_PORT then
    request.valid := false;
    undefine request.page;
    undefine request.frame;
    undefine request.write;
  endif;
  if head_moves then
    if skid_count = 2 then
      skid[0] := skid[1];
    endif;
    undefine skid[skid_count - 1];
    skid_count := skid_count - 1;
  endif;
  if accept then
    skid[skid_count].page := incoming / 2;
    skid[skid_count].write := (incoming % 2 = 1);
    skid_count := skid_count + 1;
  endif;

  table := next_table;
  queued := next_queued;
  held_last := next_held;

  -- Ask the engine to end the pass once the ports have drained
  if phase = CLOSING & port_idle() then
    phase := ENDING;
  endif;
end;

-- Pass end: store every page that is dirty or has no memory copy, then check memory
procedure finish_pass();
begin
  for q: Page do
    if table[q].state = RESIDENT & (table[q].dirty | !table[q].in_memory) then
      assert frame_page[table[q].frame] = q "store reads a frame of another page";
      memory_current[q] := frame_current[table[q].frame];
    elsif table[q].state = ABSENT & !table[q].in_memory then
      memory_current[q] := zero_current[q];
    endif;
    assert memory_current[q] "stored page differs from its last contents";
  end;
  phase := DONE;
end;

-- Pages 0 and 1 belong to an attachment with load set, page 2 to one without
startstate "allocation done"
  var load: boolean;
  begin
    phase := OPEN;
    for q: Page do
      if q < FRAMES then
        table[q].state := FILLING;
        table[q].frame := q;
        fill[q] := FILL_PENDING;
      else
        table[q].state := ABSENT;
        undefine table[q].frame;
        fill[q] := FILL_NONE;
      endif;
      load := q < 2;
      table[q].dirty := false;
      table[q].in_memory := load;
      memory_current[q] := load;
      zero_current[q] := !load;
      undefine fill_current[q];
      spill[q] := SPILL_NONE;
      undefine spill_current[q];
    end;
    for g: Frame do
      undefine frame_page[g];
      undefine frame_current[g];
      free_frame[g] := false;
    end;
    for k: Depth do
      undefine skid[k];
    end;
    skid_count := 0;
    request.valid := false;
    undefine request.page;
    undefine request.frame;
    undefine request.write;
    other := NONE;
    for q: Page do
      queued[q] := false;
      held_last[q] := false;
    end;
    searched := NONE;
    candidate := NONE;
    victim := NONE;
    set_page := NONE;
    set_write := false;
  end;

-- Inputs of a cycle: a new request (2*PAGES is none), the bank grant and the victim pick
ruleset incoming: 0..2*PAGES; grant: Grant; pick: Page do
  rule "clock"
    (grant != GRANT_PORT | request.valid)
    & (incoming = 2*PAGES | (phase = OPEN & skid_count < 2))
    & phase != DONE
    & (grant != GRANT_ENGINE | bank_job() != NONE)
    & (needs_victim() & (exists q: Page do eligible(q) end) ? eligible(pick) : pick = 0)
  ==>
  begin
    clock(incoming, grant, pick);
  end;
end;

-- Events between clock edges: AXI completions, op 2 and the other port, which
-- is seen only through the absent page that its head faults on
ruleset p: Page do
  rule "read burst complete"
    fill[p] = FILL_READING
  ==>
  begin
    fill_current[p] := memory_current[p];
    fill[p] := FILL_READY;
  end;

  rule "write response"
    spill[p] = SPILL_WRITE
  ==>
  begin
    memory_current[p] := spill_current[p];
    undefine spill_current[p];
    spill[p] := SPILL_ACKED;
  end;

  rule "other port faults"
    phase = OPEN & other = NONE & table[p].state = ABSENT
  ==>
  begin
    other := p;
  end;
end;

rule "other port granted"
  other != NONE & table[other].state = RESIDENT
==>
begin
  other := NONE;
end;

-- Requests accepted up to this point belong to the closing pass
rule "op 2"
  phase = OPEN
==>
begin
  phase := CLOSING;
end;

rule "pass end"
  phase = ENDING & port_idle()
  & forall q: Page do
      fill[q] != FILL_PENDING & fill[q] != FILL_READING
      & table[q].state != FILLING & table[q].state != SPILLING
      & spill[q] = SPILL_NONE
    end
==>
begin
  finish_pass();
end;

rule "idle after the pass"
  phase = DONE
==>
begin
end;

-- Ownership
invariant "no two pages share a frame"
  forall p: Page do forall q: Page do
    (p != q & table[p].state != ABSENT & table[q].state != ABSENT)
    -> table[p].frame != table[q].frame
  end end;

invariant "a free frame has no page"
  forall g: Frame do free_frame[g] ->
    forall p: Page do table[p].state = ABSENT | table[p].frame != g end
  end;

-- Order
invariant "no refill while a spill of the page is outstanding"
  forall p: Page do fill[p] = FILL_READING -> spill[p] = SPILL_NONE end;

invariant "no request register holds a page once its victim wait is over"
  forall p: Page do
    (spill[p] != SPILL_NONE) -> !(request.valid & request.page = p)
  end;

-- Reach
cover "victim waits for the request register"
  victim != NONE & request.valid & request.page = victim;
cover "write held in the request register of a victim"
  victim != NONE & request.valid & request.page = victim & request.write;
cover "access stalled behind a spilling page"
  skid_count > 0 & table[skid[0].page].state = SPILLING;
cover "clean victim dropped"
  exists p: Page do table[p].state = ABSENT & table[p].in_memory & memory_current[p] end
  & phase = OPEN;
cover "dirty victim copied out" exists p: Page do spill[p] = SPILL_WRITE end;
cover "pass end with a refill outstanding"
  phase = ENDING & exists p: Page do fill[p] = FILL_READING end;
cover "pass end cancels a fill"
  phase = ENDING & exists p: Page do fill[p] = FILL_PENDING end;
cover "zero fill after a fault"
  exists p: Page do fill[p] = FILL_READY & !table[p].in_memory end;

-- Progress
liveness "the pass ends" phase = DONE;
