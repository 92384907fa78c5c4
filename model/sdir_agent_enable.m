-- lookups, installs and replays are atomic here, so the cycle-level hazards
-- are left to the pipeline model

const
  AGENT_COUNT: 2;
  LINE_COUNT: 2;
  PFT_ENTRIES: 2;
  PFT_SLOTS: 2;
  TRACKER_ENTRIES: 2;
  QUEUE_DEPTH: 1;
  INBOX_DEPTH: 2;
  SPILL_DEPTH: 2;
  AGENT_REQUESTS: 1;
  HOST_SNOOPS: 1;
  IN_FLIGHT: 2;

  -- per-line acceptance order holds one request per agent and one host snoop
  ORDER_DEPTH: AGENT_COUNT + 1;

type
  Agent: scalarset(AGENT_COUNT);
  Line: scalarset(LINE_COUNT);
  PftIndex: scalarset(PFT_ENTRIES);
  TrackerIndex: scalarset(TRACKER_ENTRIES);

  Opcode: enum {READ_SHARED, READ_UNIQUE, CLEAN_UNIQUE, EVICT, WRITE_BACK,
                SNP_SHARED, SNP_UNIQUE};
  Holding: enum {HOLD_I, HOLD_SC, HOLD_SD, HOLD_UC, HOLD_UD};
  State: enum {DIR_I, DIR_S, DIR_U};
  Resp: 0..3;
  Sharers: array[Agent] of boolean;

  Request: record
    host: boolean;
    agent: Agent;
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

  PftState: enum {PFT_FREE, PFT_FENCE, PFT_FILLED, PFT_READY};

  PftEntry: record
    state: PftState;
    line: Line;
    fence: 0..SPILL_DEPTH;
    fill: Entry;
    count: 0..PFT_SLOTS;
    slots: array[0..PFT_SLOTS-1] of Request;
  end;

  Spill: record
    line: Line;
    entry: Entry;
  end;

  TrackerEntry: record
    valid: boolean;
    request: Request;
    invalidating: boolean;
    grant: State;
    snooped: boolean;
    targets: Sharers;
    pending: Sharers;
    resp: Resp;
    pass_dirty: boolean;
  end;

  Message: record
    snoop: boolean;
    line: Line;
    grant: State;
    invalidating: boolean;
    tracker: TrackerIndex;
  end;

  AgentState: record
    hold: array[Line] of Holding;
    outstanding: array[Line] of boolean;
    requests: 0..AGENT_REQUESTS;
    count: 0..INBOX_DEPTH;
    inbox: array[0..INBOX_DEPTH-1] of Message;
  end;

  Order: record
    count: 0..ORDER_DEPTH;
    items: array[0..ORDER_DEPTH-1] of Request;
  end;

var
  in_flight: 0..IN_FLIGHT;
  agents: array[Agent] of AgentState;
  host_outstanding: array[Line] of boolean;
  host_snoops: 0..HOST_SNOOPS;

  queue_count: 0..QUEUE_DEPTH;
  queue: array[0..QUEUE_DEPTH-1] of Request;

  way: Way;
  pft: array[PftIndex] of PftEntry;
  tracker: array[TrackerIndex] of TrackerEntry;

  spill_count: 0..SPILL_DEPTH;
  spills: array[0..SPILL_DEPTH-1] of Spill;
  dram: array[Line] of Entry;

  order: array[Line] of Order;

  -- agent enable and its write
  enable: array[Agent] of boolean;
  write_pending: boolean;
  write_agent: Agent;
  waits_for: array[TrackerIndex] of boolean;

-- functions

function empty_set(s: Sharers): boolean;
begin
  return forall a: Agent do !s[a] end;
end;

function enabled(s: Sharers): Sharers;
var e: Sharers;
begin
  for a: Agent do e[a] := s[a] & enable[a]; end;
  return e;
end;

-- software powers an agent down at the response to the write that disables
-- it, and up just before the write that enables it
function powered(a: Agent): boolean;
begin
  return enable[a] | write_pending & write_agent = a;
end;

function same_source(x: Request; y: Request): boolean;
begin
  if x.host | y.host then
    return x.host & y.host;
  end;
  return x.agent = y.agent;
end;

function is_unique(h: Holding): boolean;
begin
  return h = HOLD_UC | h = HOLD_UD;
end;

function is_dirty(h: Holding): boolean;
begin
  return h = HOLD_SD | h = HOLD_UD;
end;

function on_chip(l: Line): boolean;
begin
  return way.valid & way.line = l;
end;

function busy(l: Line): boolean;
begin
  return exists t: TrackerIndex do tracker[t].valid & tracker[t].request.line = l end;
end;

function pft_live(l: Line): boolean;
begin
  return exists p: PftIndex do pft[p].state != PFT_FREE & pft[p].line = l end;
end;

function pft_has_line(): boolean;
begin
  return exists p: PftIndex do pft[p].state = PFT_FREE end;
end;

function slots_used(): 0..PFT_SLOTS * PFT_ENTRIES;
var n: 0..PFT_SLOTS * PFT_ENTRIES;
begin
  n := 0;
  for p: PftIndex do
    if pft[p].state != PFT_FREE then
      n := n + pft[p].count;
    end;
  end;
  return n;
end;

function tracker_has_room(): boolean;
begin
  return exists t: TrackerIndex do !tracker[t].valid end;
end;

-- the directory's view of a line, wherever it is kept
function directory_entry(l: Line): Entry;
var e: Entry;
begin
  if on_chip(l) then
    return way.entry;
  end;
  e := dram[l];
  for i := 0 to SPILL_DEPTH-1 do
    if i < spill_count then
      if spills[i].line = l then
        e := spills[i].entry;
      end;
    end;
  end;
  return e;
end;

function memory_entry(l: Line): Entry;
var e: Entry;
begin
  e := dram[l];
  for i := 0 to SPILL_DEPTH-1 do
    if i < spill_count then
      if spills[i].line = l then
        e := spills[i].entry;
      end;
    end;
  end;
  return e;
end;

function directory_lists(a: Agent; l: Line): boolean;
var e: Entry;
begin
  e := directory_entry(l);
  return e.sharers[a];
end;

function directory_state(l: Line): State;
var e: Entry;
begin
  e := directory_entry(l);
  return e.state;
end;

function directory_empty(l: Line): boolean;
var e: Entry;
begin
  e := directory_entry(l);
  return empty_set(e.sharers);
end;

function way_matches_memory(): boolean;
var e: Entry;
begin
  e := memory_entry(way.line);
  return e = way.entry;
end;

-- an agent holds a line once it applied a grant or has one in its inbox
function holds(a: Agent; l: Line): boolean;
begin
  if agents[a].hold[l] != HOLD_I then
    return true;
  end;
  for i := 0 to INBOX_DEPTH-1 do
    if i < agents[a].count then
      if !agents[a].inbox[i].snoop & agents[a].inbox[i].line = l
         & agents[a].inbox[i].grant != DIR_I then
        return true;
      end;
    end;
  end;
  return false;
end;

function invalidation_pending(a: Agent; l: Line): boolean;
begin
  return exists t: TrackerIndex do
    tracker[t].valid & tracker[t].request.line = l & tracker[t].invalidating
    & (tracker[t].pending[a] | tracker[t].targets[a])
  end;
end;

function pinned(l: Line): boolean;
begin
  if busy(l) then
    return true;
  end;
  -- an entry parked on a busy line pins the way before its first replay
  return exists p: PftIndex do pft[p].state = PFT_READY & pft[p].line = l end;
end;

-- acceptance order

procedure accept(r: Request);
begin
  assert queue_count < QUEUE_DEPTH "bank queue overflow";
  queue[queue_count] := r;
  queue_count := queue_count + 1;
  assert order[r.line].count < ORDER_DEPTH "order overflow";
  order[r.line].items[order[r.line].count] := r;
  order[r.line].count := order[r.line].count + 1;
end;

procedure retire_order(r: Request);
begin
  assert order[r.line].count > 0 & same_source(order[r.line].items[0], r)
    "transaction out of acceptance order";
  for i := 0 to ORDER_DEPTH-1 do
    if i + 1 < ORDER_DEPTH then
      order[r.line].items[i] := order[r.line].items[i+1];
    end;
  end;
  undefine order[r.line].items[ORDER_DEPTH-1];
  order[r.line].count := order[r.line].count - 1;
end;

procedure pop_queue();
begin
  for i := 0 to QUEUE_DEPTH-1 do
    if i + 1 < QUEUE_DEPTH then
      queue[i] := queue[i+1];
    end;
  end;
  undefine queue[QUEUE_DEPTH-1];
  queue_count := queue_count - 1;
end;

-- one transaction on an entry that is on chip and not busy
procedure execute(r: Request);
var
  e: Entry;
  targets: Sharers;
  grant: State;
  invalidating: boolean;
  t: TrackerIndex;
  found: boolean;
begin
  retire_order(r);
  assert !busy(r.line) "overlapping transactions on a line";
  assert on_chip(r.line) "lookup found no entry";

  e := way.entry;
  for a: Agent do targets[a] := false; end;
  invalidating := false;
  undefine grant;

  switch r.opcode
  case READ_SHARED:
    if e.state = DIR_U then
      for a: Agent do
        targets[a] := e.sharers[a] & a != r.agent;
      end;
    end;
    e.state := DIR_S;
    e.sharers[r.agent] := true;
    grant := DIR_S;
  case READ_UNIQUE, CLEAN_UNIQUE:
    for a: Agent do
      targets[a] := e.sharers[a] & a != r.agent;
      e.sharers[a] := a = r.agent;
    end;
    e.state := DIR_U;
    invalidating := true;
    grant := DIR_U;
  case EVICT, WRITE_BACK:
    e.sharers[r.agent] := false;
    if empty_set(e.sharers) then
      e.state := DIR_I;
    end;
    grant := DIR_I;
  case SNP_SHARED:
    targets := e.sharers;
    if e.state = DIR_U then
      e.state := DIR_S;
    end;
  case SNP_UNIQUE:
    targets := e.sharers;
    for a: Agent do e.sharers[a] := false; end;
    e.state := DIR_I;
    invalidating := true;
  end;

  targets := enabled(targets);

  -- every holder other than the requester must be snooped
  if invalidating then
    for a: Agent do
      if holds(a, r.line) & (r.host | a != r.agent) then
        assert targets[a] "holder left out of an invalidating snoop";
      end;
    end;
  end;

  if e != way.entry then
    way.entry := e;
    way.differs := true;
  end;

  found := false;
  for i: TrackerIndex do
    if !found & !tracker[i].valid then
      t := i;
      found := true;
    end;
  end;
  assert found "tracker overflow";
  tracker[t].valid := true;
  tracker[t].request := r;
  tracker[t].invalidating := invalidating;
  tracker[t].snooped := false;
  tracker[t].targets := targets;
  for a: Agent do tracker[t].pending[a] := false; end;
  if r.host then
    undefine tracker[t].grant;
    tracker[t].resp := 0;
    tracker[t].pass_dirty := false;
  else
    tracker[t].grant := grant;
    undefine tracker[t].resp;
    undefine tracker[t].pass_dirty;
  end;
end;

procedure park(p: PftIndex; r: Request);
begin
  assert slots_used() < PFT_SLOTS "PFT slot overflow";
  assert pft[p].count < PFT_SLOTS "PFT slot overflow";
  pft[p].slots[pft[p].count] := r;
  pft[p].count := pft[p].count + 1;
end;

procedure allocate(r: Request; s: PftState);
var p: PftIndex; found: boolean;
begin
  found := false;
  for i: PftIndex do
    if !found & pft[i].state = PFT_FREE then
      p := i;
      found := true;
    end;
  end;
  assert found "PFT overflow";
  pft[p].state := s;
  pft[p].line := r.line;
  pft[p].count := 0;
  if s = PFT_FENCE then
    pft[p].fence := spill_count;
  end;
  park(p, r);
end;

procedure take_slot(p: PftIndex);
var r: Request;
begin
  r := pft[p].slots[0];
  for i := 0 to PFT_SLOTS-1 do
    if i + 1 < PFT_SLOTS then
      pft[p].slots[i] := pft[p].slots[i+1];
    end;
  end;
  undefine pft[p].slots[PFT_SLOTS-1];
  pft[p].count := pft[p].count - 1;
  execute(r);
  if pft[p].count = 0 then
    undefine pft[p];
    pft[p].state := PFT_FREE;
  end;
end;

procedure free_tracker(t: TrackerIndex);
begin
  undefine tracker[t];
  tracker[t].valid := false;
  waits_for[t] := false;
end;

procedure write_enable(a: Agent; value: boolean);
begin
  enable[a] := value;
  for t: TrackerIndex do
    waits_for[t] := tracker[t].valid;
  end;
  write_pending := true;
  write_agent := a;
end;

procedure push_inbox(a: Agent; m: Message);
begin
  assert agents[a].count < INBOX_DEPTH "inbox overflow";
  agents[a].inbox[agents[a].count] := m;
  agents[a].count := agents[a].count + 1;
end;

procedure pop_inbox(a: Agent);
begin
  for i := 0 to INBOX_DEPTH-1 do
    if i + 1 < INBOX_DEPTH then
      agents[a].inbox[i] := agents[a].inbox[i+1];
    end;
  end;
  undefine agents[a].inbox[INBOX_DEPTH-1];
  agents[a].count := agents[a].count - 1;
end;

startstate
begin
  for a: Agent do
    undefine agents[a];
    for l: Line do
      agents[a].hold[l] := HOLD_I;
      agents[a].outstanding[l] := false;
    end;
    agents[a].requests := 0;
    agents[a].count := 0;
  end;
  for l: Line do
    host_outstanding[l] := false;
    dram[l].state := DIR_I;
    for a: Agent do dram[l].sharers[a] := false; end;
    order[l].count := 0;
    undefine order[l].items;
  end;
  host_snoops := 0;
  in_flight := 0;
  queue_count := 0;
  undefine queue;
  undefine way;
  way.valid := false;
  for p: PftIndex do
    undefine pft[p];
    pft[p].state := PFT_FREE;
  end;
  for t: TrackerIndex do
    undefine tracker[t];
    tracker[t].valid := false;
    waits_for[t] := false;
  end;
  spill_count := 0;
  undefine spills;
  for a: Agent do
    enable[a] := true;
  end;
  write_pending := false;
  undefine write_agent;
end;

-- agents

ruleset a: Agent; l: Line; op: Opcode do
  rule "agent request"
    (op = READ_SHARED & agents[a].hold[l] = HOLD_I
     | op = READ_UNIQUE & agents[a].hold[l] = HOLD_I
     | op = EVICT & (agents[a].hold[l] = HOLD_SC | agents[a].hold[l] = HOLD_UC)
     | op = WRITE_BACK & is_dirty(agents[a].hold[l]))
    & enable[a] & !agents[a].outstanding[l] & agents[a].requests < AGENT_REQUESTS
    & queue_count < QUEUE_DEPTH & in_flight < IN_FLIGHT
  ==>
  var r: Request;
  begin
    in_flight := in_flight + 1;
    r.host := false;
    r.agent := a;
    r.opcode := op;
    r.line := l;
    accept(r);
    agents[a].outstanding[l] := true;
    agents[a].requests := agents[a].requests + 1;
    if op = EVICT | op = WRITE_BACK then
      agents[a].hold[l] := HOLD_I;
    end;
  end;
end;

ruleset a: Agent; l: Line do
  rule "agent writes"
    agents[a].hold[l] = HOLD_UC
  ==>
  begin
    agents[a].hold[l] := HOLD_UD;
  end;
end;

ruleset a: Agent do
  rule "agent takes inbox head"
    agents[a].count > 0
  ==>
  var m: Message; h: Holding; resp: Resp; dirty: boolean; t: TrackerIndex;
  begin
    m := agents[a].inbox[0];
    pop_inbox(a);
    h := agents[a].hold[m.line];
    if m.snoop then
      t := m.tracker;
      assert tracker[t].valid & tracker[t].request.line = m.line & tracker[t].pending[a]
        "unexpected snoop";
      dirty := is_dirty(h);
      if m.invalidating then
        agents[a].hold[m.line] := HOLD_I;
        resp := 0;
      else
        switch h
        case HOLD_I: resp := 0;
        case HOLD_SC, HOLD_UC: agents[a].hold[m.line] := HOLD_SC; resp := 1; dirty := false;
        case HOLD_SD, HOLD_UD: agents[a].hold[m.line] := HOLD_SD; resp := 3; dirty := false;
        end;
      end;
      tracker[t].pending[a] := false;
      if tracker[t].request.host then
        if resp > tracker[t].resp then
          tracker[t].resp := resp;
        end;
        tracker[t].pass_dirty := tracker[t].pass_dirty | dirty;
      end;
    else
      assert agents[a].outstanding[m.line] "unexpected completion";
      switch m.grant
      case DIR_S:
        assert h = HOLD_I "shared grant to a holder";
        agents[a].hold[m.line] := HOLD_SC;
      case DIR_U:
        if is_dirty(h) then
          agents[a].hold[m.line] := HOLD_UD;
        else
          agents[a].hold[m.line] := HOLD_UC;
        end;
      case DIR_I:
        assert h = HOLD_I "evicted line still held";
      end;
      agents[a].outstanding[m.line] := false;
      agents[a].requests := agents[a].requests - 1;
      in_flight := in_flight - 1;
    end;
  end;
end;

-- host

ruleset l: Line; op: Opcode do
  rule "host snoop"
    (op = SNP_SHARED | op = SNP_UNIQUE)
    & !host_outstanding[l] & host_snoops < HOST_SNOOPS & queue_count < QUEUE_DEPTH
    & in_flight < IN_FLIGHT
  ==>
  var r: Request;
  begin
    in_flight := in_flight + 1;
    r.host := true;
    undefine r.agent;
    r.opcode := op;
    r.line := l;
    accept(r);
    host_outstanding[l] := true;
    host_snoops := host_snoops + 1;
  end;
end;

-- bank queue head

rule "lookup"
  queue_count > 0 & pft_has_line() & slots_used() < PFT_SLOTS & tracker_has_room()
==>
var r: Request; done: boolean;
begin
  r := queue[0];
  pop_queue();
  done := false;
  for p: PftIndex do
    if !done & pft[p].state != PFT_FREE & pft[p].line = r.line then
      park(p, r);
      done := true;
    end;
  end;
  if !done then
    if on_chip(r.line) then
      if busy(r.line) then
        allocate(r, PFT_READY);
      else
        execute(r);
      end;
    else
      allocate(r, PFT_FENCE);
    end;
  end;
end;

-- fills, installs and replays

ruleset p: PftIndex do
  rule "fill"
    pft[p].state = PFT_FENCE & pft[p].fence = 0
  ==>
  begin
    pft[p].fill := dram[pft[p].line];
    pft[p].state := PFT_FILLED;
    undefine pft[p].fence;
  end;

  rule "replay"
    pft[p].state = PFT_READY & !busy(pft[p].line) & tracker_has_room()
  ==>
  begin
    take_slot(p);
  end;
end;

-- a spilled S entry can be widened to every agent, as the group format of the
-- DRAM byte lists agents that never held the line
ruleset p: PftIndex; coarse: boolean do
  rule "install"
    pft[p].state = PFT_FILLED & tracker_has_room()
    & (!way.valid | !pinned(way.line))
    & (!way.valid | !way.differs | spill_count < SPILL_DEPTH)
    & (!coarse | way.valid & way.differs & way.entry.state = DIR_S
                 & exists a: Agent do !way.entry.sharers[a] end)
  ==>
  begin
    assert !on_chip(pft[p].line) "install of a line already on chip";
    if way.valid & way.differs then
      spills[spill_count].line := way.line;
      spills[spill_count].entry := way.entry;
      if coarse then
        for a: Agent do spills[spill_count].entry.sharers[a] := true; end;
      end;
      spill_count := spill_count + 1;
    end;
    way.valid := true;
    way.line := pft[p].line;
    way.entry := pft[p].fill;
    way.differs := false;
    undefine pft[p].fill;
    pft[p].state := PFT_READY;
    take_slot(p);
  end;
end;

-- spill writes complete in order, since they share one AXI ID

rule "spill written"
  spill_count > 0
==>
begin
  dram[spills[0].line] := spills[0].entry;
  for i := 0 to SPILL_DEPTH-1 do
    if i + 1 < SPILL_DEPTH then
      spills[i] := spills[i+1];
    end;
  end;
  undefine spills[SPILL_DEPTH-1];
  spill_count := spill_count - 1;
  for p: PftIndex do
    if pft[p].state = PFT_FENCE then
      if pft[p].fence > 0 then
        pft[p].fence := pft[p].fence - 1;
      end;
    end;
  end;
end;

-- tracker

ruleset t: TrackerIndex do
  rule "filtered snoop"
    tracker[t].valid & !tracker[t].snooped & !empty_set(tracker[t].targets)
    & forall a: Agent do !tracker[t].targets[a] | agents[a].count < INBOX_DEPTH end
  ==>
  var m: Message; targets: Sharers;
  begin
    targets := tracker[t].targets;
    assert !empty_set(targets) "filtered snoop with no target";
    m.snoop := true;
    m.line := tracker[t].request.line;
    undefine m.grant;
    m.invalidating := tracker[t].invalidating;
    m.tracker := t;
    for a: Agent do
      if targets[a] then
        push_inbox(a, m);
      end;
    end;
    tracker[t].pending := tracker[t].targets;
    for a: Agent do tracker[t].targets[a] := false; end;
    tracker[t].snooped := true;
  end;

  rule "completion"
    tracker[t].valid & !tracker[t].request.host
    & empty_set(tracker[t].targets) & empty_set(tracker[t].pending)
    & agents[tracker[t].request.agent].count < INBOX_DEPTH
  ==>
  var m: Message;
  begin
    m.snoop := false;
    m.line := tracker[t].request.line;
    m.grant := tracker[t].grant;
    undefine m.invalidating;
    undefine m.tracker;
    push_inbox(tracker[t].request.agent, m);
    free_tracker(t);
  end;

  rule "host response"
    tracker[t].valid & tracker[t].request.host
    & empty_set(tracker[t].targets) & empty_set(tracker[t].pending)
  ==>
  var l: Line;
  begin
    l := tracker[t].request.line;
    assert host_outstanding[l] "unexpected host response";
    for a: Agent do
      if tracker[t].request.opcode = SNP_UNIQUE then
        assert agents[a].hold[l] = HOLD_I "holder left after an invalidating snoop";
      else
        assert !is_unique(agents[a].hold[l]) "unique holder left after a sharing snoop";
      end;
    end;
    host_outstanding[l] := false;
    host_snoops := host_snoops - 1;
    in_flight := in_flight - 1;
    free_tracker(t);
  end;
end;

-- software

-- an agent is disabled only once it holds no line and has no request
-- outstanding, sends no request until it is enabled again, and is the only
-- disabled agent
ruleset a: Agent do
  rule "disable agent"
    enable[a] & !write_pending & agents[a].requests = 0
    & forall l: Line do agents[a].hold[l] = HOLD_I end
    & forall b: Agent do b = a | enable[b] end
  ==>
  begin
    write_enable(a, false);
  end;

  -- answered at once, since its wait is the one modelled for the write that
  -- disables and would only add states
  rule "enable agent"
    !enable[a] & !write_pending
  ==>
  begin
    enable[a] := true;
  end;
end;

rule "enable write response"
  write_pending & forall t: TrackerIndex do !waits_for[t] end
==>
begin
  write_pending := false;
  undefine write_agent;
end;

-- checks

invariant "one unique owner"
  forall l: Line do forall a: Agent do
    is_unique(agents[a].hold[l]) ->
      forall b: Agent do b = a | agents[b].hold[l] = HOLD_I end
  end end;

invariant "one dirty copy"
  forall l: Line do forall a: Agent do forall b: Agent do
    (a != b & is_dirty(agents[a].hold[l])) -> !is_dirty(agents[b].hold[l])
  end end end;

invariant "sharers cover holders"
  forall l: Line do forall a: Agent do
    holds(a, l) ->
      (directory_lists(a, l) | invalidation_pending(a, l))
  end end;

invariant "unique entry names its owner"
  forall l: Line do forall a: Agent do
    (is_unique(agents[a].hold[l]) & !invalidation_pending(a, l)) ->
      directory_state(l) = DIR_U
      | exists t: TrackerIndex do tracker[t].valid & tracker[t].request.line = l end
  end end;

invariant "clean way matches DRAM"
  (way.valid & !way.differs) -> way_matches_memory();

invariant "set state agrees"
  forall l: Line do
    (directory_state(l) = DIR_I) = directory_empty(l)
  end;

invariant "disabled agent holds no line"
  forall a: Agent do
    !enable[a] -> forall l: Line do !holds(a, l) end
  end;

invariant "nothing waits for a powered-down agent"
  forall a: Agent do
    !powered(a) ->
      agents[a].count = 0
      & forall t: TrackerIndex do
          !(tracker[t].valid & (tracker[t].targets[a] | tracker[t].pending[a]))
        end
  end;

cover "snoop to a disabled agent held across the write"
  write_pending
  & exists t: TrackerIndex do exists a: Agent do
      tracker[t].valid & tracker[t].targets[a] & !enable[a]
    end end;

liveness "every transaction finishes"
  queue_count = 0 & host_snoops = 0 & spill_count = 0 & !write_pending
  & forall a: Agent do agents[a].requests = 0 & agents[a].count = 0 end
  & forall p: PftIndex do pft[p].state = PFT_FREE end
  & forall t: TrackerIndex do !tracker[t].valid end;
