-- ===========================================================================
-- pasid_messages.m
-- Message-level model of faults, fetches and replay
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------
const
  QUEUES     : 2;
  PER_QUEUE  : 2;
  REQUESTS   : 4;
  CONTEXTS   : 2;
  WAYS       : 1;
  PARK       : 2;
  FETCHES    : 1;
  FAULTS     : 1;
  GENERATIONS: 2;
  HIF_RESETS : 1;
  PRQ_RESETS : 1;

type
  queue_t   : 0..QUEUES-1;
  seq_t     : 0..PER_QUEUE-1;
  count_t   : 0..PER_QUEUE;
  request_t : 0..REQUESTS-1;
  handle_t  : 0..CONTEXTS-1;
  pasid_t   : 0..1;
  way_t     : 0..WAYS-1;
  fetch_t   : 0..FETCHES-1;
  fault_t   : 0..FAULTS-1;
  gen_t     : 0..GENERATIONS-1;
  resets_t  : 0..1;

  request_state_t : enum { R_IDLE, R_PARKED, R_EMITTED, R_ERROR };
  reason_t        : enum { W_READY, W_FETCH, W_FETCH_FULL, W_FAULT, W_FAULT_FULL, W_PAGE_FAILED };
  cause_t         : enum { C_NONE, C_NOT_VALID, C_PAGE };
  channel_state_t : enum { CH_EMPTY, CH_REQUEST, CH_COMPLETION };
  response_code_t : enum { RSP_SUCCESS, RSP_FAILURE };

  request_r : record
    state  : request_state_t;
    handle : handle_t;
  end;

  -- head wait reason; ref names the fetch or fault entry
  queue_r : record
    issued : count_t;
    done   : count_t;
    parked : count_t;
    reason : reason_t;
    ref    : 0..1;
  end;

  way_r : record
    valid    : boolean;
    tag      : handle_t;
    present  : boolean;
    resident : boolean;
  end;

  fetch_r : record
    busy   : boolean;
    handle : handle_t;
    stale  : boolean;
  end;

  fault_r : record
    busy   : boolean;
    handle : handle_t;
    pasid  : pasid_t;
  end;

  -- host side of one fetch tag {generation, index}
  host_fetch_r : record
    state    : channel_state_t;
    handle   : handle_t;
    ok       : boolean;
    resident : boolean;
  end;

  -- page-request crossing for one fault index
  prq_r : record
    state : channel_state_t;
    code  : response_code_t;
  end;

var
  requests     : array [request_t] of request_r;
  queues       : array [queue_t] of queue_r;
  ways         : array [way_t] of way_r;
  fetches      : array [fetch_t] of fetch_r;
  faults       : array [fault_t] of fault_r;
  generation   : gen_t;
  host_fetches : array [gen_t] of array [fetch_t] of host_fetch_r;
  prq          : array [fault_t] of prq_r;
  host_resident: array [handle_t] of boolean;
  pasid_of     : array [handle_t] of pasid_t;
  hif_resets   : resets_t;
  prq_resets   : resets_t;

  -- checker state
  fetch_failed : array [handle_t] of boolean;
  page_failed  : array [handle_t] of boolean;
  reraise_ok   : array [handle_t] of boolean;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------
function request_of(q: queue_t; s: seq_t): request_t;
begin
  return q * PER_QUEUE + s;
end;

function head_of(q: queue_t): request_t;
begin
  return request_of(q, queues[q].done);
end;

function parked_total(): 0..REQUESTS;
var n: 0..REQUESTS;
begin
  n := 0;
  for q: queue_t do
    n := n + queues[q].parked;
  end;
  return n;
end;

-- Every outcome is checked against the queue's intake order and the host table.
procedure finish(r: request_t; q: queue_t; emitted: boolean; cause: cause_t);
begin
  assert requests[r].state = R_IDLE | requests[r].state = R_PARKED "request leaves twice";
  assert r = request_of(q, queues[q].done) "outcome out of queue order";
  if emitted then
    assert host_resident[requests[r].handle] "header emitted for a context that is not resident";
    requests[r].state := R_EMITTED;
  else
    if cause = C_NOT_VALID then
      assert fetch_failed[requests[r].handle] "not-valid error without a failed fetch";
    end;
    if cause = C_PAGE then
      assert page_failed[requests[r].handle] | exists h: handle_t do page_failed[h] & pasid_of[h] = pasid_of[requests[r].handle] endexists
        "page error without a failed page response";
    end;
    requests[r].state := R_ERROR;
  end;
  queues[q].done := queues[q].done + 1;
end;

procedure pop(q: queue_t);
begin
  queues[q].parked := queues[q].parked - 1;
  if queues[q].parked = 0 then
    undefine queues[q].reason;
    undefine queues[q].ref;
  else
    queues[q].reason := W_READY;
    undefine queues[q].ref;
  end;
end;

procedure wait(r: request_t; q: queue_t; replay: boolean; reason: reason_t; ref: 0..1);
begin
  if !replay then
    assert queues[q].parked = 0 "new request waits behind parked requests";
    assert parked_total() < PARK "park entry used without a reservation";
    requests[r].state := R_PARKED;
    queues[q].parked := 1;
  end;
  queues[q].reason := reason;
  if reason = W_FETCH | reason = W_FAULT then
    queues[q].ref := ref;
  else
    undefine queues[q].ref;
  end;
end;

procedure wake(reason: reason_t; ref: 0..1; new_reason: reason_t);
begin
  for q: queue_t do
    if queues[q].parked > 0 then
      if queues[q].reason = reason then
        if reason = W_FETCH_FULL | reason = W_FAULT_FULL then
          queues[q].reason := new_reason;
        elsif queues[q].ref = ref then
          queues[q].reason := new_reason;
          undefine queues[q].ref;
        end;
      end;
    end;
  end;
end;

procedure free_fetch(f: fetch_t);
begin
  undefine fetches[f];
  fetches[f].busy := false;
  wake(W_FETCH, f, W_READY);
  wake(W_FETCH_FULL, 0, W_READY);
end;

procedure free_fault(p: fault_t; code: response_code_t);
begin
  undefine faults[p];
  faults[p].busy := false;
  if code = RSP_SUCCESS then
    wake(W_FAULT, p, W_READY);
  else
    wake(W_FAULT, p, W_PAGE_FAILED);
  end;
  wake(W_FAULT_FULL, 0, W_READY);
end;

-- ---------------------------------------------------------------------------
-- Decision for a new request or a replayed head (rules 4 to 10)
-- ---------------------------------------------------------------------------
procedure decide(r: request_t; q: queue_t; replay: boolean);
var
  h       : handle_t;
  hit     : boolean;
  w       : way_t;
  found   : boolean;
  f       : fetch_t;
  p       : fault_t;
begin
  h := requests[r].handle;

  -- failed page response
  cover "replay with the park buffer full" replay & parked_total() = PARK;
  if replay & queues[q].reason = W_PAGE_FAILED then
    cover "failed page response ends its waiter" true;
    finish(r, q, false, C_PAGE);
    pop(q);
    return;
  end;

  -- lookup
  hit := false;
  for i: way_t do
    if ways[i].valid then
      if ways[i].tag = h then
        assert !hit "two ways hold one handle";
        hit := true;
        w := i;
      end;
    end;
  end;

  -- miss
  if !hit then
    found := false;
    for i: fetch_t do
      if fetches[i].busy then
        if fetches[i].handle = h & !fetches[i].stale then
          found := true;
          f := i;
        end;
      end;
    end;
    if found then
      wait(r, q, replay, W_FETCH, f);
      return;
    end;
    for i: fetch_t do
      if !found & !fetches[i].busy then
        found := true;
        f := i;
      end;
    end;
    if !found then
      cover "wait for a free fetch entry" true;
      wait(r, q, replay, W_FETCH_FULL, 0);
      return;
    end;
    fetches[f].busy := true;
    fetches[f].handle := h;
    fetches[f].stale := false;
    if host_fetches[generation][f].state != CH_EMPTY then
      error "fetch tag reused while its completion is in flight";
    end;
    host_fetches[generation][f].state := CH_REQUEST;
    host_fetches[generation][f].handle := h;
    wait(r, q, replay, W_FETCH, f);
    return;
  end;

  -- not present
  if !ways[w].present then
    cover "failed fetch ends its waiter" replay;
    finish(r, q, false, C_NOT_VALID);
    if replay then pop(q); end;
    return;
  end;

  -- pending fault of the same PASID
  for i: fault_t do
    if faults[i].busy then
      if faults[i].pasid = pasid_of[h] then
        wait(r, q, replay, W_FAULT, i);
        return;
      end;
    end;
  end;

  -- not resident
  if !ways[w].resident then
    found := false;
    for i: fault_t do
      if !found & !faults[i].busy then
        found := true;
        p := i;
      end;
    end;
    if !found then
      cover "wait for a free fault entry" true;
      wait(r, q, replay, W_FAULT_FULL, 0);
      return;
    end;
    assert !host_resident[h] | reraise_ok[h] "second page request for one fault";
    cover "page request raised again after a prq reset" host_resident[h];
    reraise_ok[h] := false;
    faults[p].busy := true;
    faults[p].handle := h;
    faults[p].pasid := pasid_of[h];
    if prq[p].state != CH_EMPTY then
      error "page request index reused while in flight";
    end;
    prq[p].state := CH_REQUEST;
    wait(r, q, replay, W_FAULT, p);
    return;
  end;

  -- emit
  finish(r, q, true, C_NONE);
  if replay then pop(q); end;
end;

-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------
ruleset shared_pasid: pasid_t do
startstate "reset"
  for r: request_t do
    requests[r].state := R_IDLE;
    undefine requests[r].handle;
  end;
  for q: queue_t do
    queues[q].issued := 0;
    queues[q].done := 0;
    queues[q].parked := 0;
    undefine queues[q].reason;
    undefine queues[q].ref;
  end;
  for w: way_t do
    undefine ways[w];
    ways[w].valid := false;
  end;
  for f: fetch_t do
    undefine fetches[f];
    fetches[f].busy := false;
  end;
  for p: fault_t do
    undefine faults[p];
    faults[p].busy := false;
    undefine prq[p];
    prq[p].state := CH_EMPTY;
  end;
  generation := 0;
  for g: gen_t do
    for f: fetch_t do
      undefine host_fetches[g][f];
      host_fetches[g][f].state := CH_EMPTY;
    end;
  end;
  for h: handle_t do
    host_resident[h] := false;
    fetch_failed[h] := false;
    page_failed[h] := false;
    reraise_ok[h] := false;
  end;
  pasid_of[0] := 0;
  pasid_of[1] := shared_pasid;
  hif_resets := 0;
  prq_resets := 0;
end;
end;

-- ---------------------------------------------------------------------------
-- Intake: a new request takes a park reservation and goes to the decision
-- ---------------------------------------------------------------------------
ruleset q: queue_t; h: handle_t do
rule "intake"
  queues[q].issued < PER_QUEUE & parked_total() < PARK
==>
var r: request_t;
begin
  r := request_of(q, queues[q].issued);
  queues[q].issued := queues[q].issued + 1;
  requests[r].handle := h;
  if queues[q].parked > 0 then
    requests[r].state := R_PARKED;
    queues[q].parked := queues[q].parked + 1;
  else
    decide(r, q, false);
  end;
end;
end;

-- ---------------------------------------------------------------------------
-- Replay of a ready head
-- ---------------------------------------------------------------------------
ruleset q: queue_t do
rule "replay"
  queues[q].parked > 0 & (queues[q].reason = W_READY | queues[q].reason = W_PAGE_FAILED)
==>
begin
  decide(head_of(q), q, true);
end;
end;

-- ---------------------------------------------------------------------------
-- Host table and operating system
-- ---------------------------------------------------------------------------
ruleset g: gen_t; f: fetch_t; ok: boolean do
rule "host serves fetch"
  host_fetches[g][f].state = CH_REQUEST
==>
begin
  host_fetches[g][f].state := CH_COMPLETION;
  host_fetches[g][f].ok := ok;
  host_fetches[g][f].resident := host_resident[host_fetches[g][f].handle];
end;
end;

ruleset p: fault_t; code: response_code_t do
rule "host serves page request"
  prq[p].state = CH_REQUEST
==>
begin
  if code = RSP_SUCCESS then
    host_resident[faults[p].handle] := true;
  end;
  prq[p].state := CH_COMPLETION;
  prq[p].code := code;
end;
end;

-- ---------------------------------------------------------------------------
-- Completion: fill (or drop a stale generation)
-- ---------------------------------------------------------------------------
ruleset g: gen_t; f: fetch_t do
rule "completion"
  host_fetches[g][f].state = CH_COMPLETION
==>
var
  h     : handle_t;
  ok    : boolean;
  res   : boolean;
  found : boolean;
  w     : way_t;
begin
  h := host_fetches[g][f].handle;
  ok := host_fetches[g][f].ok;
  res := host_fetches[g][f].resident;
  undefine host_fetches[g][f];
  host_fetches[g][f].state := CH_EMPTY;

  if g != generation then
    cover "completion of an earlier generation dropped" true;
    return;
  end;
  if !fetches[f].busy then
    error "completion for a fetch entry that is not waiting";
  end;
  if fetches[f].handle != h then
    error "completion for another handle";
  end;

  cover "stale completion not written" fetches[f].stale;
  if !fetches[f].stale then
    if !ok then
      fetch_failed[h] := true;
    end;
    found := false;
    for i: way_t do
      if !found & ways[i].valid then
        if ways[i].tag = h then
          found := true;
          w := i;
        end;
      end;
    end;
    for i: way_t do
      if !found & !ways[i].valid then
        found := true;
        w := i;
      end;
    end;
    if !found then
      w := 0;
      cover "fill evicts" true;
    end;
    ways[w].valid := true;
    ways[w].tag := h;
    ways[w].present := ok;
    ways[w].resident := res;
  end;

  free_fetch(f);
end;
end;

-- ---------------------------------------------------------------------------
-- Page response: invalidate, free the fault, stale fetches of the handle
-- ---------------------------------------------------------------------------
ruleset p: fault_t do
rule "page response"
  prq[p].state = CH_COMPLETION
==>
var
  h    : handle_t;
  code : response_code_t;
begin
  code := prq[p].code;
  undefine prq[p];
  prq[p].state := CH_EMPTY;
  if !faults[p].busy then
    error "page response for a fault that is not pending";
  end;
  h := faults[p].handle;
  if code = RSP_FAILURE then
    page_failed[h] := true;
  end;

  for i: way_t do
    if ways[i].valid then
      if ways[i].tag = h then
        undefine ways[i];
        ways[i].valid := false;
      end;
    end;
  end;

  for f: fetch_t do
    if fetches[f].busy then
      if fetches[f].handle = h & !fetches[f].stale then
        fetches[f].stale := true;
        wake(W_FETCH, f, W_READY);
      end;
    end;
  end;

  free_fault(p, code);
end;
end;

-- ---------------------------------------------------------------------------
-- Reset of one domain alone
-- ---------------------------------------------------------------------------
rule "hif reset"
  hif_resets < HIF_RESETS
==>
begin
  hif_resets := hif_resets + 1;
  for f: fetch_t do
    if fetches[f].busy then
      free_fetch(f);
    end;
  end;
  generation := generation + 1;
end;

rule "prq reset"
  prq_resets < PRQ_RESETS
==>
begin
  prq_resets := prq_resets + 1;
  for p: fault_t do
    undefine prq[p];
    prq[p].state := CH_EMPTY;
    if faults[p].busy then
      if host_resident[faults[p].handle] then
        reraise_ok[faults[p].handle] := true;
      end;
      free_fault(p, RSP_SUCCESS);
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- End of traffic
-- ---------------------------------------------------------------------------
function all_done(): boolean;
begin
  return forall r: request_t do requests[r].state = R_EMITTED | requests[r].state = R_ERROR endforall;
end;

rule "quiescent"
  all_done()
==>
begin
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------
invariant "park buffer bound"
  parked_total() <= PARK;

invariant "queue counts"
  forall q: queue_t do queues[q].done + queues[q].parked <= queues[q].issued endforall;

invariant "requests in order"
  forall q: queue_t do forall s: seq_t do
    (s < queues[q].done -> (requests[request_of(q, s)].state = R_EMITTED | requests[request_of(q, s)].state = R_ERROR)) &
    (s >= queues[q].done & s < queues[q].done + queues[q].parked -> requests[request_of(q, s)].state = R_PARKED) &
    (s >= queues[q].issued -> requests[request_of(q, s)].state = R_IDLE)
  endforall endforall;

invariant "one way per handle"
  forall i: way_t do forall j: way_t do
    (i != j & ways[i].valid & ways[j].valid) -> ways[i].tag != ways[j].tag
  endforall endforall;

invariant "table sees the response"
  forall i: way_t do
    (ways[i].valid & !ways[i].resident & host_resident[ways[i].tag]) ->
      (reraise_ok[ways[i].tag] | exists p: fault_t do faults[p].busy & faults[p].handle = ways[i].tag endexists)
  endforall;

invariant "page request neither lost nor duplicated"
  forall p: fault_t do faults[p].busy = (prq[p].state != CH_EMPTY) endforall &
  forall p: fault_t do forall o: fault_t do
    (p != o & faults[p].busy & faults[o].busy) -> faults[p].pasid != faults[o].pasid
  endforall endforall;

invariant "fetch tag in flight"
  forall f: fetch_t do fetches[f].busy -> host_fetches[generation][f].state != CH_EMPTY endforall;

invariant "waiting head has its entry"
  forall q: queue_t do
    (queues[q].parked > 0 & queues[q].reason = W_FETCH -> fetches[queues[q].ref].busy) &
    (queues[q].parked > 0 & queues[q].reason = W_FAULT -> faults[queues[q].ref].busy)
  endforall;

liveness "every request leaves"
  all_done();
