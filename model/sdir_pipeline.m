const
  LINE_COUNT: 2;
  PFT_ENTRIES: 2;
  PFT_SLOTS: 2;
  TRACKER_ENTRIES: 2;
  QUEUE_DEPTH: 1;
  RESULT_DEPTH: 2;
  SPILL_DEPTH: 1;
  IN_FLIGHT: 2;
  ORDER_DEPTH: IN_FLIGHT;

type
  Line: scalarset(LINE_COUNT);
  Source: 0..2;
  Agent: 1..2;
  PftIndex: 0..PFT_ENTRIES-1;
  TrackerIndex: 0..TRACKER_ENTRIES-1;

  Opcode: enum {READ_SHARED, READ_UNIQUE, EVICT, SNP_UNIQUE};
  Holding: enum {HOLD_I, HOLD_S, HOLD_U};
  State: enum {DIR_I, DIR_S, DIR_U};
  Sharers: array[Agent] of boolean;

  Request: record
    source: Source;
    opcode: Opcode;
    line: Line;
  end;

  Entry: record
    state: State;
    sharers: Sharers;
  end;

  Way: record
    valid: boolean;
    line: Line;
    entry: Entry;
    differs: boolean;
  end;

  Queued: record
    request: Request;
    tagged: boolean;
    tag: PftIndex;
  end;

  Transaction: record
    request: Request;
    grant: State;
    invalidating: boolean;
    targets: Sharers;
  end;

  LookupKind: enum {LOOKUP_HEAD, LOOKUP_REPLAY, LOOKUP_INSTALL};

  LookupStage: record
    valid: boolean;
    kind: LookupKind;
    request: Request;
    entry: PftIndex;
    data: Way;
  end;

  ResultStage: record
    valid: boolean;
    transaction: Transaction;
  end;

  WriteBack: record
    pending: boolean;
    way: Way;
  end;

  TrackerEntry: record
    valid: boolean;
    queued: boolean;
    transaction: Transaction;
  end;

  PftState: enum {PFT_FREE, PFT_FENCE, PFT_FILLING, PFT_FILLED, PFT_PARKED, PFT_REPLAY};

  PftEntry: record
    state: PftState;
    line: Line;
    fence: 0..SPILL_DEPTH;
    fill: Entry;
    installing: boolean;
    count: 0..PFT_SLOTS;
    slots: array[0..PFT_SLOTS-1] of Request;
  end;

  Spill: record
    line: Line;
    entry: Entry;
  end;

  Order: record
    count: 0..ORDER_DEPTH;
    items: array[0..ORDER_DEPTH-1] of Source;
  end;

  -- environment event besides an arrival
  Event: enum {EVENT_NONE, EVENT_DRAIN, EVENT_FINISH, EVENT_SPILL_DONE, EVENT_FILL_DONE};

  Bank: record
    -- sources
    hold: array[Agent] of array[Line] of Holding;
    outstanding: array[Source] of boolean;
    in_flight: 0..IN_FLIGHT;

    -- front end
    arrival_valid: boolean;
    arrival: Request;
    queue_count: 0..QUEUE_DEPTH;
    queue: array[0..QUEUE_DEPTH-1] of Queued;

    -- pipeline
    lookup: LookupStage;
    result: ResultStage;
    write_back: WriteBack;
    sram: Way;

    -- result queue and tracker
    result_count: 0..RESULT_DEPTH;
    results: array[0..RESULT_DEPTH-1] of TrackerIndex;
    tracker: array[TrackerIndex] of TrackerEntry;

    -- pending-fill table, spills and DRAM
    pft: array[PftIndex] of PftEntry;
    spill_count: 0..SPILL_DEPTH;
    spills: array[0..SPILL_DEPTH-1] of Spill;
    dram: array[Line] of Entry;

    -- acceptance order of each line
    order: array[Line] of Order;
  end;

var
  s: Bank;

-- functions

function empty_set(x: Sharers): boolean;
begin
  return forall a: Agent do !x[a] end;
end;

function newest(var b: Bank): Way;
begin
  if b.write_back.pending then
    return b.write_back.way;
  end;
  return b.sram;
end;

function on_chip(var b: Bank; l: Line): boolean;
var w: Way;
begin
  w := newest(b);
  return w.valid & w.line = l;
end;

function tracked(var b: Bank; l: Line): boolean;
begin
  return exists t: TrackerIndex do
    b.tracker[t].valid & b.tracker[t].transaction.request.line = l
  end;
end;

function in_result(var b: Bank; l: Line): boolean;
begin
  return b.result.valid & b.result.transaction.request.line = l;
end;

function in_lookup(var b: Bank; l: Line): boolean;
begin
  return b.lookup.valid & b.lookup.request.line = l;
end;

function pft_live(var b: Bank; p: PftIndex): boolean;
begin
  return b.pft[p].state != PFT_FREE;
end;

function free_lines(var b: Bank): 0..PFT_ENTRIES;
var n: 0..PFT_ENTRIES;
begin
  n := 0;
  for p: PftIndex do
    if !pft_live(b, p) then n := n + 1; end;
  end;
  return n;
end;

function free_slots(var b: Bank): 0..PFT_SLOTS;
var n: 0..PFT_SLOTS;
begin
  n := PFT_SLOTS;
  for p: PftIndex do
    if pft_live(b, p) then n := n - b.pft[p].count; end;
  end;
  return n;
end;

function free_trackers(var b: Bank): 0..TRACKER_ENTRIES;
var n: 0..TRACKER_ENTRIES;
begin
  n := 0;
  for t: TrackerIndex do
    if !b.tracker[t].valid then n := n + 1; end;
  end;
  return n;
end;

function stages_busy(var b: Bank): 0..2;
var n: 0..2;
begin
  n := 0;
  if b.lookup.valid then n := n + 1; end;
  if b.result.valid then n := n + 1; end;
  return n;
end;

-- room for one more lookup and for every lookup already in flight
function room_for_lookup(var b: Bank): boolean;
begin
  return free_trackers(b) > stages_busy(b)
       & RESULT_DEPTH - b.result_count > stages_busy(b);
end;

function room_for_head(var b: Bank): boolean;
begin
  return room_for_lookup(b)
       & free_lines(b) > stages_busy(b)
       & free_slots(b) > stages_busy(b);
end;

-- a way is also pinned by the result stage and by an entry parked on its line
function pinned(var b: Bank; l: Line): boolean;
begin
  if tracked(b, l) | in_result(b, l) then
    return true;
  end;
  return exists p: PftIndex do
    (b.pft[p].state = PFT_PARKED | b.pft[p].state = PFT_REPLAY) & b.pft[p].line = l
  end;
end;

-- the victim is chosen a cycle after the install's read, so nothing of the set
-- may be in the lookup stage when the install is issued
function install_eligible(var b: Bank): boolean;
var w: Way;
begin
  if b.lookup.valid then
    return false;
  end;
  w := newest(b);
  if w.valid then
    if pinned(b, w.line) then
      return false;
    end;
    if w.differs & b.spill_count = SPILL_DEPTH then
      return false;
    end;
  end;
  return room_for_lookup(b);
end;

function replay_ready(var b: Bank; p: PftIndex): boolean;
var l: Line;
begin
  if !(b.pft[p].state = PFT_PARKED | b.pft[p].state = PFT_REPLAY) then
    return false;
  end;
  l := b.pft[p].line;
  return !tracked(b, l) & !in_result(b, l) & !in_lookup(b, l) & room_for_lookup(b);
end;

function memory_entry(var b: Bank; l: Line): Entry;
var e: Entry;
begin
  e := b.dram[l];
  for i := 0 to SPILL_DEPTH-1 do
    if i < b.spill_count then
      if b.spills[i].line = l then
        e := b.spills[i].entry;
      end;
    end;
  end;
  return e;
end;

function directory_lists(var b: Bank; a: Agent; l: Line): boolean;
var w: Way; e: Entry;
begin
  w := newest(b);
  if w.valid & w.line = l then
    return w.entry.sharers[a];
  end;
  e := memory_entry(b, l);
  return e.sharers[a];
end;

function invalidation_pending(var b: Bank; a: Agent; l: Line): boolean;
begin
  if b.result.valid then
    if b.result.transaction.request.line = l & b.result.transaction.invalidating
       & b.result.transaction.targets[a] then
      return true;
    end;
  end;
  return exists t: TrackerIndex do
    b.tracker[t].valid & b.tracker[t].transaction.request.line = l
    & b.tracker[t].transaction.invalidating & b.tracker[t].transaction.targets[a]
  end;
end;

function clean_way_matches_memory(var b: Bank): boolean;
var w: Way; e: Entry;
begin
  w := newest(b);
  if !w.valid | w.differs then
    return true;
  end;
  e := memory_entry(b, w.line);
  return e = w.entry;
end;

-- next state

procedure retire_order(var n: Bank; r: Request);
begin
  assert n.order[r.line].count > 0 & n.order[r.line].items[0] = r.source
    "transaction out of acceptance order";
  for i := 0 to ORDER_DEPTH-1 do
    if i + 1 < n.order[r.line].count then
      n.order[r.line].items[i] := n.order[r.line].items[i+1];
    end;
  end;
  undefine n.order[r.line].items[n.order[r.line].count - 1];
  n.order[r.line].count := n.order[r.line].count - 1;
end;

-- apply a request to an entry that is on chip and not busy
procedure execute(var n: Bank; var e: Entry; r: Request; var x: Transaction);
var a: Agent;
begin
  retire_order(n, r);
  assert !tracked(s, r.line) & !in_result(s, r.line) "overlapping transactions on a line";
  x.request := r;
  x.invalidating := false;
  for b: Agent do x.targets[b] := false; end;
  switch r.opcode
  case READ_SHARED:
    a := r.source;
    if e.state = DIR_U then
      for b: Agent do
        x.targets[b] := e.sharers[b] & b != a;
      end;
    end;
    e.state := DIR_S;
    e.sharers[a] := true;
    x.grant := DIR_S;
  case READ_UNIQUE:
    a := r.source;
    for b: Agent do
      x.targets[b] := e.sharers[b] & b != a;
      e.sharers[b] := b = a;
    end;
    e.state := DIR_U;
    x.invalidating := true;
    x.grant := DIR_U;
  case EVICT:
    a := r.source;
    e.sharers[a] := false;
    if empty_set(e.sharers) then
      e.state := DIR_I;
    end;
    x.grant := DIR_I;
  case SNP_UNIQUE:
    x.targets := e.sharers;
    for b: Agent do e.sharers[b] := false; end;
    e.state := DIR_I;
    x.invalidating := true;
    undefine x.grant;
  end;
end;

procedure free_pft(var n: Bank; p: PftIndex);
begin
  undefine n.pft[p];
  n.pft[p].state := PFT_FREE;
  for i := 0 to QUEUE_DEPTH-1 do
    if i < n.queue_count then
      if n.queue[i].tagged then
        if n.queue[i].tag = p then
          n.queue[i].tagged := false;
          undefine n.queue[i].tag;
        end;
      end;
    end;
  end;
end;

procedure append_slot(var n: Bank; p: PftIndex; r: Request);
begin
  assert pft_live(n, p) "slot written to a free PFT entry";
  assert free_slots(n) > 0 "PFT slot overflow";
  n.pft[p].slots[n.pft[p].count] := r;
  n.pft[p].count := n.pft[p].count + 1;
end;

procedure allocate_pft(var n: Bank; r: Request; st: PftState);
var p: PftIndex; found: boolean;
begin
  found := false;
  for i: PftIndex do
    if !found & !pft_live(n, i) then
      p := i;
      found := true;
    end;
  end;
  assert found "PFT overflow";
  n.pft[p].state := st;
  n.pft[p].line := r.line;
  n.pft[p].count := 0;
  n.pft[p].installing := false;
  if st = PFT_FENCE then
    n.pft[p].fence := n.spill_count;
  end;
  append_slot(n, p, r);
end;

procedure pop_slot(var n: Bank; p: PftIndex; var r: Request);
begin
  r := n.pft[p].slots[0];
  for i := 0 to PFT_SLOTS-1 do
    if i + 1 < PFT_SLOTS then
      n.pft[p].slots[i] := n.pft[p].slots[i+1];
    end;
  end;
  undefine n.pft[p].slots[PFT_SLOTS-1];
  n.pft[p].count := n.pft[p].count - 1;
end;

procedure pop_queue(var n: Bank);
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i + 1 < QUEUE_DEPTH then
      n.queue[i] := n.queue[i+1];
    end;
  end;
  undefine n.queue[QUEUE_DEPTH-1];
  n.queue_count := n.queue_count - 1;
end;

-- a miss or a busy hit joins the line's entry, or allocates one
procedure park(var n: Bank; r: Request; st: PftState);
var joined: boolean;
begin
  joined := false;
  for p: PftIndex do
    if !joined & pft_live(n, p) then
      if n.pft[p].line = r.line then
        append_slot(n, p, r);
        joined := true;
      end;
    end;
  end;
  if !joined then
    allocate_pft(n, r, st);
  end;
end;

procedure finish(var n: Bank; t: TrackerIndex);
var x: Transaction; l: Line;
begin
  x := n.tracker[t].transaction;
  l := x.request.line;
  for a: Agent do
    if x.targets[a] then
      if x.invalidating then
        n.hold[a][l] := HOLD_I;
      elsif n.hold[a][l] = HOLD_U then
        n.hold[a][l] := HOLD_S;
      end;
    end;
  end;
  if x.request.source != 0 then
    switch x.grant
    case DIR_S: n.hold[x.request.source][l] := HOLD_S;
    case DIR_U: n.hold[x.request.source][l] := HOLD_U;
    case DIR_I:
    end;
  end;
  n.outstanding[x.request.source] := false;
  n.in_flight := n.in_flight - 1;
  undefine n.tracker[t];
  n.tracker[t].valid := false;
end;

-- one rule firing is one dir_clk cycle, with every register computed from the
-- state at the start of the cycle
procedure cycle(arriving: boolean; r: Request; event: Event;
                t_event: TrackerIndex; p_event: PftIndex);
var
  n: Bank;
  data: Way;
  e: Entry;
  x: Transaction;
  q: Request;
  p: PftIndex;
  t: TrackerIndex;
  found: boolean;
  issued: boolean;
  replayed: boolean;
  replayed_entry: PftIndex;
  hit: boolean;
  busy: boolean;
begin
  n := s;

  -- environment
  switch event
  case EVENT_NONE:
  case EVENT_DRAIN:
    n.tracker[s.results[0]].queued := false;
    for i := 0 to RESULT_DEPTH-1 do
      if i + 1 < s.result_count then
        n.results[i] := n.results[i+1];
      end;
    end;
    undefine n.results[s.result_count - 1];
    n.result_count := n.result_count - 1;
  case EVENT_FINISH:
    finish(n, t_event);
  case EVENT_SPILL_DONE:
    n.dram[s.spills[0].line] := s.spills[0].entry;
    for i := 0 to SPILL_DEPTH-1 do
      if i + 1 < SPILL_DEPTH then
        n.spills[i] := n.spills[i+1];
      end;
    end;
    undefine n.spills[SPILL_DEPTH-1];
    n.spill_count := n.spill_count - 1;
    for i: PftIndex do
      if s.pft[i].state = PFT_FENCE then
        if s.pft[i].fence > 0 then
          n.pft[i].fence := s.pft[i].fence - 1;
        end;
      end;
    end;
  case EVENT_FILL_DONE:
    n.pft[p_event].state := PFT_FILLED;
  end;

  -- fill issue once the fence has cleared; DRAM is read at issue
  for i: PftIndex do
    if s.pft[i].state = PFT_FENCE then
      if s.pft[i].fence = 0 then
        n.pft[i].state := PFT_FILLING;
        n.pft[i].fill := s.dram[s.pft[i].line];
        undefine n.pft[i].fence;
      end;
    end;
  end;

  -- result stage: tracker allocation and result queue
  if s.result.valid then
    found := false;
    for i: TrackerIndex do
      if !found & !n.tracker[i].valid then
        t := i;
        found := true;
      end;
    end;
    assert found "tracker full at the result stage";
    assert n.result_count < RESULT_DEPTH "result queue full at the result stage";
    n.tracker[t].valid := true;
    n.tracker[t].queued := true;
    n.tracker[t].transaction := s.result.transaction;
    n.results[n.result_count] := t;
    n.result_count := n.result_count + 1;
  end;
  undefine n.result;
  n.result.valid := false;

  -- arbiter: write-back, install, replay, head
  undefine n.lookup;
  n.lookup.valid := false;
  issued := false;
  -- once written, the register equals the SRAM word and is dropped from the
  -- state, so the bypass below acts on an unwritten register only
  if s.write_back.pending then
    n.sram := s.write_back.way;
    undefine n.write_back;
    n.write_back.pending := false;
    issued := true;
  end;
  if !issued then
    for i: PftIndex do
      if !issued & s.pft[i].state = PFT_FILLED & !s.pft[i].installing
         & install_eligible(s) then
        n.lookup.valid := true;
        n.lookup.kind := LOOKUP_INSTALL;
        n.lookup.entry := i;
        n.lookup.request := s.pft[i].slots[0];
        n.lookup.data := s.sram;
        n.pft[i].installing := true;
        issued := true;
      end;
    end;
  end;
  replayed := false;
  if !issued then
    for i: PftIndex do
      if !issued & replay_ready(s, i) then
        replayed := true;
        replayed_entry := i;
        pop_slot(n, i, q);
        n.lookup.valid := true;
        n.lookup.kind := LOOKUP_REPLAY;
        n.lookup.entry := i;
        n.lookup.request := q;
        n.lookup.data := s.sram;
        n.pft[i].installing := false;
        n.pft[i].state := PFT_REPLAY;
        if n.pft[i].count = 0 then
          free_pft(n, i);
        end;
        issued := true;
      end;
    end;
  end;

  -- head of the bank queue, which is not appended to an entry that issues a
  -- replay in the same cycle, because that replay may free the entry
  if s.queue_count > 0 then
    if s.queue[0].tagged then
      p := s.queue[0].tag;
      if !s.lookup.valid & !s.result.valid & !s.pft[p].installing
         & free_slots(s) > 0 & !(replayed & replayed_entry = p) then
        assert pft_live(s, p) & s.pft[p].line = s.queue[0].request.line
          "tag names another line";
        assert pft_live(n, p) "append to an entry freed in the same cycle";
        append_slot(n, p, s.queue[0].request);
        pop_queue(n);
      end;
    elsif !issued & room_for_head(s) then
      n.lookup.valid := true;
      n.lookup.kind := LOOKUP_HEAD;
      undefine n.lookup.entry;
      n.lookup.request := s.queue[0].request;
      n.lookup.data := s.sram;
      pop_queue(n);
      issued := true;
    end;
  end;

  -- lookup stage, with the write-back register overriding the SRAM data
  if s.lookup.valid then
    if s.write_back.pending then
      data := s.write_back.way;
    else
      data := s.lookup.data;
    end;
    q := s.lookup.request;

    if s.lookup.kind = LOOKUP_INSTALL then
      p := s.lookup.entry;
      assert !(data.valid & pinned(s, data.line)) "install victim became pinned";
      if data.valid & data.differs then
        assert n.spill_count < SPILL_DEPTH "spill queue overflow";
        n.spills[n.spill_count].line := data.line;
        n.spills[n.spill_count].entry := data.entry;
        n.spill_count := n.spill_count + 1;
      end;
      pop_slot(n, p, q);
      e := s.pft[p].fill;
      execute(n, e, q, x);
      n.write_back.pending := true;
      n.write_back.way.valid := true;
      n.write_back.way.line := q.line;
      n.write_back.way.entry := e;
      n.write_back.way.differs := e != s.pft[p].fill;
      n.result.valid := true;
      n.result.transaction := x;
      undefine n.pft[p].fill;
      if n.pft[p].count = 0 then
        free_pft(n, p);
      else
        n.pft[p].state := PFT_REPLAY;
      end;
    else
      hit := data.valid & data.line = q.line;
      busy := tracked(s, q.line) | in_result(s, q.line);
      if s.lookup.kind = LOOKUP_HEAD then
        -- a hit joins a line allocated since its arrival compare, as a miss does
        busy := busy | exists i: PftIndex do pft_live(s, i) & s.pft[i].line = q.line end;
      end;
      if s.lookup.kind = LOOKUP_REPLAY then
        assert hit "replay found no entry";
        assert !busy "replay of a busy line";
      end;
      if hit & !busy then
        e := data.entry;
        execute(n, e, q, x);
        if e != data.entry then
          n.write_back.pending := true;
          n.write_back.way := data;
          n.write_back.way.entry := e;
          n.write_back.way.differs := true;
        end;
        n.result.valid := true;
        n.result.transaction := x;
      elsif hit then
        park(n, q, PFT_PARKED);
      else
        park(n, q, PFT_FENCE);
      end;
    end;
  end;

  -- arrival stage into the queue, tagged with a live PFT line
  if s.arrival_valid then
    assert n.queue_count < QUEUE_DEPTH "bank queue overflow";
    n.queue[n.queue_count].request := s.arrival;
    n.queue[n.queue_count].tagged := false;
    undefine n.queue[n.queue_count].tag;
    for i: PftIndex do
      if pft_live(s, i) & pft_live(n, i) then
        if s.pft[i].line = s.arrival.line then
          n.queue[n.queue_count].tagged := true;
          n.queue[n.queue_count].tag := i;
        end;
      end;
    end;
    n.queue_count := n.queue_count + 1;
  end;
  undefine n.arrival;
  n.arrival_valid := arriving;
  if arriving then
    n.arrival := r;
    n.outstanding[r.source] := true;
    n.in_flight := n.in_flight + 1;
    if r.opcode = EVICT then
      n.hold[r.source][r.line] := HOLD_I;
    end;
    assert n.order[r.line].count < ORDER_DEPTH "order overflow";
    n.order[r.line].items[n.order[r.line].count] := r.source;
    n.order[r.line].count := n.order[r.line].count + 1;
  end;

  s := n;
end;

function can_arrive(src: Source; op: Opcode; l: Line): boolean;
begin
  if s.outstanding[src] | s.in_flight = IN_FLIGHT then
    return false;
  end;
  if s.queue_count >= QUEUE_DEPTH | s.arrival_valid & s.queue_count + 1 >= QUEUE_DEPTH then
    return false;
  end;
  if src = 0 then
    return op = SNP_UNIQUE;
  end;
  switch op
  case READ_SHARED, READ_UNIQUE: return s.hold[src][l] = HOLD_I;
  case EVICT: return s.hold[src][l] != HOLD_I;
  case SNP_UNIQUE: return false;
  end;
  return false;
end;

function event_possible(event: Event; t: TrackerIndex; p: PftIndex): boolean;
begin
  switch event
  case EVENT_NONE: return t = 0 & p = 0;
  case EVENT_DRAIN: return s.result_count > 0 & t = 0 & p = 0;
  case EVENT_FINISH: return s.tracker[t].valid & !s.tracker[t].queued & p = 0;
  case EVENT_SPILL_DONE: return s.spill_count > 0 & t = 0 & p = 0;
  case EVENT_FILL_DONE: return s.pft[p].state = PFT_FILLING & t = 0;
  end;
  return false;
end;

startstate
begin
  undefine s;
  for a: Agent do
    for l: Line do
      s.hold[a][l] := HOLD_I;
    end;
  end;
  for src: Source do
    s.outstanding[src] := false;
  end;
  s.in_flight := 0;
  s.arrival_valid := false;
  s.queue_count := 0;
  s.lookup.valid := false;
  s.result.valid := false;
  s.write_back.pending := false;
  s.sram.valid := false;
  s.result_count := 0;
  for t: TrackerIndex do
    s.tracker[t].valid := false;
  end;
  for p: PftIndex do
    s.pft[p].state := PFT_FREE;
  end;
  s.spill_count := 0;
  for l: Line do
    s.dram[l].state := DIR_I;
    for a: Agent do s.dram[l].sharers[a] := false; end;
    s.order[l].count := 0;
  end;
end;

ruleset event: Event; t: TrackerIndex; p: PftIndex do
  rule "cycle"
    event_possible(event, t, p)
  ==>
  var r: Request;
  begin
    undefine r;
    cycle(false, r, event, t, p);
  end;

  ruleset src: Source; op: Opcode; l: Line do
    rule "cycle with arrival"
      event_possible(event, t, p) & can_arrive(src, op, l)
    ==>
    var r: Request;
    begin
      r.source := src;
      r.opcode := op;
      r.line := l;
      cycle(true, r, event, t, p);
    end;
  end;
end;

-- checks

invariant "one unique owner"
  forall l: Line do forall a: Agent do
    s.hold[a][l] = HOLD_U -> forall b: Agent do b = a | s.hold[b][l] = HOLD_I end
  end end;

invariant "sharers cover holders"
  forall l: Line do forall a: Agent do
    s.hold[a][l] != HOLD_I ->
      (directory_lists(s, a, l) | invalidation_pending(s, a, l))
  end end;

invariant "clean way matches DRAM"
  clean_way_matches_memory(s);

invariant "transactions never overlap"
  forall l: Line do
    !(in_result(s, l) & tracked(s, l))
  end;

liveness "every request finishes"
  s.in_flight = 0 & s.queue_count = 0 & !s.arrival_valid & !s.lookup.valid
  & !s.result.valid & s.spill_count = 0 & !s.write_back.pending
  & forall p: PftIndex do s.pft[p].state = PFT_FREE end;
