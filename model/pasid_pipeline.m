-- ===========================================================================
-- pasid_pipeline.m
-- Decision pipeline with its tables, cycle by cycle
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------
-- The stages are those of the RTL from the tag read on: S3 reads the tags,
-- S4 takes the held ways, S5 chooses the way of a fill, S6 writes the table
-- and DEC is the decision (cycle 7). Admission (cycle 2) is the step that
-- loads S3.
const
  -- Queue 0 has Q0_REQUESTS requests and every other queue has one.
  QUEUES     : 2;
  Q0_REQUESTS: 3;
  REQUESTS   : Q0_REQUESTS + QUEUES - 1;
  CONTEXTS   : 2;
  WAYS       : 1;
  PARK       : 3;
  FETCHES    : 2;
  FAULTS     : 1;
  STAGES     : 5;
  S3         : 0;
  S4         : 1;
  S5         : 2;
  S6         : 3;
  DEC        : 4;

  -- Successor records, one for each tail read in flight. Two tail reads of
  -- queue 0 can be in flight at this size.
  RECORDS    : 2;

  -- With TAIL_WAIT the stream does not read past a tail until that tail's
  -- replay has decided, so one record is enough.
  TAIL_WAIT  : false;

  -- Without HOLD a fill frees its fetch entry at its decision and no way is
  -- held, which is the rule before finding N1.
  HOLD       : true;

  -- Stand-in for the pseudo-LRU way, which a held way overrides.
  VICTIM     : 0;

  -- Flush writes and uncorrectable tag words in one run, 0 or 1 each:
  -- none in this model and one in a copy of the bound checks. The walk
  -- takes WALK admission slots and writes the set of the model in the
  -- last one.
  FLUSHES    : 0;
  WALK       : 4;
  ECC_ERRORS : 0;

  -- With ECC_LOST a tag read that no table write has flagged and that
  -- finds a held way invalid, an uncorrectable word included, sets the
  -- lost mark of that entry in its cycle 5, as the RTL does. Without it
  -- only a fill, a response and a flush set the mark (release 2.0).
  ECC_LOST   : true;

  -- With FLUSH_FILL_LOST a fill that writes the table in the cycle of a
  -- flush is held with the lost mark. The RTL marks it only when the flush
  -- comes with its decision.
  FLUSH_FILL_LOST : false;

  -- Room of the fetch window of a request: one fetch, plus one per event
  -- in the window, counted up to WINDOW_MAX. Without WINDOW the window is
  -- not counted, which keeps the liveness proofs of the bad inputs short.
  WINDOW     : true;
  WINDOW_MAX : 3;

type
  queue_t   : 0..QUEUES-1;
  count_t   : 0..Q0_REQUESTS;
  request_t : 0..REQUESTS-1;
  handle_t  : 0..CONTEXTS-1;
  pasid_t   : 0..1;
  way_t     : 0..WAYS-1;
  entry_t   : 0..PARK-1;
  bank_t    : 0..1;
  fetch_t   : 0..FETCHES-1;
  fault_t   : 0..FAULTS-1;
  stage_t   : 0..STAGES-1;
  reserve_t : 0..PARK;
  record_t  : 0..RECORDS-1;
  index_t   : 0..1;
  slot_t    : 0..WALK-1;
  room_t    : 0..WINDOW_MAX;

  request_state_t : enum { R_IDLE, R_ACTIVE, R_DONE };
  reason_t        : enum { W_READY, W_FETCH, W_FETCH_FULL, W_FAULT, W_FAULT_FULL };
  op_kind_t       : enum { OP_NONE, OP_LOOKUP, OP_FILL, OP_RESPONSE, OP_WALK };
  fetch_state_t   : enum { F_FREE, F_SENT, F_DONE, F_FILLING, F_HELD };
  fault_state_t   : enum { P_FREE, P_SENT, P_RESPONDED, P_IN_PIPE };

  -- fetches: fetches waited on since the last event of the handle; room:
  -- fetches of the handle still allowed in the window of the oldest request
  -- of a queue; looked: its first lookup as the oldest is judged; early: a
  -- fetch of another queue's head came before that lookup
  request_r : record
    state   : request_state_t;
    handle  : handle_t;
    fetches : 0..1;
    room    : room_t;
    looked  : boolean;
    early   : boolean;
  end;

  -- per-queue list registers; ref: the entry of the wait reason; holder:
  -- the head holds the way of fetch entry hold
  queue_r : record
    issued : count_t;
    done   : count_t;
    count  : count_t;
    head   : entry_t;
    tail   : entry_t;
    reason : reason_t;
    ref    : index_t;
    holder : boolean;
    hold   : fetch_t;
  end;

  -- descriptor and link SRAM words of one park entry
  entry_r : record
    free       : boolean;
    request    : request_t;
    queue      : queue_t;
    next_valid : boolean;
    next       : entry_t;
  end;

  -- broken: an uncorrectable tag word that no write has replaced
  way_r : record
    valid    : boolean;
    tag      : handle_t;
    resident : boolean;
    broken   : boolean;
  end;

  -- way: the way of the last pass of its fill through S6; deferred: its
  -- fill found every way held and came back; parked: it waits for a way
  -- event; freed: a way event came while its fill was in flight; lost: the
  -- mark of pasid_miss; expected: the mark as Specification 7.1 states it,
  -- kept apart from lost to check it; flush_write: a flush came in the
  -- cycle of its fill's table write
  fetch_r : record
    state       : fetch_state_t;
    handle      : handle_t;
    stale       : boolean;
    resident    : boolean;
    way         : way_t;
    deferred    : boolean;
    parked      : boolean;
    freed       : boolean;
    lost        : boolean;
    expected    : boolean;
    flush_write : boolean;
  end;

  fault_r : record
    state  : fault_state_t;
    handle : handle_t;
    pasid  : pasid_t;
  end;

  -- stale: a fill that reaches the decision without writing the table;
  -- deferred: a fill that leaves from S6 and goes back to its entry
  op_r : record
    kind       : op_kind_t;
    request    : request_t;
    replay     : boolean;
    stale      : boolean;
    deferred   : boolean;
    entry      : entry_t;
    next_valid : boolean;
    next       : entry_t;
    reserved   : boolean;
    conflict   : boolean;
    hit        : boolean;
    way        : way_t;
    resident   : boolean;
    index      : index_t;
    held       : array [way_t] of boolean;
    valid      : array [way_t] of boolean;
  end;

  -- at_tail: the last read was the tail and no entry was appended since;
  -- records: entries appended after tail reads, oldest first
  stream_r : record
    active  : boolean;
    queue   : queue_t;
    pending : boolean;
    next    : entry_t;
    at_tail : boolean;
    records : array [record_t] of entry_t;
    count   : 0..RECORDS;
  end;

  fetch_set_t : array [fetch_t] of boolean;

var
  requests      : array [request_t] of request_r;
  queues        : array [queue_t] of queue_r;
  entries       : array [entry_t] of entry_r;
  reserved      : reserve_t;
  ways          : array [way_t] of way_r;
  fetches       : array [fetch_t] of fetch_r;
  faults        : array [fault_t] of fault_r;
  pipe          : array [stage_t] of op_r;
  stream        : stream_r;
  host_resident : array [handle_t] of boolean;
  pasid_of      : array [handle_t] of pasid_t;
  replay_stalls : 0..6;
  walk_busy     : boolean;
  walk_was_busy : boolean;
  walk_slot     : slot_t;
  flushes       : 0..FLUSHES;
  ecc_errors    : 0..ECC_ERRORS;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------
function queue_of(r: request_t): queue_t;
begin
  if r < Q0_REQUESTS then return 0; else return r - Q0_REQUESTS + 1; end;
end;

function first_of(q: queue_t): request_t;
begin
  if q = 0 then return 0; else return Q0_REQUESTS + q - 1; end;
end;

function total_of(q: queue_t): count_t;
begin
  if q = 0 then return Q0_REQUESTS; else return 1; end;
end;

function head_request(q: queue_t): request_t;
begin
  return first_of(q) + queues[q].done;
end;

function oldest(r: request_t): boolean;
begin
  return requests[r].state = R_ACTIVE & r = head_request(queue_of(r));
end;

function bank_of(e: entry_t): bank_t;
begin
  return e % 2;
end;

function is_rmw(op: op_r): boolean;
begin
  return op.kind = OP_FILL | op.kind = OP_RESPONSE;
end;

function free_entries(): reserve_t;
var n: reserve_t;
begin
  n := 0;
  for e: entry_t do
    if entries[e].free then n := n + 1; end;
  end;
  return n;
end;

function ready(q: queue_t): boolean;
begin
  if queues[q].count = 0 then
    return false;
  end;
  return queues[q].reason = W_READY;
end;

function held_by_head(f: fetch_t): boolean;
begin
  return exists q: queue_t do
    queues[q].count > 0 & queues[q].holder & queues[q].hold = f
  endexists;
end;

-- held by a head that waits on a fault
function fault_held(f: fetch_t): boolean;
begin
  return exists q: queue_t do
    queues[q].count > 0 & queues[q].holder & queues[q].hold = f &
    (queues[q].reason = W_FAULT | queues[q].reason = W_FAULT_FULL)
  endexists;
end;

-- first held entry of the handle that is not lost, as the miss handler
-- finds it
function held_entry(h: handle_t; var f: fetch_t): boolean;
var found: boolean;
begin
  found := false;
  for i: fetch_t do
    if !found & fetches[i].state = F_HELD & fetches[i].handle = h & !fetches[i].lost then
      found := true;
      f := i;
    end;
  end;
  return found;
end;

function fill_of(op: op_r; h: handle_t): boolean;
begin
  if op.kind != OP_FILL then
    return false;
  end;
  return fetches[op.index].handle = h;
end;

procedure clear_op(var op: op_r);
begin
  undefine op;
  op.kind := OP_NONE;
end;

-- An event of the bound for handle h: a fetch of h made stale or the way
-- of h emptied. Each request of h may wait on one more fetch. A response or
-- a flush leaves no entry of h fetched before it of any use, so the window
-- of each oldest request of h starts again. An uncorrectable word lets one
-- more fetch of h into the window.
procedure handle_event(h: handle_t; restart: boolean);
begin
  for r: request_t do
    if requests[r].state = R_ACTIVE then
      if requests[r].handle = h then
        requests[r].fetches := 0;
        if WINDOW & oldest(r) then
          if restart then
            requests[r].room := 1;
            requests[r].looked := false;
            requests[r].early := false;
          elsif requests[r].room < WINDOW_MAX then
            requests[r].room := requests[r].room + 1;
          end;
        end;
      end;
    end;
  end;
end;

-- A fetch of handle h sent for request x, counted in the window of every
-- oldest request of h. One fetch begun by another queue's head before the
-- first lookup of the request is allowed on top. A request that waits on a
-- page request of its own handle has let its way go, and the response
-- makes any entry fetched before it useless, so nothing is counted then.
function own_fault(r: request_t): boolean;
var q: queue_t;
begin
  q := queue_of(r);
  if queues[q].count = 0 then
    return false;
  end;
  if queues[q].reason != W_FAULT then
    return false;
  end;
  return faults[queues[q].ref].handle = requests[r].handle;
end;

procedure window_fetch(x: request_t; h: handle_t);
begin
  if !WINDOW then
    return;
  end;
  for r: request_t do
    if oldest(r) & !own_fault(r) then
      if requests[r].handle = h then
        if r != x & !requests[r].looked & !requests[r].early then
          requests[r].early := true;
        else
          assert requests[r].room > 0 "window of a request holds more fetches than the bound";
          requests[r].room := requests[r].room - 1;
        end;
      end;
    end;
  end;
end;

-- A request waits on fetch f. The flush does not mark the entry of a fill
-- that it makes stale in the pipeline, so a miss may still join it, and
-- that fetch counts as made stale by the flush.
procedure join(r: request_t; f: fetch_t; doomed: fetch_set_t);
begin
  cover "miss joins a fetch whose fill the flush made stale" FLUSHES = 0 | doomed[f];
  if doomed[f] then
    return;
  end;
  assert requests[r].fetches = 0 "request waits on a second fetch";
  requests[r].fetches := 1;
end;

procedure finish(r: request_t; emitted: boolean);
var q: queue_t;
begin
  q := queue_of(r);
  assert requests[r].state = R_ACTIVE "request leaves twice";
  assert r = first_of(q) + queues[q].done "outcome out of queue order";
  if emitted then
    assert host_resident[requests[r].handle] "header emitted for a context that is not resident";
  end;
  undefine requests[r];
  requests[r].state := R_DONE;
  queues[q].done := queues[q].done + 1;
end;

-- Heads woken by a fill hold its entry. Other wake-ups leave a hold as it
-- is.
procedure wake(reason: reason_t; ref: index_t; fill: boolean);
begin
  for q: queue_t do
    if queues[q].count > 0 then
      if queues[q].reason = reason then
        if reason = W_FETCH_FULL | reason = W_FAULT_FULL then
          queues[q].reason := W_READY;
        elsif queues[q].ref = ref then
          queues[q].reason := W_READY;
          undefine queues[q].ref;
          if fill & HOLD then
            queues[q].holder := true;
            queues[q].hold := ref;
          end;
        end;
      end;
    end;
  end;
end;

procedure release(q: queue_t);
begin
  queues[q].holder := false;
  undefine queues[q].hold;
end;

procedure stop_stream(q: queue_t);
begin
  if stream.active then
    if stream.queue = q then
      undefine stream;
      stream.active := false;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Park list writes
-- ---------------------------------------------------------------------------
-- The candidate comes from the bank that the stream reads next only when the
-- other bank has none free.
function candidate(): entry_t;
var
  e     : entry_t;
  found : boolean;
  avoid : bank_t;
  have  : boolean;
begin
  have := false;
  if stream.active then
    if stream.pending then
      avoid := bank_of(stream.next);
      have := true;
    end;
  end;
  found := false;
  for i: entry_t do
    if !found & entries[i].free & (!have | bank_of(i) != avoid) then
      found := true;
      e := i;
    end;
  end;
  for i: entry_t do
    if !found & entries[i].free then
      found := true;
      e := i;
    end;
  end;
  assert found "park entry taken without a free entry";
  return e;
end;

procedure append(r: request_t; q: queue_t; var written: array [bank_t] of boolean);
var e: entry_t;
begin
  e := candidate();
  entries[e].free := false;
  entries[e].request := r;
  entries[e].queue := q;
  entries[e].next_valid := false;
  undefine entries[e].next;
  written[bank_of(e)] := true;

  if queues[q].count = 0 then
    queues[q].head := e;
  else
    entries[queues[q].tail].next_valid := true;
    entries[queues[q].tail].next := e;
    written[bank_of(queues[q].tail)] := true;

    -- record the successor of a tail read
    if stream.active then
      if stream.queue = q & stream.at_tail then
        assert stream.count < RECORDS "successor record pushed into a full FIFO";
        stream.records[stream.count] := e;
        stream.count := stream.count + 1;
        cover "successor FIFO full" stream.count = RECORDS;
        stream.at_tail := false;
        if !TAIL_WAIT then
          stream.pending := true;
          stream.next := e;
        end;
      end;
    end;
  end;
  queues[q].tail := e;
  queues[q].count := queues[q].count + 1;
end;

procedure pop(q: queue_t; op: op_r);
var e: entry_t;
begin
  e := op.entry;
  queues[q].count := queues[q].count - 1;
  release(q);
  if queues[q].count = 0 then
    undefine entries[e];
    entries[e].free := true;
    undefine queues[q].head;
    undefine queues[q].tail;
    undefine queues[q].reason;
    undefine queues[q].ref;
    stop_stream(q);
  else
    if op.next_valid then
      queues[q].head := op.next;
    else
      -- a tail read takes the oldest record
      if !stream.active then
        error "successor of a replayed tail lost";
      end;
      if stream.queue != q | stream.count = 0 then
        error "successor of a replayed tail lost";
      end;
      assert entries[e].next_valid & entries[e].next = stream.records[0]
        "successor record differs from the link word";
      queues[q].head := stream.records[0];
      cover "tail bypass gives the new head" true;
      for i: record_t do
        if i + 1 < stream.count then
          stream.records[i] := stream.records[i + 1];
        end;
      end;
      stream.count := stream.count - 1;
      undefine stream.records[stream.count];
    end;
    undefine entries[e];
    entries[e].free := true;
    queues[q].reason := W_READY;
    undefine queues[q].ref;
    if TAIL_WAIT then
      if stream.active then
        if stream.queue = q & !stream.pending then
          stream.pending := true;
          stream.next := queues[q].head;
        end;
      end;
    end;
  end;
end;

-- A waiting request parks as the head (new) or stays in place (replayed
-- head). The hold is the caller's.
procedure wait(op: op_r; q: queue_t; reason: reason_t; ref: index_t; var written: array [bank_t] of boolean);
begin
  if !op.replay then
    assert queues[q].count = 0 "new request waits behind parked requests";
    append(op.request, q, written);
    release(q);
  else
    stop_stream(q);
  end;
  queues[q].reason := reason;
  if reason = W_FETCH | reason = W_FAULT then
    queues[q].ref := ref;
  else
    undefine queues[q].ref;
  end;
end;

-- A flagged lookup joins a fetch of its handle in flight, giving up any
-- hold, or else the hold of a held entry of its handle that another head
-- holds.
procedure flagged(op: op_r; q: queue_t; h: handle_t; doomed: fetch_set_t; var written: array [bank_t] of boolean);
var
  r     : request_t;
  found : boolean;
  moves : boolean;
  f     : fetch_t;
begin
  r := op.request;
  found := false;
  for i: fetch_t do
    if fetches[i].state != F_FREE & fetches[i].state != F_HELD then
      if fetches[i].handle = h & !fetches[i].stale then
        found := true;
        f := i;
      end;
    end;
  end;
  if found then
    if op.replay then
      release(q);
    end;
    join(r, f, doomed);
    wait(op, q, W_FETCH, f, written);
    return;
  end;

  -- A head that holds a lost entry moves to a held entry that is not lost.
  -- Two queues never reach the move.
  found := held_entry(h, f);
  moves := false;
  if found & held_by_head(f) & op.replay & queues[q].holder then
    moves := fetches[queues[q].hold].lost;
  end;
  cover "flagged head moves from a lost hold" QUEUES < 3 | moves;
  if found & held_by_head(f) then
    if !op.replay | !queues[q].holder then
      assert !fetches[f].expected "flagged lookup joins a lost entry";
      cover "flagged lookup joins a hold" true;
      cover "flagged lookup joins a way that lost its handle" WAYS = 1 | ECC_ERRORS = 0 |
        !(ways[fetches[f].way].valid & ways[fetches[f].way].tag = h);
      wait(op, q, W_READY, 0, written);
      queues[q].holder := true;
      queues[q].hold := f;
      return;
    end;
    if fetches[queues[q].hold].lost then
      assert !fetches[f].expected "flagged lookup joins a lost entry";
      wait(op, q, W_READY, 0, written);
      queues[q].hold := f;
      return;
    end;
  end;
  cover "flagged lookup passes a lost entry" exists i: fetch_t do
    fetches[i].state = F_HELD & fetches[i].handle = h & fetches[i].lost & held_by_head(i) endexists;

  -- A flagged head keeps a lost hold only when no other head holds an
  -- entry of its handle that is not lost.
  if op.replay & queues[q].holder then
    assert !fetches[queues[q].hold].expected |
      !exists i: fetch_t do
        fetches[i].state = F_HELD & fetches[i].handle = h & !fetches[i].expected &
        exists o: queue_t do
          o != q & queues[o].count > 0 & queues[o].holder & queues[o].hold = i
        endexists
      endexists
      "flagged head stays on a lost entry";
  end;
  wait(op, q, W_READY, 0, written);
end;

-- ---------------------------------------------------------------------------
-- Decision (rules 1 to 11 that apply here)
-- ---------------------------------------------------------------------------
procedure decide_lookup(op: op_r; doomed: fetch_set_t; var written: array [bank_t] of boolean);
var
  r     : request_t;
  q     : queue_t;
  h     : handle_t;
  found : boolean;
  f     : fetch_t;
  p     : fault_t;
  sent  : boolean;
begin
  r := op.request;
  q := queue_of(r);
  h := requests[r].handle;

  if !op.replay then
    reserved := reserved - 1;
  end;

  -- rule 1
  if op.replay then
    if queues[q].count = 0 then
      return;
    end;
    if queues[q].head != op.entry then
      cover "speculative replay dropped" true;
      return;
    end;
  end;

  -- Once the first lookup is judged, early no longer counts and is set so
  -- that states do not split on it.
  if WINDOW & oldest(r) then
    requests[r].looked := true;
    requests[r].early := true;
  end;

  -- rule 2
  if !op.replay & queues[q].count > 0 then
    append(r, q, written);
    return;
  end;

  -- rule 4
  if op.conflict then
    cover "conflict sends a replayed head back" op.replay;
    cover "conflict parks a new request" !op.replay;
    cover "head sent back by a table write keeps its hold" op.replay & queues[q].holder;
    if HOLD then
      flagged(op, q, h, doomed, written);
    else
      wait(op, q, W_READY, 0, written);
    end;
    return;
  end;

  -- rule 6
  if !op.hit then
    found := false;
    for i: fetch_t do
      if fetches[i].state != F_FREE & fetches[i].state != F_HELD then
        if fetches[i].handle = h & !fetches[i].stale then
          found := true;
          f := i;
        end;
      end;
    end;
    sent := false;
    if !found then
      for i: fetch_t do
        if !found & fetches[i].state = F_FREE then
          found := true;
          sent := true;
          f := i;
          fetches[f].state := F_SENT;
          fetches[f].handle := h;
          fetches[f].stale := false;
          fetches[f].resident := host_resident[h];
          fetches[f].deferred := false;
          fetches[f].parked := false;
          fetches[f].freed := false;
          fetches[f].lost := false;
          fetches[f].expected := false;
          fetches[f].flush_write := false;
        end;
      end;
    end;
    if sent then
      window_fetch(r, h);
    end;
    if op.replay then
      release(q);
    end;
    if !found then
      wait(op, q, W_FETCH_FULL, 0, written);
      return;
    end;

    -- The fill of a fetch wakes its waiters, and the hold keeps the way for
    -- them, so a request misses again only after a response of its handle.
    join(r, f, doomed);
    wait(op, q, W_FETCH, f, written);
    return;
  end;

  -- rule 9
  for i: fault_t do
    if faults[i].state != P_FREE then
      if faults[i].pasid = pasid_of[h] then
        cover "hit waits on a fault of another context" faults[i].handle != h;
        cover "head holds its way through a fault wait" op.replay & queues[q].holder;
        wait(op, q, W_FAULT, i, written);
        return;
      end;
    end;
  end;

  -- rule 10
  if !op.resident then
    found := false;
    for i: fault_t do
      if !found & faults[i].state = P_FREE then
        found := true;
        p := i;
      end;
    end;
    if !found then
      cover "wait for a free fault entry" true;
      wait(op, q, W_FAULT_FULL, 0, written);
      return;
    end;

    -- the response empties the way, so the hold ends
    if op.replay then
      release(q);
    end;
    assert !host_resident[h] "second page request for one fault";
    faults[p].state := P_SENT;
    faults[p].handle := h;
    faults[p].pasid := pasid_of[h];
    wait(op, q, W_FAULT, p, written);
    return;
  end;

  -- rule 11
  cover "replayed head emits" op.replay;
  finish(r, true);
  if op.replay then
    pop(q, op);
  else
    -- The descriptor is written into the candidate entry before the outcome
    -- is known, so an intake that emits still takes its bank for a cycle.
    written[bank_of(candidate())] := true;
  end;
end;

procedure decide(op: op_r; flush: boolean; doomed: fetch_set_t; var written: array [bank_t] of boolean);
var h: handle_t;
begin
  switch op.kind
  case OP_NONE:

  case OP_LOOKUP:
    decide_lookup(op, doomed, written);

  -- A fill wakes its waiters, and its entry stays held until their lookups
  -- are judged. A stale fill does the same, and its waiters miss. The entry
  -- is lost when the fill wrote nothing or a flush comes with the decision.
  case OP_FILL:
    assert fetches[op.index].state = F_FILLING "fill decides for an entry that is not filling";
    cover "stale fill decides" op.stale;
    cover "deferred fill decides" fetches[op.index].deferred;
    fetches[op.index].stale := false;
    fetches[op.index].deferred := false;
    fetches[op.index].freed := false;
    if HOLD then
      fetches[op.index].state := F_HELD;
      fetches[op.index].lost := op.stale | flush | (FLUSH_FILL_LOST & fetches[op.index].flush_write);
      fetches[op.index].expected := op.stale | flush | (FLUSH_FILL_LOST & fetches[op.index].flush_write);
      fetches[op.index].flush_write := false;
    else
      undefine fetches[op.index];
      fetches[op.index].state := F_FREE;
    end;
    wake(W_FETCH, op.index, true);
    wake(W_FETCH_FULL, 0, false);

  -- A response frees its fault and marks stale the fetches of its handle
  -- that are not free or held, so that no new miss joins them. The waiters
  -- of a fetch whose fill has not been admitted wake at the completion. A
  -- fill already admitted is made stale in the pipeline as well, and its
  -- flag ends at its decision.
  case OP_RESPONSE:
    h := faults[op.index].handle;
    undefine faults[op.index];
    faults[op.index].state := P_FREE;
    for f: fetch_t do
      if fetches[f].state != F_FREE & fetches[f].state != F_HELD then
        if fetches[f].handle = h then
          fetches[f].stale := true;
        end;
      end;
    end;
    for f: fetch_t do
      if fetches[f].state = F_HELD & fetches[f].handle = h then
        fetches[f].lost := true;
        fetches[f].expected := true;
      end;
    end;
    handle_event(h, true);
    wake(W_FAULT, op.index, false);
    wake(W_FAULT_FULL, 0, false);
  end;
end;

-- ---------------------------------------------------------------------------
-- Table read (S3), held ways (S4), way choice (S5) and write (S6)
-- ---------------------------------------------------------------------------
procedure table_read(var op: op_r);
var h: handle_t;
begin
  switch op.kind
  case OP_LOOKUP:
    h := requests[op.request].handle;
  case OP_FILL:
    h := fetches[op.index].handle;
  case OP_RESPONSE:
    h := faults[op.index].handle;
  else
    return;
  end;
  op.hit := false;
  for i: way_t do
    op.valid[i] := ways[i].valid;
    if ways[i].valid then
      if ways[i].tag = h then
        assert !op.hit "two ways hold one handle";
        op.hit := true;
        op.way := i;
        op.resident := ways[i].resident;
      end;
    end;
  end;
  if op.kind != OP_LOOKUP then
    undefine op.resident;
  end;
  if !op.hit & op.kind != OP_FILL then
    undefine op.way;
  end;
end;

-- Victim: the way of the handle, else the first invalid way, else the
-- pseudo-LRU way when it is not held, else the first way that is not held.
-- A fill that finds every way valid and held goes back to its fetch entry
-- unless it is stale or flagged.
procedure choose_way(var op: op_r);
var
  victim  : way_t;
  found   : boolean;
  invalid : boolean;
begin
  if op.hit then
    return;
  end;
  victim := VICTIM;
  if op.held[victim] then
    found := false;
    for i: way_t do
      if !found & !op.held[i] then
        found := true;
        victim := i;
      end;
    end;
  end;
  invalid := false;
  for i: way_t do
    if !invalid & !ways[i].valid then
      invalid := true;
      victim := i;
    end;
  end;
  op.way := victim;
  if op.stale | op.conflict then
    return;
  end;
  if !invalid & forall i: way_t do op.held[i] endforall then
    cover "fill deferred, every way held" true;

    -- With two queues no fill is in flight while a head holds the set
    -- through a fault wait, so this cover is asked for from three queues on.
    cover "fill deferred behind a fault wait" QUEUES < 3 | exists f: fetch_t do fault_held(f) endexists;
    op.deferred := true;
    return;
  end;
  if ways[victim].valid then
    cover "fill evicts a context" true;
    assert !op.held[victim] "fill evicts a held way";
  end;
end;

procedure table_write(var op: op_r; way_event: boolean; flush: boolean);
var wrote: boolean;
begin
  wrote := false;

  -- A deferred fill leaves the pipeline here. Its waiters keep waiting on
  -- the entry, which is offered again after the first way event since the
  -- fill was taken.
  if op.kind = OP_FILL & op.deferred then
    assert !op.stale & !op.conflict "deferred fill is stale or flagged";
    cover "deferred fill waits for a way event" !fetches[op.index].freed & !way_event;
    cover "way event while a deferred fill is in flight" fetches[op.index].freed | way_event;
    fetches[op.index].state := F_DONE;
    fetches[op.index].deferred := true;
    fetches[op.index].parked := !(fetches[op.index].freed | way_event);
    fetches[op.index].freed := false;
    if flush then
      fetches[op.index].stale := true;
    end;
    return;
  end;

  if op.kind = OP_FILL then
    fetches[op.index].way := op.way;
    if !op.conflict & !op.stale then
      ways[op.way].valid := true;
      ways[op.way].tag := fetches[op.index].handle;
      ways[op.way].resident := fetches[op.index].resident;
      ways[op.way].broken := false;
      wrote := true;
    end;
  end;
  if op.kind = OP_RESPONSE & !op.conflict then
    if op.hit then
      cover "response invalidates its way" true;
      cover "response empties a held way" exists f: fetch_t do
        fetches[f].state = F_HELD & fetches[f].way = op.way endexists;
      undefine ways[op.way];
      ways[op.way].valid := false;
      wrote := true;
    end;
  end;

  -- conflict flag
  if wrote then
    assert pipe[S3].kind = OP_NONE "table read in the cycle of a table write";
    for s: stage_t do
      if (s = S4 | s = S5) & pipe[s].kind != OP_NONE then
        pipe[s].conflict := true;
      end;
    end;
  end;
end;

-- The walk writes every way of the set invalid in cycle 3 and flags the
-- operations of the set in cycles 4 to 6. Slot three cycles behind a fill
-- or response is never a walk slot, so no fill or response is in cycle 6.
procedure walk_write();
begin
  assert !is_rmw(pipe[S6]) "walk write meets a fill or response in cycle 6";
  for w: way_t do
    if ways[w].valid then
      handle_event(ways[w].tag, true);
    end;
    undefine ways[w];
    ways[w].valid := false;
    ways[w].broken := false;
  end;
  for s: stage_t do
    if (s = S4 | s = S5 | s = S6) & pipe[s].kind != OP_NONE then
      pipe[s].conflict := true;
    end;
  end;
  clear_op(pipe[S3]);
end;

-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------
ruleset shared_pasid: pasid_t; resident_one: boolean do
startstate "reset"
  for r: request_t do
    undefine requests[r];
    requests[r].state := R_IDLE;
  end;
  for q: queue_t do
    undefine queues[q];
    queues[q].issued := 0;
    queues[q].done := 0;
    queues[q].count := 0;
    queues[q].holder := false;
  end;
  for e: entry_t do
    undefine entries[e];
    entries[e].free := true;
  end;
  reserved := 0;
  for w: way_t do
    undefine ways[w];
    ways[w].valid := false;
    ways[w].broken := false;
  end;
  for f: fetch_t do
    undefine fetches[f];
    fetches[f].state := F_FREE;
  end;
  for p: fault_t do
    undefine faults[p];
    faults[p].state := P_FREE;
  end;
  for s: stage_t do
    clear_op(pipe[s]);
  end;
  undefine stream;
  stream.active := false;
  host_resident[0] := false;
  host_resident[1] := resident_one;
  pasid_of[0] := 0;
  pasid_of[1] := shared_pasid;
  replay_stalls := 0;
  walk_busy := false;
  walk_was_busy := false;
  walk_slot := 0;
  flushes := 0;
  ecc_errors := 0;
end;
end;

-- ---------------------------------------------------------------------------
-- One core cycle
-- ---------------------------------------------------------------------------
-- offer: queue offering a descriptor (QUEUES = none); h: its handle;
-- completion: fetch entry whose completion arrives (FETCHES = none);
-- response: the page response arrives; start: queue whose stream starts if
-- the engine is idle; flush_write: CONTROL.flush is written (1); broken:
-- held way whose tag word turns uncorrectable, plus one (0 = none). Their
-- ranges are empty of writes and words when FLUSHES and ECC_ERRORS are 0,
-- so that the checker does not weigh rules that can never fire.
ruleset offer: 0..QUEUES; h: handle_t; completion: 0..FETCHES; response: boolean;
        start: queue_t; flush_write: 0..FLUSHES; broken: 0..ECC_ERRORS * WAYS do
rule "cycle"
  (offer < QUEUES | h = 0) &
  (offer = QUEUES | queues[offer].issued < total_of(offer)) &
  (completion = FETCHES | fetches[completion].state = F_SENT) &
  (!response | exists p: fault_t do faults[p].state = P_SENT endexists) &
  (start = 0 | !stream.active) &
  (flush_write = 0 | (flushes < FLUSHES & exists f: fetch_t do fetches[f].state != F_FREE endexists)) &
  (broken = 0 | (ecc_errors < ECC_ERRORS & ways[broken - 1].valid &
                 exists f: fetch_t do fetches[f].state = F_HELD & fetches[f].way = broken - 1 endexists)) &
  !(forall r: request_t do requests[r].state = R_DONE endforall)
==>
var
  written      : array [bank_t] of boolean;
  woken        : fetch_set_t;
  completed    : fetch_set_t;
  filling      : fetch_set_t;
  way_event    : boolean;
  held         : array [way_t] of boolean;
  retry        : boolean;
  deferred     : boolean;
  slot_blocked : boolean;
  rmw_busy     : boolean;
  rmw_go       : boolean;
  admitted     : op_r;
  taken        : boolean;
  found        : boolean;
  e            : entry_t;
  r            : request_t;
  q            : queue_t;
  stalled      : boolean;
  handle       : handle_t;
  walk_end     : boolean;
  walk_go      : boolean;
  flushed      : array [handle_t] of boolean;
  marked       : fetch_set_t;
  was_held     : fetch_set_t;
  newly_lost   : boolean;
  doomed       : fetch_set_t;
  flush        : boolean;
  w            : way_t;
begin
  written[0] := false;
  written[1] := false;
  flush := flush_write > 0;

  -- An uncorrectable tag word makes its way read as invalid until the way
  -- is written again. No write takes place, so nothing is flagged, and the
  -- entries that hold the way are marked by the next tag read of the set.
  cover "uncorrectable word on a held way" ECC_ERRORS = 0 | broken > 0;
  if broken > 0 then
    w := broken - 1;
    handle_event(ways[w].tag, false);
    undefine ways[w];
    ways[w].valid := false;
    ways[w].broken := true;
    ecc_errors := ecc_errors + 1;
  end;

  -- registered state of this cycle
  retry := is_rmw(pipe[S6]) & pipe[S6].conflict;
  deferred := pipe[S6].kind = OP_FILL & pipe[S6].deferred;
  slot_blocked := is_rmw(pipe[S5]);
  rmw_busy := slot_blocked | is_rmw(pipe[S4]) | is_rmw(pipe[S3]) | retry;
  assert !(retry & slot_blocked) "redone fill or response finds its slot taken";

  for w: way_t do
    held[w] := false;
  end;
  for f: fetch_t do
    was_held[f] := fetches[f].state = F_HELD;
    if was_held[f] then
      held[fetches[f].way] := true;
    end;
  end;

  -- entries freed this cycle: a released hold, a stale entry that completed
  for f: fetch_t do
    completed[f] := false;
    woken[f] := false;
    filling[f] := fetches[f].state = F_FILLING;
    if fetches[f].state = F_HELD & !held_by_head(f) then
      woken[f] := true;
    end;
    if fetches[f].state = F_DONE & fetches[f].stale then
      woken[f] := true;
    end;
  end;

  -- A way of a held set frees only when a hold ends, a response decides, a
  -- flush starts or the walk ends.
  walk_end := walk_was_busy & !walk_busy;
  way_event := pipe[DEC].kind = OP_RESPONSE | flush | walk_end |
    exists f: fetch_t do fetches[f].state = F_HELD & !held_by_head(f) endexists;

  -- Admission of a redone operation, a new fill, a response, then a
  -- deferred fill. A response goes ahead of a deferred fill to wake the
  -- heads that may hold the set while they wait on faults.
  clear_op(admitted);
  rmw_go := false;
  if retry then
    rmw_go := true;
    admitted := pipe[S6];
    admitted.conflict := false;
    undefine admitted.hit;
    undefine admitted.way;
    undefine admitted.held;
    undefine admitted.valid;
  elsif !rmw_busy then
    for f: fetch_t do
      if !rmw_go & fetches[f].state = F_DONE & !fetches[f].stale & !fetches[f].parked & !fetches[f].deferred then
        rmw_go := true;
        fetches[f].state := F_FILLING;
        admitted.kind := OP_FILL;
        admitted.index := f;
        admitted.stale := false;
        admitted.deferred := false;
        admitted.conflict := false;
      end;
    end;
    for p: fault_t do
      if !rmw_go & faults[p].state = P_RESPONDED then
        cover "response goes ahead of a deferred fill" exists f: fetch_t do
          fetches[f].state = F_DONE & !fetches[f].stale & !fetches[f].parked & fetches[f].deferred endexists;
        rmw_go := true;
        faults[p].state := P_IN_PIPE;
        admitted.kind := OP_RESPONSE;
        admitted.index := p;
        admitted.conflict := false;
      end;
    end;
    for f: fetch_t do
      if !rmw_go & fetches[f].state = F_DONE & !fetches[f].stale & !fetches[f].parked then
        cover "deferred fill offered again" true;
        rmw_go := true;
        fetches[f].state := F_FILLING;
        admitted.kind := OP_FILL;
        admitted.index := f;
        admitted.stale := false;
        admitted.deferred := false;
        admitted.conflict := false;
      end;
    end;
  end;

  -- walk slot, after a fill or response and ahead of replay and intake
  walk_go := walk_busy & !rmw_go & !slot_blocked;
  if walk_go & walk_slot = WALK - 1 then
    admitted.kind := OP_WALK;
  end;

  -- host and operating system
  if completion < FETCHES then
    if fetches[completion].stale then
      cover "stale completion dropped" true;
      woken[completion] := true;
    else
      completed[completion] := true;
    end;
  end;
  if response then
    found := false;
    for p: fault_t do
      if !found & faults[p].state = P_SENT then
        found := true;
        host_resident[faults[p].handle] := true;
        faults[p].state := P_RESPONDED;
      end;
    end;
  end;

  -- A fill admitted while the response was in cycle 6, or in this cycle,
  -- may carry the entry from before the response, so it is made stale. No
  -- fill or response can be further on.
  if pipe[DEC].kind = OP_RESPONSE then
    assert !is_rmw(pipe[S4]) & !is_rmw(pipe[S5]) & !is_rmw(pipe[S6])
      "response decides with a fill or response in cycles 4 to 6";
    handle := faults[pipe[DEC].index].handle;
    if fill_of(pipe[S3], handle) then
      cover "response makes a fill in cycle 3 stale" true;
      pipe[S3].stale := true;
    end;
    if fill_of(admitted, handle) then
      cover "response makes a fill in admission stale" true;
      admitted.stale := true;
    end;
  end;

  -- A flush marks stale every fetch that waits for its completion or its
  -- fill, makes stale the fills in admission and cycles 3 to 5, and marks
  -- every held entry lost. A fill in cycle 6 that goes back is made stale
  -- there, and one that writes is emptied by the walk. The stale and lost
  -- marks are registered, so a lookup decided in the cycle of the flush
  -- still joins a marked fetch or hold, and an entry taken by that lookup
  -- is not marked.
  for i: handle_t do
    flushed[i] := false;
  end;
  for f: fetch_t do
    marked[f] := false;
  end;
  cover "flush with a held entry" FLUSHES = 0 | flush & exists f: fetch_t do fetches[f].state = F_HELD endexists;
  if flush then
    flushes := flushes + 1;
    for f: fetch_t do
      if fetches[f].state = F_SENT | fetches[f].state = F_DONE then
        if !fetches[f].stale then
          flushed[fetches[f].handle] := true;
        end;
        marked[f] := true;
      end;
      if fetches[f].state = F_HELD then
        marked[f] := true;
      end;
    end;
    if pipe[S6].kind = OP_FILL & !pipe[S6].deferred & !pipe[S6].stale & !pipe[S6].conflict then
      fetches[pipe[S6].index].flush_write := true;
    end;
    for s: stage_t do
      if (s = S3 | s = S4 | s = S5) & pipe[s].kind = OP_FILL then
        if !pipe[s].stale then
          flushed[fetches[pipe[s].index].handle] := true;
        end;
        pipe[s].stale := true;
      end;
    end;
    if admitted.kind = OP_FILL then
      if !admitted.stale then
        flushed[fetches[admitted.index].handle] := true;
      end;
      admitted.stale := true;
    end;
    if pipe[S6].kind = OP_FILL & pipe[S6].deferred then
      flushed[fetches[pipe[S6].index].handle] := true;
    end;
  end;

  -- decision, then the wake-ups of freed entries. A lookup that joins a
  -- fetch as the flush makes it stale may wait on one more.
  for f: fetch_t do
    doomed[f] := false;
  end;
  if admitted.kind = OP_FILL then
    if admitted.stale then
      doomed[admitted.index] := true;
    end;
  end;
  for s: stage_t do
    if s != DEC & pipe[s].kind = OP_FILL then
      if pipe[s].stale then
        doomed[pipe[s].index] := true;
      end;
    end;
  end;
  decide(pipe[DEC], flush, doomed, written);
  for i: handle_t do
    if flushed[i] then
      handle_event(i, true);
    end;
  end;
  for f: fetch_t do
    if woken[f] then
      wake(W_FETCH, f, false);
      wake(W_FETCH_FULL, 0, false);
      undefine fetches[f];
      fetches[f].state := F_FREE;
    end;
    if completed[f] then
      fetches[f].state := F_DONE;
    end;
    if marked[f] & fetches[f].state = F_HELD then
      fetches[f].lost := true;
      fetches[f].expected := true;
    elsif marked[f] & fetches[f].state != F_FREE then
      fetches[f].stale := true;
    end;
  end;

  -- table write, way choice, held ways, table read
  table_write(pipe[S6], way_event, flush);
  cover "walk empties a held way" FLUSHES = 0 | pipe[S3].kind = OP_WALK &
    exists f: fetch_t do fetches[f].state = F_HELD & ways[fetches[f].way].valid endexists;
  if pipe[S3].kind = OP_WALK then
    walk_write();
  end;
  cover "walk end offers a parked fill" FLUSHES = 0 | walk_end & exists f: fetch_t do
    fetches[f].state = F_DONE & fetches[f].parked & !fetches[f].stale endexists;
  if way_event then
    for f: fetch_t do
      if filling[f] & fetches[f].state = F_FILLING then
        fetches[f].freed := true;
      end;
      if !filling[f] & fetches[f].state = F_DONE then
        fetches[f].parked := false;
      end;
    end;
  end;

  -- A tag read that no table write has flagged marks a held entry lost
  -- when it finds the entry's way invalid, in its cycle 5. A flagged read
  -- may predate the fill that the hold names, so it marks nothing.
  newly_lost := false;
  if pipe[S5].kind != OP_NONE & pipe[S5].kind != OP_WALK then
    if !pipe[S5].conflict then
      for f: fetch_t do
        if was_held[f] & fetches[f].state = F_HELD then
          if !pipe[S5].valid[fetches[f].way] then
            newly_lost := newly_lost | !fetches[f].expected;
            fetches[f].expected := true;
            if ECC_LOST then
              fetches[f].lost := true;
            end;
          end;
        end;
      end;
    end;
    undefine pipe[S5].valid;
  end;
  cover "tag read marks a held entry lost" (FLUSHES = 0 & ECC_ERRORS = 0) | newly_lost;
  if pipe[S5].kind = OP_FILL then
    choose_way(pipe[S5]);
  end;
  if pipe[S4].kind = OP_FILL then
    pipe[S4].held := held;
  end;
  table_read(pipe[S3]);

  -- a fill or response holds the slot, and the slot three cycles behind it
  -- stays empty so that no tag read meets its write
  taken := rmw_go | slot_blocked | walk_go;

  -- stream start
  if !stream.active then
    found := false;
    if ready(start) then
      found := true;
      q := start;
    end;
    for i: queue_t do
      if !found & ready(i) then
        found := true;
        q := i;
      end;
    end;
    if found then
      stream.active := true;
      stream.queue := q;
      stream.pending := true;
      stream.next := queues[q].head;
      stream.at_tail := false;
      stream.count := 0;
    end;
  end;

  -- replay read, delayed by a decision write to its bank
  stalled := false;
  if !taken & !walk_busy & stream.active then
    if stream.pending then
      if written[bank_of(stream.next)] then
        cover "replay read waits for a bank write" true;
        stalled := true;
      else
        taken := true;
        e := stream.next;
        cover "replay with the park buffer full" free_entries() = 0;
        admitted.kind := OP_LOOKUP;
        admitted.request := entries[e].request;
        admitted.replay := true;
        admitted.entry := e;
        admitted.next_valid := entries[e].next_valid;
        if entries[e].next_valid then
          admitted.next := entries[e].next;
          stream.next := entries[e].next;
        else
          undefine stream.next;
          stream.pending := false;
          stream.at_tail := true;
        end;
        admitted.reserved := false;
        admitted.conflict := false;
      end;
    end;
  end;

  if stalled then
    if replay_stalls < 6 then
      replay_stalls := replay_stalls + 1;
    end;
    cover "replay read waits two cycles in a row" replay_stalls = 2;
  else
    replay_stalls := 0;
  end;

  -- Intake is held while a replay read waits for a bank write, to keep
  -- parking from starving the stream.
  if !taken & !walk_busy & !stalled & offer < QUEUES then
    if free_entries() > reserved then
      taken := true;
      r := first_of(offer) + queues[offer].issued;
      queues[offer].issued := queues[offer].issued + 1;
      requests[r].state := R_ACTIVE;
      requests[r].handle := h;
      requests[r].fetches := 0;
      requests[r].room := 1;
      requests[r].looked := false;
      requests[r].early := false;
      reserved := reserved + 1;
      admitted.kind := OP_LOOKUP;
      admitted.request := r;
      admitted.replay := false;
      admitted.reserved := true;
      admitted.conflict := false;
    end;
  end;

  -- advance; a redone operation or deferred fill leaves S6 without a
  -- decision
  pipe[DEC] := pipe[S6];
  if retry | deferred then
    clear_op(pipe[DEC]);
  end;
  for s := S6 to 1 by -1 do
    pipe[s] := pipe[s-1];
  end;
  pipe[S3] := admitted;

  -- A flush during the walk starts it again.
  walk_was_busy := walk_busy;
  if flush then
    walk_busy := true;
    walk_slot := 0;
  elsif walk_go then
    if walk_slot = WALK - 1 then
      walk_busy := false;
      walk_slot := 0;
    else
      walk_slot := walk_slot + 1;
    end;
  end;
end;
end;

-- ---------------------------------------------------------------------------
-- End of traffic
-- ---------------------------------------------------------------------------
function all_done(): boolean;
begin
  return forall r: request_t do requests[r].state = R_DONE endforall;
end;

rule "quiescent"
  all_done()
==>
begin
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------
function list_ok(q: queue_t): boolean;
var
  e : entry_t;
  n : count_t;
begin
  if queues[q].count = 0 then
    return true;
  end;
  e := queues[q].head;
  n := 1;
  while n < queues[q].count do
    if entries[e].free | entries[e].queue != q | !entries[e].next_valid then
      return false;
    end;
    if entries[e].request != first_of(q) + queues[q].done + n - 1 then
      return false;
    end;
    e := entries[e].next;
    n := n + 1;
  end;
  if entries[e].free | entries[e].next_valid | e != queues[q].tail then
    return false;
  end;
  return entries[e].request = first_of(q) + queues[q].done + n - 1;
end;

invariant "park lists hold the oldest requests in order"
  forall q: queue_t do list_ok(q) endforall;

function parked(): reserve_t;
var n: reserve_t;
begin
  n := 0;
  for q: queue_t do
    n := n + queues[q].count;
  end;
  return n;
end;

invariant "park entries accounted"
  free_entries() + parked() = PARK &
  reserved <= free_entries();

invariant "one way per handle"
  forall i: way_t do forall j: way_t do
    (i != j & ways[i].valid & ways[j].valid) -> ways[i].tag != ways[j].tag
  endforall endforall;

invariant "table sees the response"
  forall i: way_t do
    (ways[i].valid & !ways[i].resident & host_resident[ways[i].tag]) ->
      exists p: fault_t do faults[p].state != P_FREE & faults[p].handle = ways[i].tag endexists
  endforall;

invariant "one page request per PASID"
  forall p: fault_t do forall o: fault_t do
    (p != o & faults[p].state != P_FREE & faults[o].state != P_FREE) -> faults[p].pasid != faults[o].pasid
  endforall endforall;

invariant "waiting head has its entry"
  forall q: queue_t do
    (queues[q].count > 0 & queues[q].reason = W_FETCH ->
       fetches[queues[q].ref].state != F_FREE & fetches[queues[q].ref].state != F_HELD) &
    (queues[q].count > 0 & queues[q].reason = W_FAULT -> faults[queues[q].ref].state != P_FREE)
  endforall;

-- a head that holds a way is ready or waits on a fault, and its entry is
-- held (a_hold_ready, a_hold_entry)
invariant "holding head waits on no fetch and its entry is held"
  forall q: queue_t do
    queues[q].holder ->
      queues[q].count > 0 & queues[q].reason != W_FETCH & queues[q].reason != W_FETCH_FULL &
      fetches[queues[q].hold].state = F_HELD
  endforall;

-- one fetch of a handle joined by new misses
invariant "one open fetch per handle"
  forall f: fetch_t do forall g: fetch_t do
    (f != g & fetches[f].state != F_FREE & fetches[g].state != F_FREE &
     fetches[f].state != F_HELD & fetches[g].state != F_HELD &
     !fetches[f].stale & !fetches[g].stale) -> fetches[f].handle != fetches[g].handle
  endforall endforall;

-- A fill goes back to its entry only when every way of its set is valid
-- and held, and it is offered again at the first event that can free one.
-- Until then the set stays full, but for a walk in progress, a response
-- about to decide, or a way whose tag word has turned uncorrectable.
invariant "parked fill finds its set full"
  forall f: fetch_t do
    (fetches[f].state = F_DONE & fetches[f].deferred & fetches[f].parked & !fetches[f].stale) ->
      (walk_busy | pipe[DEC].kind = OP_RESPONSE |
       forall w: way_t do
         ways[w].broken |
         (ways[w].valid & exists g: fetch_t do fetches[g].state = F_HELD & fetches[g].way = w endexists)
       endforall)
  endforall;

-- Intakes admitted before the stream offered its read may delay it on
-- consecutive cycles as they decide.
invariant "replay waits at most five cycles in a row for bank writes"
  replay_stalls <= 5;

liveness "every request leaves"
  all_done();
