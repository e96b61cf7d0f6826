const
  PSN_SIZE: 8;                -- stands for 2^24
  PSN_HALF: 4;                -- stands for 2^23
  POSTS: 3;
  EVENTS: 4;
  EVENT_DEPTH: 2;
  LIMIT_MAX: 1;
  RESET_LIMIT: 1;             -- stands for 7
  WINDOW_BASE: 6;             -- every PSN lies in 6, 7, 0, 1, across the wrap
  WINDOW: 4;
  NAK_MOVES_BACK: false;      -- the earlier rule, in which a NAK could move ack back

type
  psn_t: 0..PSN_SIZE-1;
  wr_t: 0..POSTS-1;
  post_count_t: 0..POSTS;
  event_count_t: 0..EVENTS;
  retry_t: 0..15;
  limit_t: 0..LIMIT_MAX;
  synd_t: 0..1;
  kind_t: enum { ACK, NAK, RETRY, FORCE, READ };
  pair_state_t: enum { PAIR_READY, PAIR_ERROR };
  cause_t: enum { NONE, CAUSE_NAK, CAUSE_RETRY, CAUSE_FORCED };
  status_t: enum { SUCCESS, FLUSH, RETRY_EXCEEDED, REMOTE_NAK };

  event_t: record
    kind: kind_t;
    psn: psn_t;
    synd: synd_t;
    limit: limit_t;
  end;

  error_record_t: record
    valid: boolean;
    cause: cause_t;
    retries: retry_t;
    synd: synd_t;
    psn: psn_t;
  end;

  err_word_t: record
    is_read: boolean;
    report: error_record_t;
    expected: error_record_t;   -- ghost: the record as the read saw it
  end;

var
  -- HOST
  posted: post_count_t;
  post_psn: array [wr_t] of psn_t;
  received: post_count_t;
  responses: 0..EVENTS;

  -- TRANSPORT AND DECODER
  events_sent: event_count_t;
  limit: limit_t;
  event_queue: array [0..EVENT_DEPTH-1] of event_t;
  event_count: 0..EVENT_DEPTH;

  -- PAIR CONTEXT
  state: pair_state_t;
  ack_valid: boolean;
  ack: psn_t;
  retries: retry_t;
  cause: cause_t;
  given: boolean;
  pending: boolean;
  head: post_count_t;
  drops: event_count_t;

  -- ERROR RECORD AND CHANNELS
  err_queue: array [0..EVENTS-1] of err_word_t;
  err_count: 0..EVENTS;
  record_store: error_record_t;

  -- GHOST SPECIFICATION
  spec_done: post_count_t;
  spec_status: array [wr_t] of status_t;
  spec_given: boolean;
  spec_record: error_record_t;
  spec_drops: event_count_t;
  fail_ack_valid: boolean;
  fail_ack: psn_t;
  fail_cause: cause_t;
  failure_statuses: post_count_t;
  last_status: status_t;

-- SERIAL NUMBERS

function after(a: psn_t; b: psn_t): boolean;
var d: 0..PSN_SIZE-1;
begin
  d := (a + PSN_SIZE - b) % PSN_SIZE;
  return d >= 1 & d < PSN_HALF;
end;

function at_or_below(a: psn_t; b: psn_t): boolean;
begin
  return !after(a, b);
end;

function minus_one(a: psn_t): psn_t;
begin
  return (a + PSN_SIZE - 1) % PSN_SIZE;
end;

function plus_one(a: psn_t): psn_t;
begin
  return (a + 1) % PSN_SIZE;
end;

function failure_status(c: cause_t): status_t;
begin
  if c = CAUSE_NAK then return REMOTE_NAK; endif;
  if c = CAUSE_RETRY then return RETRY_EXCEEDED; endif;
  return FLUSH;
end;

function offset(p: psn_t): psn_t;
begin
  return (p + PSN_SIZE - WINDOW_BASE) % PSN_SIZE;
end;

-- SPECIFICATION, EVERY COMPLETABLE RECORD AT ONCE

procedure spec_drain();
var p: psn_t;
begin
  while spec_done < posted do
    p := post_psn[spec_done];
    if state = PAIR_READY then
      if !(ack_valid & at_or_below(p, ack)) then return; endif;
      spec_status[spec_done] := SUCCESS;
    elsif !spec_given & ack_valid & at_or_below(p, ack) then
      spec_status[spec_done] := SUCCESS;
    elsif !spec_given then
      spec_status[spec_done] := failure_status(cause);
      spec_given := true;
    else
      spec_status[spec_done] := FLUSH;
    endif;
    spec_done := spec_done + 1;
  endwhile;
end;

-- ERROR PATH

procedure fail(c: cause_t; s: synd_t; p: psn_t);
var r: error_record_t;
begin
  state := PAIR_ERROR;
  cause := c;
  pending := true;
  r.valid := true;
  r.cause := c;
  r.retries := retries;
  r.synd := s;
  r.psn := p;
  spec_record := r;
  fail_ack_valid := ack_valid;
  if ack_valid then fail_ack := ack; else undefine fail_ack; endif;
  fail_cause := c;
  assert err_count < EVENTS "error channel overflow";
  err_queue[err_count].is_read := false;
  err_queue[err_count].report := r;
  undefine err_queue[err_count].expected;
  err_count := err_count + 1;
end;

procedure pop_event();
begin
  for i: 0..EVENT_DEPTH-2 do
    event_queue[i] := event_queue[i + 1];
  endfor;
  undefine event_queue[EVENT_DEPTH - 1];
  event_count := event_count - 1;
end;

startstate "reset"
begin
  posted := 0;
  undefine post_psn;
  received := 0;
  responses := 0;
  events_sent := 0;
  limit := RESET_LIMIT;
  undefine event_queue;
  event_count := 0;
  state := PAIR_READY;
  ack_valid := false;
  undefine ack;
  retries := 0;
  cause := NONE;
  given := false;
  pending := false;
  head := 0;
  drops := 0;
  undefine err_queue;
  err_count := 0;
  record_store.valid := false;
  record_store.cause := NONE;
  record_store.retries := 0;
  record_store.synd := 0;
  record_store.psn := 0;
  spec_done := 0;
  undefine spec_status;
  spec_given := false;
  spec_record := record_store;
  spec_drops := 0;
  fail_ack_valid := false;
  undefine fail_ack;
  fail_cause := NONE;
  failure_statuses := 0;
  undefine last_status;
end;

-- HOST POSTS

ruleset p: psn_t do
  rule "post"
    posted < POSTS & offset(p) < WINDOW
  ==>
  begin
    post_psn[posted] := p;
    posted := posted + 1;
    if state = PAIR_ERROR | (ack_valid & at_or_below(p, ack)) then
      pending := true;
    endif;
    spec_drain();
  end;
end;

-- TRANSPORT AND DECODER

ruleset k: kind_t; p: psn_t; s: synd_t do
  rule "event"
    events_sent < EVENTS & event_count < EVENT_DEPTH
    & (k = NAK | s = 0)
    & ((k = FORCE | k = READ) -> p = 0)
    & ((k = ACK | k = RETRY) -> offset(p) < WINDOW)
    & (k = NAK -> (offset(p) >= 1 & offset(p) < WINDOW))
  ==>
  begin
    event_queue[event_count].kind := k;
    event_queue[event_count].psn := p;
    event_queue[event_count].synd := s;
    event_queue[event_count].limit := limit;
    event_count := event_count + 1;
    events_sent := events_sent + 1;
  end;
end;

ruleset l: limit_t do
  rule "retry limit"
    events_sent < EVENTS & l != limit
  ==>
  begin
    limit := l;
    events_sent := events_sent + 1;
  end;
end;

-- ACKNOWLEDGE TRACKER

rule "tracker"
  event_count > 0
==>
var e: event_t;
var w: 0..EVENTS;
begin
  e := event_queue[0];
  pop_event();

  if e.kind = READ then
    w := err_count;
    assert w < EVENTS "error channel overflow";
    err_queue[w].is_read := true;
    undefine err_queue[w].report;
    err_queue[w].expected := spec_record;
    err_count := w + 1;
  elsif state = PAIR_ERROR then
    if drops < EVENTS then drops := drops + 1; endif;
    spec_drops := spec_drops + 1;
  elsif e.kind = ACK then
    if !ack_valid | after(e.psn, ack) then
      ack := e.psn;
      ack_valid := true;
      retries := 0;
      pending := true;
    endif;
  elsif e.kind = NAK then
    if !ack_valid | after(minus_one(e.psn), ack) | NAK_MOVES_BACK then
      ack := minus_one(e.psn);
      ack_valid := true;
    endif;
    fail(CAUSE_NAK, e.synd, e.psn);
  elsif e.kind = RETRY then
    retries := retries + 1;
    if retries > e.limit then
      fail(CAUSE_RETRY, 0, e.psn);
    endif;
  else
    if ack_valid then
      fail(CAUSE_FORCED, 0, plus_one(ack));
    else
      fail(CAUSE_FORCED, 0, 0);
    endif;
  endif;
  spec_drain();
end;

-- HOST CHECKS

procedure complete(w: wr_t; s: status_t);
begin
  assert w = received "completion out of posting order or repeated";
  assert w < spec_done "completion before the specification allows it";
  assert s = spec_status[w] "status differs from the specification";
  if s = RETRY_EXCEEDED | s = REMOTE_NAK then
    failure_statuses := failure_statuses + 1;
  endif;
  if received > 0 then
    assert !(last_status != SUCCESS & s = SUCCESS) "SUCCESS after a failure or flush status";
  endif;
  last_status := s;
  received := received + 1;
end;

-- WALKER

rule "walker"
  pending
==>
var p: psn_t;
var s: status_t;
begin
  if head = posted then
    pending := false;
    return;
  endif;
  p := post_psn[head];
  if state = PAIR_READY & !(ack_valid & at_or_below(p, ack)) then
    pending := false;
    return;
  endif;

  if state = PAIR_READY then
    s := SUCCESS;
  elsif !given & ack_valid & at_or_below(p, ack) then
    s := SUCCESS;
  elsif !given then
    s := failure_status(cause);
    given := true;
  else
    s := FLUSH;
  endif;
  complete(head, s);
  head := head + 1;
end;

-- ERROR RECORD

rule "error record"
  err_count > 0
==>
var w: err_word_t;
begin
  w := err_queue[0];
  for i: 0..EVENTS-2 do
    err_queue[i] := err_queue[i + 1];
  endfor;
  undefine err_queue[EVENTS - 1];
  err_count := err_count - 1;

  if w.is_read then
    assert record_store = w.expected "read returned a record other than the one at its place in the event order";
    responses := responses + 1;
  else
    assert !record_store.valid "second error report for one pair";
    record_store := w.report;
  endif;
end;

-- QUIESCENCE

-- Only a finished pair may idle. A state with no rule enabled is reported as
-- a deadlock.
rule "idle"
  event_count = 0 & err_count = 0 & !pending
  & received = spec_done
==>
begin
end;

-- INVARIANTS

invariant "failure status given at most once"
  failure_statuses <= 1;

invariant "first failure stands"
  state = PAIR_ERROR -> (cause = fail_cause & ack_valid = fail_ack_valid
                    & (ack_valid -> ack = fail_ack));

invariant "dropped events counted"
  drops = spec_drops;

invariant "forced error gives no failure status"
  fail_cause = CAUSE_FORCED -> failure_statuses = 0;

invariant "an ERROR pair drains"
  (state = PAIR_ERROR & event_count = 0 & err_count = 0 & !pending)
  -> head = posted;

invariant "READY pair keeps only records above ack"
  (state = PAIR_READY & !pending & head < posted)
  -> !(ack_valid & at_or_below(post_psn[head], ack));
