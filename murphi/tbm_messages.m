-- Spill and refill message model

const
  PAGES: 3;
  FRAMES: 2;
  SLOTS: 2;
  PORTS: 2;

type
  Page: 0..PAGES-1;
  Frame: scalarset(FRAMES);
  FrameCount: 0..FRAMES;
  Slot: scalarset(SLOTS);
  Refill: scalarset(SLOTS);
  Position: 0..SLOTS-1;
  SlotCount: 0..SLOTS;
  Port: scalarset(PORTS);
  Attach: 0..1;

  PageState: enum { ABSENT, FILLING, RESIDENT, SPILLING };
  Phase: enum { IDLE, ALLOCATE, OPEN, CLOSING, ENDING, STORING };

  -- Contents of one copy of a page: whose data, and whether it is the last write
  Data: record
    page: Page;
    current: boolean;
  end;

  Entry: record
    state: PageState;
    frame: Frame;
    dirty: boolean;
    in_memory: boolean;
  end;

  PortState: record
    waiting: boolean;
    page: Page;
    write: boolean;
  end;

  SpillSlot: record
    busy: boolean;
    page: Page;
    evict: boolean;
    data: Data;
    aw_sent: boolean;
    w_sent: boolean;
    b_pending: boolean;
  end;

  RefillSlot: record
    busy: boolean;
    page: Page;
    arrived: boolean;
    data: Data;
  end;

var
  phase: Phase;
  load: array [Attach] of boolean;
  store: array [Attach] of boolean;

  table: array [Page] of Entry;
  frame_data: array [Frame] of Data;
  memory: array [Page] of Data;
  zero_current: array [Page] of boolean;

  ports: array [Port] of PortState;

  next_page: Page;
  free_frame: array [Frame] of boolean;
  fill_pending: array [Page] of boolean;
  stored: array [Page] of boolean;

  spill: array [Slot] of SpillSlot;
  refill: array [Refill] of RefillSlot;

  -- Issue order of spill bursts, shared by AW and W
  issue: array [Position] of Slot;
  issue_count: SlotCount;

  -- Slave side: AW and W queues in arrival order
  aw_queue: array [Position] of Slot;
  aw_count: SlotCount;
  w_queue: array [Position] of Slot;
  w_count: SlotCount;

-- Page numbering: pages 0 and 1 belong to attachment 0, page 2 to attachment 1
function attach_of(p: Page): Attach;
begin
  if p < 2 then
    return 0;
  else
    return 1;
  endif;
end;

function port_waits_on(p: Page): boolean;
begin
  return exists i: Port do ports[i].waiting & ports[i].page = p end;
end;

function free_count(): FrameCount;
var n: FrameCount;
begin
  n := 0;
  for f: Frame do
    if free_frame[f] then
      n := n + 1;
    endif;
  end;
  return n;
end;

function spilling_count(): FrameCount;
var n: FrameCount;
begin
  n := 0;
  for p: Page do
    if table[p].state = SPILLING then
      n := n + 1;
    endif;
  end;
  return n;
end;

function fault_count(): 0..PAGES;
var n: 0..PAGES;
begin
  n := 0;
  for p: Page do
    if table[p].state = ABSENT & port_waits_on(p) then
      n := n + 1;
    endif;
  end;
  return n;
end;

function spill_busy_for(p: Page): boolean;
begin
  return exists s: Slot do spill[s].busy & spill[s].page = p end;
end;

function refill_busy(): boolean;
begin
  return exists r: Refill do refill[r].busy end;
end;

function needs_store(p: Page): boolean;
begin
  return store[attach_of(p)]
       & (table[p].state = RESIDENT | table[p].state = ABSENT)
       & (table[p].dirty | !table[p].in_memory)
       & !stored[p];
end;

-- Mark every copy of a page stale after a pixel write
procedure invalidate_copies(p: Page);
begin
  memory[p].current := false;
  zero_current[p] := false;
  for s: Slot do
    if spill[s].busy & spill[s].page = p then
      spill[s].data.current := false;
    endif;
  end;
  for r: Refill do
    if refill[r].busy & refill[r].page = p & refill[r].arrived then
      refill[r].data.current := false;
    endif;
  end;
end;

procedure clear_slot(s: Slot);
begin
  spill[s].busy := false;
  undefine spill[s].page;
  undefine spill[s].evict;
  undefine spill[s].data;
  undefine spill[s].aw_sent;
  undefine spill[s].w_sent;
  undefine spill[s].b_pending;
end;

procedure clear_refill(r: Refill);
begin
  refill[r].busy := false;
  undefine refill[r].page;
  undefine refill[r].arrived;
  undefine refill[r].data;
end;

procedure make_absent(p: Page);
begin
  table[p].state := ABSENT;
  undefine table[p].frame;
  table[p].dirty := false;
end;

-- Write response handling. An error response is handled exactly as OKAY, so it
-- needs no rule of its own, and a response that no outstanding write expects is ignored.
procedure receive_b(s: Slot);
var p: Page;
    f: Frame;
begin
  if !spill[s].busy then
    return;
  endif;
  assert spill[s].aw_sent & spill[s].w_sent "write response before the burst was sent";
  p := spill[s].page;
  if spill[s].evict then
    assert table[p].state = SPILLING "write response for a page that is not spilling";
    f := table[p].frame;
    make_absent(p);
    table[p].in_memory := true;
    free_frame[f] := true;
    undefine frame_data[f];
  else
    table[p].dirty := false;
    table[p].in_memory := true;
  endif;
  clear_slot(s);
end;

-- Read response handling: the slave reads memory when it answers
procedure receive_r(r: Refill);
begin
  if !refill[r].busy then
    return;
  endif;
  assert !refill[r].arrived "second read response for one burst";
  refill[r].arrived := true;
  refill[r].data := memory[refill[r].page];
end;

startstate
begin
  phase := IDLE;
  for a: Attach do
    undefine load[a];
    undefine store[a];
  end;
  for p: Page do
    table[p].state := ABSENT;
    undefine table[p].frame;
    table[p].dirty := false;
    table[p].in_memory := false;
    memory[p].page := p;
    memory[p].current := false;
    undefine zero_current[p];
    fill_pending[p] := false;
    stored[p] := false;
  end;
  for f: Frame do
    undefine frame_data[f];
    free_frame[f] := false;
  end;
  for i: Port do
    ports[i].waiting := false;
    undefine ports[i].page;
    undefine ports[i].write;
  end;
  for s: Slot do
    clear_slot(s);
  end;
  for r: Refill do
    clear_refill(r);
  end;
  for k: Position do
    undefine issue[k];
    undefine aw_queue[k];
    undefine w_queue[k];
  end;
  issue_count := 0;
  aw_count := 0;
  w_count := 0;
  undefine next_page;
end;

-- Descriptors: attach both attachments and begin the pass
ruleset l0: boolean; s0: boolean; l1: boolean; s1: boolean do
  rule "begin pass"
    phase = IDLE
  ==>
  begin
    load[0] := l0;
    store[0] := s0;
    load[1] := l1;
    store[1] := s1;
    for p: Page do
      -- A loaded page is defined by memory; any other page starts as zeros
      if load[attach_of(p)] then
        memory[p].current := true;
        zero_current[p] := false;
      else
        memory[p].current := false;
        zero_current[p] := true;
      endif;
        stored[p] := false;
    end;
    for f: Frame do
      free_frame[f] := true;
    end;
    next_page := 0;
    phase := ALLOCATE;
  end;
end;

-- Allocation: one assignment a step, in priority order
procedure next_assignment();
begin
  if next_page = PAGES - 1 then
    undefine next_page;
    phase := OPEN;
  else
    next_page := next_page + 1;
  endif;
end;

ruleset f: Frame do
  rule "assign page with a frame"
    phase = ALLOCATE & free_frame[f]
  ==>
  begin
    free_frame[f] := false;
    table[next_page].state := FILLING;
    table[next_page].frame := f;
    table[next_page].dirty := false;
    table[next_page].in_memory := load[attach_of(next_page)];
    fill_pending[next_page] := true;
    next_assignment();
  end;
end;

rule "assign page without a frame"
  phase = ALLOCATE & forall f: Frame do !free_frame[f] end
==>
begin
  table[next_page].state := ABSENT;
  table[next_page].dirty := false;
  table[next_page].in_memory := load[attach_of(next_page)];
  next_assignment();
end;

-- Pixel accesses are atomic here; the pipeline model covers their stages
ruleset i: Port; p: Page; w: boolean do
  rule "issue access"
    phase = OPEN & !ports[i].waiting
  ==>
  begin
    ports[i].waiting := true;
    ports[i].page := p;
    ports[i].write := w;
  end;
end;

ruleset i: Port do
  rule "access granted"
    ports[i].waiting & table[ports[i].page].state = RESIDENT
  ==>
  var p: Page;
      f: Frame;
  begin
    p := ports[i].page;
    f := table[p].frame;
    assert frame_data[f].page = p "frame holds another page";
    if ports[i].write then
      frame_data[f].current := true;
      table[p].dirty := true;
      invalidate_copies(p);
    else
      assert frame_data[f].current "read returned stale data";
    endif;
    ports[i].waiting := false;
    undefine ports[i].page;
    undefine ports[i].write;
  end;
end;

-- Op 2: the ports close and drain before the engine is asked to end
rule "end pass request"
  phase = OPEN
==>
begin
  phase := CLOSING;
end;

rule "ports drained"
  phase = CLOSING & forall i: Port do !ports[i].waiting end
==>
begin
  -- Cancel fills not yet issued; a cancelled page keeps no frame
  for p: Page do
    if fill_pending[p] then
      fill_pending[p] := false;
      make_absent(p);
    endif;
  end;
  phase := ENDING;
end;

rule "reads and spills finished"
  phase = ENDING
  & !refill_busy()
  & forall p: Page do table[p].state != FILLING & table[p].state != SPILLING end
==>
begin
  phase := STORING;
end;

-- Fault service: give a free frame to an absent page that a port waits on
ruleset p: Page; f: Frame do
  rule "serve fault"
    (phase = OPEN | phase = CLOSING)
    & table[p].state = ABSENT & port_waits_on(p) & free_frame[f]
  ==>
  begin
    free_frame[f] := false;
    table[p].state := FILLING;
    table[p].frame := f;
    table[p].dirty := false;
    fill_pending[p] := true;
  end;
end;

-- Victim choice: any resident page that no port waits on
ruleset v: Page do
  rule "choose victim"
    (phase = OPEN | phase = CLOSING)
    & table[v].state = RESIDENT & !port_waits_on(v)
    & fault_count() > free_count() + spilling_count()
  ==>
  begin
    table[v].state := SPILLING;
  end;
end;

ruleset v: Page do
  rule "drop clean victim"
    table[v].state = SPILLING & !spill_busy_for(v)
    & !table[v].dirty & table[v].in_memory
  ==>
  var f: Frame;
  begin
    f := table[v].frame;
    make_absent(v);
    free_frame[f] := true;
    undefine frame_data[f];
  end;
end;

ruleset v: Page; s: Slot do
  rule "copy victim out"
    table[v].state = SPILLING & !spill_busy_for(v)
    & (table[v].dirty | !table[v].in_memory)
    & !spill[s].busy
  ==>
  begin
    spill[s].busy := true;
    spill[s].page := v;
    spill[s].evict := true;
    spill[s].data := frame_data[table[v].frame];
    spill[s].aw_sent := false;
    spill[s].w_sent := false;
    spill[s].b_pending := false;
    issue[issue_count] := s;
    issue_count := issue_count + 1;
  end;
end;

-- Pass-end store: the frame's contents, or zeros for a page without a frame
ruleset p: Page; s: Slot do
  rule "store page"
    phase = STORING & needs_store(p) & !spill[s].busy
  ==>
  begin
    spill[s].busy := true;
    spill[s].page := p;
    spill[s].evict := false;
    if table[p].state = RESIDENT then
      spill[s].data := frame_data[table[p].frame];
    else
      spill[s].data.page := p;
      spill[s].data.current := zero_current[p];
    endif;
    spill[s].aw_sent := false;
    spill[s].w_sent := false;
    spill[s].b_pending := false;
    stored[p] := true;
    issue[issue_count] := s;
    issue_count := issue_count + 1;
  end;
end;

rule "pass done"
  phase = STORING
  & forall p: Page do !needs_store(p) end
  & forall s: Slot do !spill[s].busy end
==>
begin
  for p: Page do
    if store[attach_of(p)] then
      assert memory[p].current "stored page differs from its last contents";
    endif;
    fill_pending[p] := false;
    table[p].state := ABSENT;
    undefine table[p].frame;
    table[p].dirty := false;
    table[p].in_memory := false;
    undefine zero_current[p];
    stored[p] := false;
  end;
  for f: Frame do
    free_frame[f] := false;
    undefine frame_data[f];
  end;
  for a: Attach do
    undefine load[a];
    undefine store[a];
  end;
  phase := IDLE;
end;

-- Fills: a zero fill when memory has no copy, else a refill burst
ruleset p: Page do
  rule "zero fill"
    table[p].state = FILLING & fill_pending[p] & !table[p].in_memory
  ==>
  begin
    fill_pending[p] := false;
    frame_data[table[p].frame].page := p;
    frame_data[table[p].frame].current := zero_current[p];
    table[p].state := RESIDENT;
  end;
end;

ruleset p: Page; r: Refill do
  rule "issue refill"
    table[p].state = FILLING & fill_pending[p] & table[p].in_memory
    & !refill[r].busy & !spill_busy_for(p)
  ==>
  begin
    fill_pending[p] := false;
    refill[r].busy := true;
    refill[r].page := p;
    refill[r].arrived := false;
  end;
end;

ruleset r: Refill do
  rule "read response"
    refill[r].busy & !refill[r].arrived
  ==>
  begin
    receive_r(r);
  end;
end;

ruleset r: Refill do
  rule "write refill into frame"
    refill[r].busy & refill[r].arrived
  ==>
  var p: Page;
  begin
    p := refill[r].page;
    assert table[p].state = FILLING "refill data for a page that is not filling";
    assert refill[r].data.page = p "refill returned another page";
    assert refill[r].data.current "refill returned stale data";
    frame_data[table[p].frame] := refill[r].data;
    table[p].state := RESIDENT;
    clear_refill(r);
  end;
end;

-- Drop the oldest issue entry once both of its channels are done
procedure retire_issued();
begin
  if spill[issue[0]].aw_sent & spill[issue[0]].w_sent then
    for k: Position do
      if k + 1 < issue_count then
        issue[k] := issue[k + 1];
      endif;
    end;
    issue_count := issue_count - 1;
    undefine issue[issue_count];
  endif;
end;

-- AXI write channels: AW and W follow one issue order, in either order between them
rule "send AW"
  exists k: Position do k < issue_count & !spill[issue[k]].aw_sent end
==>
var s: Slot;
    found: boolean;
begin
  found := false;
  for k: Position do
    if !found & k < issue_count then
      if !spill[issue[k]].aw_sent then
        s := issue[k];
        found := true;
      endif;
    endif;
  end;
  spill[s].aw_sent := true;
  aw_queue[aw_count] := s;
  aw_count := aw_count + 1;
  retire_issued();
end;

rule "send W"
  exists k: Position do k < issue_count & !spill[issue[k]].w_sent end
==>
var s: Slot;
    found: boolean;
begin
  found := false;
  for k: Position do
    if !found & k < issue_count then
      if !spill[issue[k]].w_sent then
        s := issue[k];
        found := true;
      endif;
    endif;
  end;
  spill[s].w_sent := true;
  w_queue[w_count] := s;
  w_count := w_count + 1;
  retire_issued();
end;

-- Slave: pair the oldest AW with the oldest W burst and write memory
rule "slave write"
  aw_count > 0 & w_count > 0
==>
var s: Slot;
begin
  s := aw_queue[0];
  memory[spill[s].page] := spill[w_queue[0]].data;
  spill[s].b_pending := true;
  for k: Position do
    if k + 1 < aw_count then
      aw_queue[k] := aw_queue[k + 1];
    endif;
    if k + 1 < w_count then
      w_queue[k] := w_queue[k + 1];
    endif;
  end;
  aw_count := aw_count - 1;
  w_count := w_count - 1;
  undefine aw_queue[aw_count];
  undefine w_queue[w_count];
end;

ruleset s: Slot do
  rule "write response"
    spill[s].busy & spill[s].b_pending
  ==>
  begin
    receive_b(s);
  end;
end;

-- Stray responses on idle IDs are accepted and ignored
ruleset s: Slot do
  rule "stray write response"
    !spill[s].busy
  ==>
  begin
    receive_b(s);
  end;
end;

ruleset r: Refill do
  rule "stray read response"
    !refill[r].busy
  ==>
  begin
    receive_r(r);
  end;
end;

-- Ownership
invariant "no two pages share a frame"
  forall p: Page do forall q: Page do
    (p != q & table[p].state != ABSENT & table[q].state != ABSENT)
    -> table[p].frame != table[q].frame
  end end;

invariant "a free frame has no page"
  forall f: Frame do free_frame[f] ->
    forall p: Page do table[p].state = ABSENT | table[p].frame != f end
  end;

invariant "an evicted page keeps its frame until the write response"
  forall s: Slot do (spill[s].busy & spill[s].evict) ->
    table[spill[s].page].state = SPILLING
  end;

-- Order
invariant "no refill while a spill of the page is outstanding"
  forall r: Refill do refill[r].busy -> !spill_busy_for(refill[r].page) end;

-- Data
invariant "memory holds its own page"
  forall p: Page do memory[p].page = p end;

-- Reach
cover "write responses out of issue order"
  exists s: Slot do spill[s].busy & !spill[s].aw_sent end
  & exists s: Slot do spill[s].busy & spill[s].b_pending end;
cover "W burst ahead of its AW" w_count > aw_count;
cover "eviction burst and refill outstanding together"
  refill_busy() & exists s: Slot do spill[s].busy & spill[s].evict end;
cover "op 2 with a refill outstanding" phase = CLOSING & refill_busy();
cover "fill cancelled at pass end"
  phase = CLOSING & exists p: Page do fill_pending[p] end;
cover "page without a frame stored as zeros"
  phase = STORING & exists s: Slot do
    spill[s].busy & !spill[s].evict & table[spill[s].page].state = ABSENT
  end;

-- Progress: a pass ends only after every port has drained, so this covers accesses too
liveness "every pass ends" phase = IDLE;
