-- CONSTANTS

const
  QUEUE_DEPTH: 2;
  LINES: 3;
  WAYS: 2;
  FILL_ENTRIES: 2;
  WRITEBACK_ENTRIES: 1;
  PARTITIONS: 2;
  RECORDS: QUEUE_DEPTH + FILL_ENTRIES + WRITEBACK_ENTRIES;
  LINE_REGISTERS: 2;
  DRAIN_CYCLES: 64;

-- TYPES

type
  line_t: scalarset(LINES);
  fill_t: scalarset(FILL_ENTRIES);
  writeback_t: scalarset(WRITEBACK_ENTRIES);
  way_t: 0..WAYS-1;
  choice_t: 0..WAYS;                             -- WAYS: no victim
  partition_t: 0..PARTITIONS-1;
  count_t: 0..3;
  position_t: 0..QUEUE_DEPTH-1;
  length_t: 0..QUEUE_DEPTH;
  ahead_t: 0..RECORDS-1;
  arrival_t: enum { READ, WRITE };
  response_t: enum { NO_BURST, BURST_OKAY, BURST_ERROR };

  stage_t: enum { FREE, TC, TV, TW };
  source_t: enum { FROM_QUEUE, FROM_FILL };
  fill_kind_t: enum { FILL_FREE, ALLOCATING, NON_ALLOCATING };
  writeback_kind_t: enum { WRITEBACK_FREE, VICTIM, UNCACHED_WRITE };
  fill_register_state_t: enum { EMPTY, WAITING };

  tag_t: record
    valid: boolean;
    line: line_t;
    dirty: boolean;
    owner: partition_t;
  end;
  nru_t: array[way_t] of boolean;

-- STATE

var
  queue: array[position_t] of record
    line: line_t;
    write: boolean;
    partition: partition_t;
    merge_wait: boolean;                         -- write miss held for its fill
    waiting: boolean;                            -- found no free entry, and none freed since
    ahead: ahead_t;                              -- same-line requests still to complete first
  end;
  queue_length: length_t;

  tag: array[way_t] of tag_t;
  nru: nru_t;
  count: array[partition_t] of count_t;

  fill: array[fill_t] of record
    kind: fill_kind_t;
    line: line_t;
    way: way_t;
    partition: partition_t;
    write: boolean;
    evicts: boolean;
    evicted_owner: partition_t;
    ahead: ahead_t;
  end;
  ar: array[0..FILL_ENTRIES-1] of fill_t;        -- AR order
  ar_length: 0..FILL_ENTRIES;
  fill_register: record
    state: fill_register_state_t;
    id: fill_t;
    failed: boolean;
  end;

  writeback: array[writeback_t] of record
    kind: writeback_kind_t;
    line: line_t;
    ahead: ahead_t;
  end;
  aw: array[0..WRITEBACK_ENTRIES-1] of writeback_t;
  aw_length: 0..WRITEBACK_ENTRIES;
  held: 0..LINE_REGISTERS;                       -- line registers holding a response

  slot: record
    stage: stage_t;                              -- stage of the slot in this cycle
    register: boolean;                           -- holds a free line register
    source: source_t;
    position: position_t;
    id: fill_t;
    snapshot: array[way_t] of tag_t;             -- tag macro output, read at TR
    nru_snapshot: nru_t;
    hit: boolean;
    way: way_t;
    write_tag: boolean;
    new_tag: tag_t;
    new_nru: nru_t;
  end;

-- CONFIGURATION

-- Partition 0 reaches its quota with one line, partition 1 stays below it
-- in one way.
function way_allowed(p: partition_t; w: way_t): boolean;
begin
  return p = 0 | w = 1;
end;

function quota(p: partition_t): count_t;
begin
  if p = 0 then return 1; else return 2; end;
end;

-- TABLE LOOK-UPS

function cached(l: line_t): boolean;
begin
  return exists w: way_t do tag[w].valid & tag[w].line = l end;
end;

function reserved(w: way_t): boolean;
begin
  return exists f: fill_t do fill[f].kind = ALLOCATING & fill[f].way = w end;
end;

function fill_free(): boolean;
begin
  return exists f: fill_t do fill[f].kind = FILL_FREE end;
end;

function writeback_free(): boolean;
begin
  return exists e: writeback_t do writeback[e].kind = WRITEBACK_FREE end;
end;

function line_busy(l: line_t): boolean;
begin
  return (exists f: fill_t do fill[f].kind != FILL_FREE & fill[f].line = l end)
       | (exists e: writeback_t do writeback[e].kind != WRITEBACK_FREE & writeback[e].line = l end);
end;

function blocked(i: position_t): boolean;
begin
  if queue[i].waiting then
    return true;
  end;
  for j: position_t do
    if j < i & queue[j].line = queue[i].line then
      return true;
    end;
  end;
  return line_busy(queue[i].line);
end;

-- Tags as they stand once a pending TW write lands.
function settled_valid(w: way_t): boolean;
begin
  if slot.stage = TW & slot.write_tag & slot.way = w then
    return slot.new_tag.valid;
  end;
  return tag[w].valid;
end;

function settled_owned_by(w: way_t; p: partition_t): boolean;
begin
  if slot.stage = TW & slot.write_tag & slot.way = w then
    return slot.new_tag.valid & slot.new_tag.owner = p;
  end;
  return tag[w].valid & tag[w].owner = p;
end;

function owned(p: partition_t): count_t;
var n: count_t;
begin
  n := 0;
  for w: way_t do
    if settled_owned_by(w, p) then n := n + 1; end;
  end;
  return n;
end;

function reserved_for(p: partition_t): count_t;
var n: count_t;
begin
  n := 0;
  for f: fill_t do
    if fill[f].kind = ALLOCATING & fill[f].partition = p then n := n + 1; end;
  end;
  return n;
end;

function evicting(p: partition_t): count_t;
var n: count_t;
begin
  n := 0;
  for f: fill_t do
    if fill[f].kind = ALLOCATING & fill[f].evicts then
      if fill[f].evicted_owner = p then n := n + 1; end;
    end;
  end;
  return n;
end;

-- VICTIM SELECTION

function eligible(p: partition_t; w: way_t; below: boolean): boolean;
begin
  if !way_allowed(p, w) | reserved(w) then
    return false;
  end;
  return below | (slot.snapshot[w].valid & slot.snapshot[w].owner = p);
end;

function choose_victim(p: partition_t): choice_t;
var below: boolean;
begin
  below := count[p] < quota(p);
  if below then
    for w: way_t do
      if eligible(p, w, below) & !slot.snapshot[w].valid then return w; end;
    end;
  end;
  for w: way_t do
    if eligible(p, w, below) & !slot.nru_snapshot[w] then return w; end;
  end;
  for w: way_t do
    if eligible(p, w, below) then return w; end;
  end;
  return WAYS;
end;

-- Set the way's bit, and clear the others once every bit would be set.
function touched(bits: nru_t; w: way_t): nru_t;
var result: nru_t;
begin
  result := bits;
  result[w] := true;
  if forall v: way_t do result[v] end then
    for v: way_t do
      result[v] := v = w;
    end;
  end;
  return result;
end;

-- ORDER GHOST

function same_line_records(l: line_t): ahead_t;
var n: 0..RECORDS;
begin
  n := 0;
  for i: position_t do
    if i < queue_length then
      if queue[i].line = l then n := n + 1; end;
    end;
  end;
  for f: fill_t do
    if fill[f].kind = NON_ALLOCATING | (fill[f].kind = ALLOCATING & !fill[f].write) then
      if fill[f].line = l then n := n + 1; end;
    end;
  end;
  for e: writeback_t do
    if writeback[e].kind = UNCACHED_WRITE & writeback[e].line = l then n := n + 1; end;
  end;
  return n;
end;

procedure complete(l: line_t; ahead: ahead_t);
begin
  if ahead != 0 then
    error "same-line order broken";
  end;
  for i: position_t do
    if i < queue_length then
      if queue[i].line = l & queue[i].ahead > 0 then queue[i].ahead := queue[i].ahead - 1; end;
    end;
  end;
  for f: fill_t do
    if fill[f].kind = NON_ALLOCATING | (fill[f].kind = ALLOCATING & !fill[f].write) then
      if fill[f].line = l & fill[f].ahead > 0 then fill[f].ahead := fill[f].ahead - 1; end;
    end;
  end;
  for e: writeback_t do
    if writeback[e].kind = UNCACHED_WRITE & writeback[e].line = l then
      if writeback[e].ahead > 0 then writeback[e].ahead := writeback[e].ahead - 1; end;
    end;
  end;
end;

-- RESPONSES

function free_registers(): 0..LINE_REGISTERS;
begin
  if slot.stage != FREE & slot.register then
    return LINE_REGISTERS - held - 1;
  end;
  return LINE_REGISTERS - held;
end;

procedure respond();
begin
  if free_registers() = 0 then
    error "a response finds no free line register";
  end;
  held := held + 1;
end;

procedure respond_from_slot();
begin
  if !slot.register then
    error "a response finds no free line register";
  end;
  slot.register := false;
  held := held + 1;
end;

-- QUEUE AND ENTRIES

procedure remove(i: position_t);
var j: length_t;
begin
  j := i;
  while j + 1 < queue_length do
    queue[j] := queue[j + 1];
    j := j + 1;
  end;
  queue_length := queue_length - 1;
  undefine queue[queue_length];
end;

procedure resource_freed();
begin
  for i: position_t do
    if i < queue_length then queue[i].waiting := false; end;
  end;
end;

procedure free_fill(f: fill_t);
begin
  undefine fill[f];
  fill[f].kind := FILL_FREE;
  resource_freed();
end;

procedure free_writeback(e: writeback_t);
begin
  undefine writeback[e];
  writeback[e].kind := WRITEBACK_FREE;
  resource_freed();
end;

function take_fill(): fill_t;
begin
  for f: fill_t do
    if fill[f].kind = FILL_FREE then return f; end;
  end;
  error "no free fill entry";
end;

function take_writeback(): writeback_t;
begin
  for e: writeback_t do
    if writeback[e].kind = WRITEBACK_FREE then return e; end;
  end;
  error "no free write-back entry";
end;

procedure pop_ar();
var j: 0..FILL_ENTRIES;
begin
  j := 0;
  while j + 1 < ar_length do
    ar[j] := ar[j + 1];
    j := j + 1;
  end;
  ar_length := ar_length - 1;
  undefine ar[ar_length];
end;

procedure pop_aw();
var j: 0..WRITEBACK_ENTRIES;
begin
  j := 0;
  while j + 1 < aw_length do
    aw[j] := aw[j + 1];
    j := j + 1;
  end;
  aw_length := aw_length - 1;
  undefine aw[aw_length];
end;

-- A waiting request must never stop hits to other lines.
procedure retry(i: position_t);
begin
  if queue[i].waiting then
    for j: position_t do
      if j > i & j < queue_length then
        if !blocked(j) & cached(queue[j].line) then
          error "a miss waiting for an entry holds back a hit";
        end;
      end;
    end;
  end;
  cover "a miss waits for a free entry" true;
  queue[i].waiting := true;
end;

-- PIPELINE STAGES

-- A slot starts only with a free line register, and keeps it until TV.
-- Bursts and B responses that need one this cycle come first.
procedure stage_tr(spare: 0..LINE_REGISTERS);
var found: boolean;
begin
  found := false;
  if spare = 0 then
    return;
  end;
  if fill_register.state = WAITING then
    cover "a fill takes the slot ahead of a waiting request"
      exists i: position_t do i < queue_length & !blocked(i) end;
    slot.source := FROM_FILL;
    slot.id := fill_register.id;
    slot.way := fill[fill_register.id].way;
    found := true;
  else
    for i: position_t do
      if !found & i < queue_length then
        if !blocked(i) then
          cover "a request passes an older blocked one" i > 0;
          slot.source := FROM_QUEUE;
          slot.position := i;
          found := true;
        end;
      end;
    end;
  end;
  if found then
    slot.stage := TC;
    slot.register := true;
    slot.snapshot := tag;
    slot.nru_snapshot := nru;
  end;
end;

procedure stage_tc();
begin
  if slot.source = FROM_QUEUE then
    slot.hit := false;
    for w: way_t do
      if slot.snapshot[w].valid & slot.snapshot[w].line = queue[slot.position].line then
        slot.hit := true;
        slot.way := w;
      end;
    end;
    if slot.hit & !queue[slot.position].write then
      respond_from_slot();
    end;
  end;
  slot.stage := TV;
end;

procedure decide_fill();
var f: fill_t;
    i: position_t;
begin
  f := slot.id;
  respond_from_slot();
  cover "a fill fails" fill_register.failed;
  cover "a fill merges its write" !fill_register.failed & fill[f].write;
  if fill[f].evicts then
    count[fill[f].evicted_owner] := count[fill[f].evicted_owner] - 1;
  end;
  if fill_register.failed then
    count[fill[f].partition] := count[fill[f].partition] - 1;
    slot.write_tag := false;
  else
    slot.write_tag := true;
    slot.new_tag.valid := true;
    slot.new_tag.line := fill[f].line;
    slot.new_tag.dirty := fill[f].write;
    slot.new_tag.owner := fill[f].partition;
    slot.new_nru := touched(slot.nru_snapshot, fill[f].way);
  end;
  if fill[f].write then
    for j: position_t do
      if j < queue_length then
        if queue[j].merge_wait & queue[j].line = fill[f].line then i := j; end;
      end;
    end;
    complete(fill[f].line, queue[i].ahead);
    remove(i);
  else
    complete(fill[f].line, fill[f].ahead);
  end;
  free_fill(f);
end;

procedure decide_queue();
var i: position_t;
    v: choice_t;
    f: fill_t;
    e: writeback_t;
    dirty_victim: boolean;
begin
  i := slot.position;
  slot.write_tag := false;
  if slot.hit then
    if queue[i].write then
      respond_from_slot();
      slot.write_tag := true;
      slot.new_tag := slot.snapshot[slot.way];
      slot.new_tag.dirty := true;
    end;
    slot.new_nru := touched(slot.nru_snapshot, slot.way);
    complete(queue[i].line, queue[i].ahead);
    remove(i);
    return;
  end;

  v := choose_victim(queue[i].partition);
  if v < WAYS then
    dirty_victim := slot.snapshot[v].valid & slot.snapshot[v].dirty;
    if !fill_free() | (dirty_victim & !writeback_free()) then
      retry(i);
      return;
    end;
    cover "a partition at quota replaces its own line"
      count[queue[i].partition] >= quota(queue[i].partition);
    cover "a dirty victim takes the write-back entry" dirty_victim;
    f := take_fill();
    fill[f].kind := ALLOCATING;
    fill[f].line := queue[i].line;
    fill[f].way := v;
    fill[f].partition := queue[i].partition;
    fill[f].write := queue[i].write;
    fill[f].evicts := slot.snapshot[v].valid;
    if slot.snapshot[v].valid then
      fill[f].evicted_owner := slot.snapshot[v].owner;
    end;
    if !queue[i].write then
      fill[f].ahead := queue[i].ahead;
    end;
    if dirty_victim then
      e := take_writeback();
      writeback[e].kind := VICTIM;
      writeback[e].line := slot.snapshot[v].line;
      aw[aw_length] := e;
      aw_length := aw_length + 1;
    end;
    ar[ar_length] := f;
    ar_length := ar_length + 1;
    count[queue[i].partition] := count[queue[i].partition] + 1;
    slot.way := v;
    slot.write_tag := true;
    undefine slot.new_tag;
    slot.new_tag.valid := false;
    if queue[i].write then
      queue[i].merge_wait := true;
    else
      remove(i);
    end;
    return;
  end;

  if !queue[i].write then
    if !fill_free() then
      retry(i);
      return;
    end;
    cover "a read misses without allocating" true;
    f := take_fill();
    fill[f].kind := NON_ALLOCATING;
    fill[f].line := queue[i].line;
    fill[f].ahead := queue[i].ahead;
    ar[ar_length] := f;
    ar_length := ar_length + 1;
  else
    if !writeback_free() then
      retry(i);
      return;
    end;
    cover "a write misses without allocating" true;
    e := take_writeback();
    writeback[e].kind := UNCACHED_WRITE;
    writeback[e].line := queue[i].line;
    writeback[e].ahead := queue[i].ahead;
    aw[aw_length] := e;
    aw_length := aw_length + 1;
  end;
  remove(i);
end;

procedure stage_tv();
begin
  slot.new_nru := slot.nru_snapshot;
  if slot.source = FROM_FILL then
    decide_fill();
  else
    decide_queue();
  end;
  slot.register := false;
  slot.stage := TW;
end;

procedure stage_tw();
begin
  if slot.write_tag then
    tag[slot.way] := slot.new_tag;
  end;
  nru := slot.new_nru;
  if slot.source = FROM_FILL then
    undefine fill_register;
    fill_register.state := EMPTY;
  end;
  undefine slot;
  slot.stage := FREE;
end;

-- MEMORY

procedure memory_events(response: response_t; write_done: boolean);
var f: fill_t;
    e: writeback_t;
begin
  if response != NO_BURST then
    f := ar[0];
    pop_ar();
    if fill[f].kind = ALLOCATING then
      fill_register.state := WAITING;
      fill_register.id := f;
      fill_register.failed := response = BURST_ERROR;
    else
      respond();
      complete(fill[f].line, fill[f].ahead);
      free_fill(f);
    end;
  end;
  if write_done then
    e := aw[0];
    pop_aw();
    if writeback[e].kind = UNCACHED_WRITE then
      respond();
      complete(writeback[e].line, writeback[e].ahead);
    end;
    free_writeback(e);
  end;
end;

-- CLOCK

function register_demand(response: response_t; write_done: boolean): 0..2;
var n: 0..2;
begin
  n := 0;
  if response != NO_BURST then
    if fill[ar[0]].kind = NON_ALLOCATING then n := n + 1; end;
  end;
  if write_done then
    if writeback[aw[0]].kind = UNCACHED_WRITE then n := n + 1; end;
  end;
  return n;
end;

-- A line register whose response has been sent is free from the next cycle.
procedure clock(response: response_t; write_done: boolean; sent: boolean);
begin
  switch slot.stage
  case FREE: stage_tr(free_registers() - register_demand(response, write_done));
  case TC: stage_tc();
  case TV: stage_tv();
  case TW: stage_tw();
  end;
  memory_events(response, write_done);
  if sent then
    held := held - 1;
  end;
end;

procedure arrive(l: line_t; write: boolean; p: partition_t);
begin
  queue[queue_length].line := l;
  queue[queue_length].write := write;
  queue[queue_length].partition := p;
  queue[queue_length].merge_wait := false;
  queue[queue_length].waiting := false;
  queue[queue_length].ahead := same_line_records(l);
  queue_length := queue_length + 1;
end;

-- A burst enters only while the fill register is free (RREADY), and at
-- most one burst and one B complete in a cycle.
function inputs_apply(response: response_t; write_done: boolean; sent: boolean): boolean;
begin
  return (response = NO_BURST | (ar_length > 0 & fill_register.state = EMPTY))
       & (!write_done | aw_length > 0)
       & (!sent | held > 0)
       & register_demand(response, write_done) <= free_registers();
end;

ruleset response: response_t; write_done: boolean; sent: boolean do
  rule "cycle"
    inputs_apply(response, write_done, sent)
  ==>
  begin
    clock(response, write_done, sent);
  end;

  ruleset l: line_t; kind: arrival_t; p: partition_t do
    rule "cycle with a request"
      inputs_apply(response, write_done, sent) & queue_length < QUEUE_DEPTH
    ==>
    begin
      clock(response, write_done, sent);
      arrive(l, kind = WRITE, p);
    end;
  end;
end;

-- START

startstate "reset"
begin
  undefine queue;
  queue_length := 0;
  undefine tag;
  for w: way_t do
    tag[w].valid := false;
    nru[w] := false;
  end;
  for p: partition_t do
    count[p] := 0;
  end;
  undefine fill;
  for f: fill_t do
    fill[f].kind := FILL_FREE;
  end;
  undefine ar;
  ar_length := 0;
  undefine fill_register;
  fill_register.state := EMPTY;
  undefine writeback;
  for e: writeback_t do
    writeback[e].kind := WRITEBACK_FREE;
  end;
  undefine aw;
  aw_length := 0;
  held := 0;
  undefine slot;
  slot.stage := FREE;
end;

-- CHECKS

cover "two fills reserve both ways"
  forall f: fill_t do fill[f].kind = ALLOCATING end;

cover "a second miss to the set decides while the first fill is in flight"
  slot.stage = TV & slot.source = FROM_QUEUE & !slot.hit
  & exists f: fill_t do fill[f].kind = ALLOCATING end;

invariant "no two fills reserve the same way"
  forall f: fill_t do forall g: fill_t do
    (f != g & fill[f].kind = ALLOCATING & fill[g].kind = ALLOCATING) -> fill[f].way != fill[g].way
  end end;

invariant "a reserved way holds no valid line"
  forall f: fill_t do
    fill[f].kind = ALLOCATING -> !settled_valid(fill[f].way)
  end;

invariant "a line is cached in one way at most and not while it is filled"
  forall w: way_t do
    tag[w].valid ->
      ((forall v: way_t do (v != w & tag[v].valid) -> tag[v].line != tag[w].line end)
       & !(exists f: fill_t do fill[f].kind != FILL_FREE & fill[f].line = tag[w].line end))
  end;

invariant "each count equals the lines owned, reserved and being replaced"
  forall p: partition_t do
    count[p] = owned(p) + reserved_for(p) + evicting(p)
  end;

invariant "lines owned and reserved stay within the quota"
  forall p: partition_t do
    owned(p) + reserved_for(p) <= quota(p)
  end;

-- DRAIN

function drained(): boolean;
begin
  return queue_length = 0 & ar_length = 0 & aw_length = 0
       & fill_register.state = EMPTY & slot.stage = FREE & held = 0;
end;

-- With no new requests, a memory that answers at once and ports that take
-- every response, each reachable state must empty the bank. Each step is a
-- "cycle" rule with those inputs, so the states on the way are checked there.
rule "the queue drains"
  !drained()
==>
var n: 0..DRAIN_CYCLES;
    response: response_t;
    write_done: boolean;
begin
  n := 0;
  while !drained() & n < DRAIN_CYCLES do
    response := NO_BURST;
    write_done := false;
    if inputs_apply(BURST_OKAY, true, held > 0) then
      response := BURST_OKAY;
      write_done := true;
    elsif inputs_apply(BURST_OKAY, false, held > 0) then
      response := BURST_OKAY;
    elsif inputs_apply(NO_BURST, true, held > 0) then
      write_done := true;
    end;
    clock(response, write_done, held > 0);
    n := n + 1;
  end;
  if !drained() then
    error "the queue does not drain";
  end;
end;
