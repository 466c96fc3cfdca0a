-- CONSTANTS

const
  REQUESTERS: 2;
  LINES: 2;
  WAYS: 2;
  FILL_ENTRIES: 2;
  WRITEBACK_ENTRIES: 2;
  BEATS: 2;
  PARTITIONS: 3;

-- TYPES

type
  requester_t: scalarset(REQUESTERS);
  line_t: scalarset(LINES);
  fill_t: scalarset(FILL_ENTRIES);
  writeback_t: scalarset(WRITEBACK_ENTRIES);
  way_t: 0..WAYS-1;
  beat_t: 0..BEATS-1;
  beat_count_t: 0..BEATS;
  partition_t: 0..PARTITIONS-1;
  count_t: 0..3;
  queue_length_t: 0..REQUESTERS;
  ar_length_t: 0..FILL_ENTRIES;
  aw_length_t: 0..WRITEBACK_ENTRIES;
  value_t: 0..2;                                 -- 2: contents undefined

  request_state_t: enum { IDLE, QUEUED, MERGE_WAIT, IN_FLIGHT };
  fill_kind_t: enum { FILL_FREE, ALLOCATING, NON_ALLOCATING };
  writeback_kind_t: enum { WRITEBACK_FREE, VICTIM, UNCACHED_WRITE };
  fill_register_state_t: enum { EMPTY, FILLING, FULL };

-- STATE

var
  request: array[requester_t] of record
    state: request_state_t;
    write: boolean;
    line: line_t;
    partition: partition_t;
    data: boolean;
    behind: array[requester_t] of boolean;      -- same-line requests that must complete first
  end;
  queue: array[0..REQUESTERS-1] of requester_t;  -- oldest first
  queue_length: queue_length_t;

  way: array[way_t] of record
    valid: boolean;
    line: line_t;
    dirty: boolean;
    owner: partition_t;
    data: boolean;
  end;
  count: array[partition_t] of count_t;

  fill: array[fill_t] of record
    kind: fill_kind_t;
    line: line_t;
    way: way_t;
    partition: partition_t;
    requester: requester_t;
    evicts: boolean;
    evicted_owner: partition_t;
  end;
  fill_register: record
    state: fill_register_state_t;
    id: fill_t;
    beats: beat_count_t;
    data: boolean;
    failed: boolean;
  end;

  writeback: array[writeback_t] of record
    kind: writeback_kind_t;
    line: line_t;
    data: boolean;
    requester: requester_t;
  end;

  memory: array[line_t] of boolean;
  ar: array[0..FILL_ENTRIES-1] of record
    id: fill_t;
    line: line_t;
    beat: beat_count_t;                          -- beats already taken by the bank
  end;
  ar_length: ar_length_t;
  r: record
    valid: boolean;
    id: fill_t;
    beat: beat_t;
    data: boolean;
    failed: boolean;
  end;
  aw: array[0..WRITEBACK_ENTRIES-1] of record
    id: writeback_t;
    line: line_t;
    data: boolean;
  end;
  aw_length: aw_length_t;
  b: array[0..WRITEBACK_ENTRIES-1] of record
    id: writeback_t;
    failed: boolean;
  end;
  b_length: aw_length_t;

  expected: array[line_t] of value_t;

-- CONFIGURATION

-- Partition 0 reaches its quota with one line, partition 1 stays below it
-- in one way, and partition 2 has an empty mask.
function way_allowed(p: partition_t; w: way_t): boolean;
begin
  switch p
  case 0: return true;
  case 1: return w = 1;
  else return false;
  end;
end;

function quota(p: partition_t): count_t;
begin
  switch p
  case 0: return 1;
  else return 2;
  end;
end;

-- HELPERS

function value_of(bit: boolean): value_t;
begin
  if bit then return 1; else return 0; end;
end;

function cached(l: line_t): boolean;
begin
  return exists w: way_t do way[w].valid & way[w].line = l end;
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

function blocked(q: requester_t): boolean;
var i: 0..REQUESTERS;
begin
  i := 0;
  while queue[i] != q do
    if request[queue[i]].line = request[q].line then
      return true;
    end;
    i := i + 1;
  end;
  return line_busy(request[q].line);
end;

function candidate(p: partition_t; w: way_t): boolean;
begin
  if !way_allowed(p, w) | reserved(w) then
    return false;
  end;
  if count[p] < quota(p) then
    return true;
  end;
  return way[w].valid & way[w].owner = p;
end;

function owned(p: partition_t): count_t;
var n: count_t;
begin
  n := 0;
  for w: way_t do
    if way[w].valid & way[w].owner = p then n := n + 1; end;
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

-- QUEUE AND RESPONSES

procedure dequeue(q: requester_t);
var i: 0..REQUESTERS;
begin
  i := 0;
  while queue[i] != q do
    i := i + 1;
  end;
  while i + 1 < queue_length do
    queue[i] := queue[i + 1];
    i := i + 1;
  end;
  queue_length := queue_length - 1;
  undefine queue[queue_length];
end;

procedure record_write(l: line_t; data: boolean; failed: boolean);
begin
  if failed then
    expected[l] := 2;
  else
    expected[l] := value_of(data);
  end;
end;

procedure respond(q: requester_t; failed: boolean; data: boolean);
begin
  if request[q].state = IDLE | request[q].state = QUEUED then
    error "response that the requester does not expect";
  end;
  for other: requester_t do
    if request[q].behind[other] then
      error "same-line order broken";
    end;
  end;
  if !request[q].write & !failed then
    if expected[request[q].line] != 2 & expected[request[q].line] != value_of(data) then
      error "read returned data other than the last write ordered before it";
    end;
  end;
  for other: requester_t do
    request[other].behind[q] := false;
  end;
  request[q].state := IDLE;
  undefine request[q].write;
  undefine request[q].line;
  undefine request[q].partition;
  undefine request[q].data;
end;

procedure respond_ack(q: requester_t; failed: boolean);
var none: boolean;
begin
  undefine none;
  if !request[q].write then
    error "write acknowledgment for a read";
  end;
  respond(q, failed, none);
end;

procedure respond_line(q: requester_t; failed: boolean; data: boolean);
begin
  if request[q].write then
    error "read data for a write";
  end;
  respond(q, failed, data);
end;

-- AXI4 CHANNELS

procedure send_ar(f: fill_t; l: line_t);
begin
  ar[ar_length].id := f;
  ar[ar_length].line := l;
  ar[ar_length].beat := 0;
  ar_length := ar_length + 1;
end;

procedure send_aw(e: writeback_t);
begin
  aw[aw_length].id := e;
  aw[aw_length].line := writeback[e].line;
  aw[aw_length].data := writeback[e].data;
  aw_length := aw_length + 1;
end;

procedure pop_ar(i: ar_length_t);
var j: ar_length_t;
begin
  j := i;
  while j + 1 < ar_length do
    ar[j] := ar[j + 1];
    j := j + 1;
  end;
  ar_length := ar_length - 1;
  undefine ar[ar_length];
end;

procedure pop_aw();
var j: aw_length_t;
begin
  j := 0;
  while j + 1 < aw_length do
    aw[j] := aw[j + 1];
    j := j + 1;
  end;
  aw_length := aw_length - 1;
  undefine aw[aw_length];
end;

-- One ARID for every read, so bursts return whole and in request order.
function may_present(i: ar_length_t): boolean;
begin
  return i = 0;
end;

procedure free_fill(f: fill_t);
begin
  undefine fill[f];
  fill[f].kind := FILL_FREE;
end;

procedure free_writeback(e: writeback_t);
begin
  undefine writeback[e];
  writeback[e].kind := WRITEBACK_FREE;
end;

-- START

startstate "reset"
begin
  undefine request;
  for q: requester_t do
    request[q].state := IDLE;
    for other: requester_t do
      request[q].behind[other] := false;
    end;
  end;
  undefine queue;
  queue_length := 0;
  undefine way;
  for w: way_t do
    way[w].valid := false;
  end;
  for p: partition_t do
    count[p] := 0;
  end;
  for f: fill_t do
    free_fill(f);
  end;
  undefine fill_register;
  fill_register.state := EMPTY;
  for e: writeback_t do
    free_writeback(e);
  end;
  for l: line_t do
    memory[l] := false;
    expected[l] := 0;
  end;
  undefine ar;
  ar_length := 0;
  undefine r;
  r.valid := false;
  undefine aw;
  aw_length := 0;
  undefine b;
  b_length := 0;
end;

-- REQUESTERS

procedure enqueue(q: requester_t; l: line_t; p: partition_t);
begin
  for other: requester_t do
    request[q].behind[other] := request[other].state != IDLE & request[other].line = l;
  end;
  request[q].state := QUEUED;
  request[q].line := l;
  request[q].partition := p;
  queue[queue_length] := q;
  queue_length := queue_length + 1;
end;

ruleset q: requester_t; l: line_t; p: partition_t do
  rule "read request"
    request[q].state = IDLE
  ==>
  begin
    enqueue(q, l, p);
    request[q].write := false;
  end;

  ruleset value: boolean do
    rule "write request"
      request[q].state = IDLE
    ==>
    begin
      enqueue(q, l, p);
      request[q].write := true;
      request[q].data := value;
    end;
  end;
end;

-- TAG PIPELINE DECISIONS

ruleset q: requester_t do
  ruleset w: way_t do
    rule "hit"
      request[q].state = QUEUED & !blocked(q)
      & way[w].valid & way[w].line = request[q].line
    ==>
    begin
      dequeue(q);
      request[q].state := IN_FLIGHT;
      if request[q].write then
        way[w].data := request[q].data;
        way[w].dirty := true;
        record_write(request[q].line, request[q].data, false);
        respond_ack(q, false);
      else
        respond_line(q, false, way[w].data);
      end;
    end;

    -- The victim is any legal candidate, so every order of the design's
    -- priority is covered.
    rule "allocating miss"
      request[q].state = QUEUED & !blocked(q)
      & !cached(request[q].line)
      & candidate(request[q].partition, w)
      & fill_free()
      & (!(way[w].valid & way[w].dirty) | writeback_free())
    ==>
    var f: fill_t;
        e: writeback_t;
        found: boolean;
    begin
      found := false;
      for i: fill_t do
        if !found & fill[i].kind = FILL_FREE then f := i; found := true; end;
      end;
      fill[f].kind := ALLOCATING;
      fill[f].line := request[q].line;
      fill[f].way := w;
      fill[f].partition := request[q].partition;
      fill[f].requester := q;
      fill[f].evicts := way[w].valid;
      cover "a partition at quota replaces its own line"
        count[request[q].partition] >= quota(request[q].partition) & way[w].valid;
      cover "a partition below quota replaces another partition's line"
        way[w].valid & way[w].owner != request[q].partition;
      if way[w].valid then
        fill[f].evicted_owner := way[w].owner;
        if way[w].dirty then
          cover "a dirty victim is written back" true;
          found := false;
          for i: writeback_t do
            if !found & writeback[i].kind = WRITEBACK_FREE then e := i; found := true; end;
          end;
          writeback[e].kind := VICTIM;
          writeback[e].line := way[w].line;
          writeback[e].data := way[w].data;
          send_aw(e);
        end;
      end;
      undefine way[w];
      way[w].valid := false;
      count[request[q].partition] := count[request[q].partition] + 1;
      send_ar(f, request[q].line);
      if request[q].write then
        request[q].state := MERGE_WAIT;
      else
        dequeue(q);
        request[q].state := IN_FLIGHT;
      end;
    end;
  end;

  rule "non-allocating read"
    request[q].state = QUEUED & !blocked(q) & !request[q].write
    & !cached(request[q].line)
    & !(exists w: way_t do candidate(request[q].partition, w) end)
    & fill_free()
  ==>
  var f: fill_t;
      found: boolean;
  begin
    found := false;
    for i: fill_t do
      if !found & fill[i].kind = FILL_FREE then f := i; found := true; end;
    end;
    cover "a partition at quota reads without allocating"
      request[q].partition = 0 & count[0] >= quota(0);
    cover "a partition below quota reads without allocating"
      request[q].partition = 1;
    fill[f].kind := NON_ALLOCATING;
    fill[f].line := request[q].line;
    fill[f].requester := q;
    send_ar(f, request[q].line);
    dequeue(q);
    request[q].state := IN_FLIGHT;
  end;

  rule "non-allocating write"
    request[q].state = QUEUED & !blocked(q) & request[q].write
    & !cached(request[q].line)
    & !(exists w: way_t do candidate(request[q].partition, w) end)
    & writeback_free()
  ==>
  var e: writeback_t;
      found: boolean;
  begin
    found := false;
    for i: writeback_t do
      if !found & writeback[i].kind = WRITEBACK_FREE then e := i; found := true; end;
    end;
    cover "a write goes to memory without allocating" true;
    writeback[e].kind := UNCACHED_WRITE;
    writeback[e].line := request[q].line;
    writeback[e].data := request[q].data;
    writeback[e].requester := q;
    send_aw(e);
    dequeue(q);
    request[q].state := IN_FLIGHT;
  end;
end;

-- MEMORY

ruleset i: ar_length_t; failed: boolean do
  rule "memory presents R beat"
    !r.valid & i < ar_length & may_present(i)
  ==>
  begin
    r.valid := true;
    r.id := ar[i].id;
    r.beat := ar[i].beat;
    r.failed := failed;
    if !failed & ar[i].beat = BEATS - 1 then
      r.data := memory[ar[i].line];
    end;
  end;
end;

-- The memory serves one transfer at a time, so it takes no write while an
-- R beat waits for RREADY. Reads and writes still complete in any order.
-- A write that fails may or may not have changed the line.
ruleset failed: boolean; applied: boolean do
  rule "memory performs write"
    aw_length > 0 & !r.valid & (failed | applied)
  ==>
  begin
    if applied then
      memory[aw[0].line] := aw[0].data;
    end;
    b[b_length].id := aw[0].id;
    b[b_length].failed := failed;
    b_length := b_length + 1;
    pop_aw();
  end;
end;

rule "bank takes B"
  b_length > 0
==>
var e: writeback_t;
    failed: boolean;
    j: aw_length_t;
begin
  e := b[0].id;
  failed := b[0].failed;
  j := 0;
  while j + 1 < b_length do
    b[j] := b[j + 1];
    j := j + 1;
  end;
  b_length := b_length - 1;
  undefine b[b_length];
  switch writeback[e].kind
  case VICTIM:
    cover "a write-back fails" failed;
    if failed then
      expected[writeback[e].line] := 2;
    end;
  case UNCACHED_WRITE:
    cover "a non-allocating write fails" failed;
    record_write(writeback[e].line, writeback[e].data, failed);
    respond_ack(writeback[e].requester, failed);
  else
    error "B response with no write outstanding";
  end;
  free_writeback(e);
end;

-- BANK R CHANNEL AND FILL REGISTER

rule "bank takes R beat"
  r.valid & fill_register.state != FULL
==>
var i: ar_length_t;
begin
  if fill[r.id].kind = FILL_FREE then
    error "R beat with no read outstanding";
  end;
  if fill_register.state = EMPTY then
    if r.beat != 0 then error "R burst starts mid-line"; end;
    fill_register.state := FILLING;
    fill_register.id := r.id;
    fill_register.beats := 0;
    fill_register.failed := false;
  else
    if r.id != fill_register.id then error "R beat of another burst"; end;
    if r.beat != fill_register.beats then error "R beat out of order"; end;
  end;
  if r.failed then
    fill_register.failed := true;
  end;
  if r.beat = BEATS - 1 & !fill_register.failed then
    fill_register.data := r.data;
  end;
  fill_register.beats := fill_register.beats + 1;
  if fill_register.beats = BEATS then
    fill_register.state := FULL;
  end;

  i := 0;
  while ar[i].id != r.id do
    i := i + 1;
  end;
  ar[i].beat := ar[i].beat + 1;
  if ar[i].beat = BEATS then
    pop_ar(i);
  end;
  undefine r;
  r.valid := false;
end;

rule "fill register drains"
  fill_register.state = FULL
==>
var f: fill_t;
    q: requester_t;
    w: way_t;
    line_data: boolean;
    none: boolean;
begin
  undefine none;
  f := fill_register.id;
  q := fill[f].requester;
  switch fill[f].kind
  case ALLOCATING:
    w := fill[f].way;
    cover "a read fill fails" fill_register.failed & !request[q].write;
    cover "a write fill fails" fill_register.failed & request[q].write;
    cover "a fill fails after evicting a line" fill_register.failed & fill[f].evicts;
    cover "a fill merges its write" !fill_register.failed & request[q].write;
    if fill[f].evicts then
      count[fill[f].evicted_owner] := count[fill[f].evicted_owner] - 1;
    end;
    if fill_register.failed then
      count[fill[f].partition] := count[fill[f].partition] - 1;
      if request[q].write then
        dequeue(q);
        respond_ack(q, true);
      else
        respond_line(q, true, none);
      end;
    else
      if request[q].write then
        line_data := request[q].data;
      else
        line_data := fill_register.data;
      end;
      way[w].valid := true;
      way[w].line := fill[f].line;
      way[w].dirty := request[q].write;
      way[w].owner := fill[f].partition;
      way[w].data := line_data;
      if request[q].write then
        record_write(fill[f].line, request[q].data, false);
        dequeue(q);
        respond_ack(q, false);
      else
        respond_line(q, false, line_data);
      end;
    end;
  case NON_ALLOCATING:
    cover "a non-allocating read fails" fill_register.failed;
    if fill_register.failed then
      respond_line(q, true, none);
    else
      respond_line(q, false, fill_register.data);
    end;
  else
    error "fill register holds a line with no read outstanding";
  end;
  free_fill(f);
  undefine fill_register;
  fill_register.state := EMPTY;
end;

-- CHECKS

cover "two fills in flight in one set"
  forall f: fill_t do fill[f].kind = ALLOCATING end;

cover "a non-allocating read and a write to its line meet"
  exists f: fill_t do exists q: requester_t do
    fill[f].kind = NON_ALLOCATING & request[q].state = QUEUED
    & request[q].write & request[q].line = fill[f].line
  end end;

cover "a request waits behind an older one to its line"
  queue_length = 2 & request[queue[0]].line = request[queue[1]].line;

cover "a request waits behind a write-back of its line"
  exists q: requester_t do exists e: writeback_t do
    request[q].state = QUEUED & writeback[e].kind != WRITEBACK_FREE
    & writeback[e].line = request[q].line
  end end;

cover "a request waits behind a fill of its line"
  exists q: requester_t do exists f: fill_t do
    request[q].state = QUEUED & fill[f].kind = ALLOCATING & fill[f].line = request[q].line
  end end;

cover "both write-back entries are busy"
  forall e: writeback_t do writeback[e].kind != WRITEBACK_FREE end;

cover "an R beat waits for the fill register"
  r.valid & fill_register.state = FULL;

invariant "a line is cached in one way at most"
  forall w1: way_t do forall w2: way_t do
    (w1 != w2 & way[w1].valid & way[w2].valid) -> way[w1].line != way[w2].line
  end end;

invariant "a cached line sits in a way of its owner's mask"
  forall w: way_t do
    way[w].valid -> way_allowed(way[w].owner, w)
  end;

invariant "a reserved way is invalid and reserved by one fill"
  forall f: fill_t do
    fill[f].kind = ALLOCATING ->
      (!way[fill[f].way].valid
       & forall g: fill_t do
           (g != f & fill[g].kind = ALLOCATING) -> fill[g].way != fill[f].way
         end)
  end;

invariant "a line in flight is neither cached nor in flight twice"
  forall f: fill_t do
    fill[f].kind != FILL_FREE ->
      (!cached(fill[f].line)
       & forall g: fill_t do (g != f & fill[g].kind != FILL_FREE) -> fill[g].line != fill[f].line end
       & forall e: writeback_t do writeback[e].kind != WRITEBACK_FREE -> writeback[e].line != fill[f].line end)
  end
  & forall e: writeback_t do
      writeback[e].kind != WRITEBACK_FREE -> !cached(writeback[e].line)
    end;

invariant "each count equals the lines owned, reserved and being replaced"
  forall p: partition_t do
    count[p] = owned(p) + reserved_for(p) + evicting(p)
  end;

invariant "lines owned and reserved stay within the quota"
  forall p: partition_t do
    owned(p) + reserved_for(p) <= quota(p)
  end;

invariant "a cached line holds the last completed write"
  forall w: way_t do
    way[w].valid ->
      (expected[way[w].line] = 2 | expected[way[w].line] = value_of(way[w].data))
  end;

invariant "a clean cached line equals memory"
  forall w: way_t do
    (way[w].valid & !way[w].dirty) -> way[w].data = memory[way[w].line]
  end;

liveness "the bank can always drain"
  (forall q: requester_t do request[q].state = IDLE end)
  & (forall f: fill_t do fill[f].kind = FILL_FREE end)
  & (forall e: writeback_t do writeback[e].kind = WRITEBACK_FREE end)
  & fill_register.state = EMPTY & !r.valid;
