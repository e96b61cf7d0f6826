const
  PAIRS: 2;                   -- both on context bank 0
  RECORDS: 4;                 -- record r in bank r % 2
  BANKS: 2;
  POSTS: 4;                   -- per run, so records are reused
  EVENTS: 2;
  EVICTIONS: 0;
  EVENT_DEPTH: 2;
  POST_DEPTH: 2;
  BUFFER_DEPTH: 2;
  JOB_DEPTH: 2;
  TURN: 2;                    -- stands for 64
  NONE: RECORDS;

  -- RULE SWITCHES
  STALLED_READ_YIELDS: true;  -- a stalled walker leaves its bank to the old-tail read
  WALKER_FORWARDS: true;      -- the walker sees its own last update before it lands
  FINAL_RECHECK: true;        -- the last update keeps pending if it was set during the walk
  UPDATE_BEFORE_POST: true;   -- the walker update is merged ahead of the publish step

type
  pair_t: 0..PAIRS-1;
  rec_t: 0..RECORDS-1;
  link_t: 0..RECORDS;         -- NONE is no record
  bank_t: 0..BANKS-1;
  seq_t: 0..POSTS-1;
  seq_count_t: 0..POSTS;
  psn_t: 0..POSTS;            -- PSN of a post is its sequence number plus one
  count_t: 0..RECORDS;
  status_t: enum { SUCCESS, FLUSH, REMOTE_NAK };
  kind_t: enum { ACK, NAK };
  stop_t: enum { GO, LAST, TURN_END, BLOCKED };

  word_t: record
    pair: pair_t;
    seq: seq_t;
    link: link_t;
    valid: boolean;
  end;

  context_t: record
    failed: boolean;
    head: link_t;
    tail: link_t;
    count: count_t;
    ack_valid: boolean;
    ack: psn_t;
    given: boolean;
  end;

  event_t: record
    kind: kind_t;
    pair: pair_t;
    psn: psn_t;
  end;

  post_t: record
    pair: pair_t;
    seq: seq_t;
  end;

  write_t: record
    rec: rec_t;
    word: word_t;
  end;

  job_t: record
    old_tail: rec_t;
    new_tail: rec_t;
    forward: boolean;
    word: word_t;             -- forwarded or read word of the old tail
    read_done: boolean;
  end;

  update_t: record
    rec: rec_t;
    complete: boolean;
    next: link_t;             -- valid link read, or NONE when the record was the tail
    status: status_t;
    stop: stop_t;
  end;

var
  -- CONTEXT BANK AND CACHE
  bank_context: array [pair_t] of context_t;
  cached: array [pair_t] of boolean;
  cache: array [pair_t] of context_t;
  filling: array [pair_t] of boolean;
  evictions: 0..EVICTIONS;
  pending: array [pair_t] of boolean;

  -- EVENT QUEUE
  events_sent: 0..EVENTS;
  event_queue: array [0..EVENT_DEPTH-1] of event_t;
  event_count: 0..EVENT_DEPTH;

  -- POST INGRESS
  posts_sent: seq_count_t;
  post_queue: array [0..POST_DEPTH-1] of post_t;
  post_count: 0..POST_DEPTH;
  ingress_busy: boolean;
  ingress_pair: pair_t;
  ingress_seq: seq_t;
  ingress_rec: rec_t;
  last_valid: boolean;          -- word of the last post published, kept for forwarding
  last_rec: rec_t;
  last_word: word_t;
  jobs: array [0..JOB_DEPTH-1] of job_t;
  job_count: 0..JOB_DEPTH;

  -- RECORD POOL
  free: array [rec_t] of boolean;
  sram: array [rec_t] of word_t;
  buffer: array [bank_t] of array [0..BUFFER_DEPTH-1] of write_t;
  buffer_count: array [bank_t] of 0..BUFFER_DEPTH;

  -- WALKER
  walker_busy: boolean;
  walker_pair: pair_t;
  walker_rec: link_t;
  walker_read: boolean;         -- data of walker_rec arrives this cycle
  walker_data: word_t;
  walker_stalled: boolean;
  walker_done: 0..TURN;
  rewalk: boolean;              -- pending was set for the walker's pair during its walk
  update_valid: boolean;
  update: update_t;
  round_robin: pair_t;

  -- GHOST
  next_seq: array [pair_t] of seq_count_t;      -- posts accepted per pair
  published: array [pair_t] of seq_count_t;
  completed: array [pair_t] of seq_count_t;
  spec_done: array [pair_t] of seq_count_t;
  spec_failed: array [pair_t] of boolean;
  spec_given: array [pair_t] of boolean;
  spec_status: array [pair_t] of array [seq_t] of status_t;
  owner_valid: array [rec_t] of boolean;
  owner: array [rec_t] of word_t;
  written: array [rec_t] of boolean;
  acked: array [pair_t] of psn_t;                -- highest ACK sent per pair
  quiet_tick: boolean;

-- HELPERS

function bank_of(r: rec_t): bank_t;
begin
  return r % BANKS;
end;

function psn_of(s: seq_t): psn_t;
begin
  return s + 1;
end;

function in_buffer(r: rec_t): boolean;
begin
  for i: 0..BUFFER_DEPTH-1 do
    if i < buffer_count[bank_of(r)] then
      if buffer[bank_of(r)][i].rec = r then return true; endif;
    endif;
  endfor;
  return false;
end;

function acknowledged(c: context_t; s: seq_t): boolean;
begin
  return c.ack_valid & psn_of(s) <= c.ack;
end;

function first_free(b: bank_t): link_t;
begin
  for r: rec_t do
    if bank_of(r) = b & free[r] then return r; endif;
  endfor;
  return NONE;
end;

procedure push_write(r: rec_t; w: word_t);
var b: bank_t;
begin
  b := bank_of(r);
  assert buffer_count[b] < BUFFER_DEPTH "write buffer overflow";
  buffer[b][buffer_count[b]].rec := r;
  buffer[b][buffer_count[b]].word := w;
  buffer_count[b] := buffer_count[b] + 1;
end;

procedure drain(b: bank_t);
var e: write_t;
begin
  e := buffer[b][0];
  for i: 0..BUFFER_DEPTH-2 do
    buffer[b][i] := buffer[b][i + 1];
  endfor;
  undefine buffer[b][BUFFER_DEPTH - 1];
  buffer_count[b] := buffer_count[b] - 1;

  assert owner_valid[e.rec] "write to a free record";
  assert owner[e.rec].pair = e.word.pair & owner[e.rec].seq = e.word.seq "write to a record of another request";
  sram[e.rec] := e.word;
  written[e.rec] := true;
end;

-- SPECIFICATION, EVERY COMPLETABLE RECORD AT ONCE

procedure spec_drain(p: pair_t);
var c: context_t;
begin
  c := cache[p];
  while spec_done[p] < published[p] do
    if !spec_failed[p] then
      if !acknowledged(c, spec_done[p]) then return; endif;
      spec_status[p][spec_done[p]] := SUCCESS;
    elsif !spec_given[p] & acknowledged(c, spec_done[p]) then
      spec_status[p][spec_done[p]] := SUCCESS;
    elsif !spec_given[p] then
      spec_status[p][spec_done[p]] := REMOTE_NAK;
      spec_given[p] := true;
    else
      spec_status[p][spec_done[p]] := FLUSH;
    endif;
    spec_done[p] := spec_done[p] + 1;
  endwhile;
end;

procedure check_completion(p: pair_t; w: word_t; s: status_t);
begin
  assert w.pair = p "completion of another pair's record";
  assert w.seq = completed[p] "completion out of posting order or repeated";
  assert w.seq < spec_done[p] "completion before the specification allows it";
  assert spec_status[p][w.seq] = s "status differs from the specification";
  completed[p] := completed[p] + 1;
end;

-- CACHE UPDATES

procedure set_pending(p: pair_t);
begin
  pending[p] := true;
  if (walker_busy | update_valid) & walker_pair = p then rewalk := true; endif;
end;

procedure apply_update();
var p: pair_t;
var c: context_t;
var r: rec_t;
begin
  p := walker_pair;
  c := cache[p];
  r := update.rec;

  if update.complete then
    if update.next = NONE & c.tail != r then
      -- A post published behind the record after it was read as the tail.
      -- Its link is not valid yet, so the record is read again.
      walker_rec := r;
      walker_stalled := true;
      walker_read := false;
      update_valid := false;
      undefine update;
      return;
    endif;

    check_completion(p, owner[r], update.status);
    if update.status = REMOTE_NAK then c.given := true; endif;
    c.count := c.count - 1;
    if update.next = NONE then
      c.head := NONE;
      undefine c.tail;
    else
      c.head := update.next;
    endif;
    assert !free[r] "record freed twice";
    free[r] := true;
    owner_valid[r] := false;
    undefine owner[r];
    written[r] := false;
    undefine sram[r];
  endif;

  if update.stop != GO then
    if update.stop != TURN_END & !(FINAL_RECHECK & rewalk) then
      pending[p] := false;
    endif;
    walker_busy := false;
    undefine walker_pair;
    walker_rec := NONE;
    walker_stalled := false;
    walker_done := 0;
    rewalk := false;
  endif;

  cache[p] := c;
  update_valid := false;
  undefine update;
end;

procedure apply_event(e: event_t);
var c: context_t;
begin
  c := cache[e.pair];
  if !c.failed then
    if e.kind = ACK then
      if !c.ack_valid | e.psn > c.ack then
        c.ack_valid := true;
        c.ack := e.psn;
        set_pending(e.pair);
      endif;
    else
      c.ack_valid := true;
      c.ack := e.psn - 1;
      c.failed := true;
      set_pending(e.pair);
      spec_failed[e.pair] := true;
    endif;
  endif;
  cache[e.pair] := c;
  spec_drain(e.pair);
end;

procedure publish();
var p: pair_t;
var c: context_t;
var n: rec_t;
var j: 0..JOB_DEPTH;
begin
  p := ingress_pair;
  c := cache[p];
  n := ingress_rec;

  if c.count = 0 then
    c.head := n;
  else
    j := job_count;
    jobs[j].old_tail := c.tail;
    jobs[j].new_tail := n;
    jobs[j].read_done := false;
    if last_valid & last_rec = c.tail then
      jobs[j].forward := true;
      jobs[j].word := last_word;
    else
      jobs[j].forward := false;
      undefine jobs[j].word;
    endif;
    job_count := j + 1;
  endif;
  c.tail := n;
  c.count := c.count + 1;
  if c.failed | acknowledged(c, ingress_seq) then
    set_pending(p);
  endif;
  cache[p] := c;

  last_valid := true;
  last_rec := n;
  last_word := sram[n];
  published[p] := published[p] + 1;
  spec_drain(p);

  ingress_busy := false;
  undefine ingress_pair;
  undefine ingress_seq;
  undefine ingress_rec;
end;

function quiet(): boolean;
begin
  return event_count = 0 & post_count = 0 & !ingress_busy & job_count = 0
         & !walker_busy & !update_valid
         & forall p: pair_t do completed[p] = spec_done[p] & !pending[p] endforall;
end;

-- START STATE

startstate "reset"
begin
  for p: pair_t do
    bank_context[p].failed := false;
    bank_context[p].head := NONE;
    undefine bank_context[p].tail;
    bank_context[p].count := 0;
    bank_context[p].ack_valid := false;
    undefine bank_context[p].ack;
    bank_context[p].given := false;
    cached[p] := false;
    undefine cache[p];
    filling[p] := false;
    pending[p] := false;
    next_seq[p] := 0;
    published[p] := 0;
    completed[p] := 0;
    spec_done[p] := 0;
    spec_failed[p] := false;
    spec_given[p] := false;
    undefine spec_status[p];
  endfor;
  evictions := 0;
  events_sent := 0;
  undefine event_queue;
  event_count := 0;
  posts_sent := 0;
  undefine post_queue;
  post_count := 0;
  ingress_busy := false;
  undefine ingress_pair;
  undefine ingress_seq;
  undefine ingress_rec;
  last_valid := false;
  undefine last_rec;
  undefine last_word;
  undefine jobs;
  job_count := 0;
  for r: rec_t do
    free[r] := true;
    owner_valid[r] := false;
    written[r] := false;
  endfor;
  undefine sram;
  undefine owner;
  undefine buffer;
  for b: bank_t do
    buffer_count[b] := 0;
  endfor;
  walker_busy := false;
  undefine walker_pair;
  walker_rec := NONE;
  walker_read := false;
  undefine walker_data;
  walker_stalled := false;
  walker_done := 0;
  rewalk := false;
  update_valid := false;
  undefine update;
  round_robin := 0;
  for p: pair_t do acked[p] := 0; endfor;
  quiet_tick := false;
end;

-- ONE CYCLE

-- Input choice e is no event (0), or ACK and NAK for each pair and PSN. A NAK
-- below an ACK sent earlier to its pair is not sent, because it can move ack
-- back, which the pair model covers.
-- Allocation takes the first free record of bank a, because the free list
-- keeps one index ready per bank.

ruleset event_in: 0..2*PAIRS*POSTS; post_in: 0..PAIRS; alloc_bank: bank_t; evict: 0..PAIRS do
rule "cycle"
  (event_in != 0 -> (events_sent < EVENTS & event_count < EVENT_DEPTH
                     & (event_in > PAIRS * POSTS
                        -> (event_in - 1) % POSTS >= acked[((event_in - 1) / POSTS) % PAIRS])))
  & (post_in != 0 -> (posts_sent < POSTS & post_count < POST_DEPTH))
  & (evict != 0 -> (evictions < EVICTIONS & cached[evict - 1]
                    & !((walker_busy | update_valid) & walker_pair = evict - 1)))
  & ((ingress_busy | post_count = 0 | first_free(alloc_bank) = NONE) -> alloc_bank = 0)
==>
var bank_used: array [bank_t] of boolean;
var context_bank_used: boolean;
var e: event_t;
var p: pair_t;
var c: context_t;
var r: rec_t;
var w: word_t;
var u: update_t;
var completable: boolean;
var is_tail: boolean;
var given: boolean;
var b: bank_t;
var issue: link_t;
var stalled_on: link_t;
var have_update: boolean;
var alloc: link_t;
var q: post_t;
begin
  have_update := false;
  for i: bank_t do bank_used[i] := false; endfor;
  context_bank_used := false;
  issue := NONE;

  -- FILLS FROM LAST CYCLE
  for q: pair_t do
    if filling[q] then
      cache[q] := bank_context[q];
      cached[q] := true;
      filling[q] := false;
    endif;
  endfor;

  -- EVICTION
  if evict != 0 then
    bank_context[evict - 1] := cache[evict - 1];
    cached[evict - 1] := false;
    undefine cache[evict - 1];
    evictions := evictions + 1;
    context_bank_used := true;
  endif;

  -- WALKER EVALUATION
  -- Uses the cache as registered at the start of the cycle.
  if walker_read then
    r := walker_rec;
    p := walker_pair;
    w := walker_data;
    c := cache[p];
    assert owner_valid[r] & written[r] "walker used a record that is free or not yet written";
    assert w.pair = owner[r].pair & w.seq = owner[r].seq "walker read a stale word";
    assert w.pair = p "walker reached another pair's record";

    given := c.given;
    if WALKER_FORWARDS & update_valid then
      if update.complete & update.status = REMOTE_NAK then given := true; endif;
    endif;
    assert c.count > 0 "walker read a record of an empty list";
    completable := c.failed | acknowledged(c, w.seq);
    is_tail := c.tail = r;
    walker_read := false;

    if !completable then
      u.rec := r;
      u.complete := false;
      undefine u.next;
      undefine u.status;
      u.stop := BLOCKED;
      have_update := true;
      if !is_tail & w.valid then issue := w.link; endif;
    elsif is_tail | w.valid then
      u.rec := r;
      u.complete := true;
      if is_tail then u.next := NONE; else u.next := w.link; endif;
      if !c.failed then
        u.status := SUCCESS;
      elsif !given & acknowledged(c, w.seq) then
        u.status := SUCCESS;
      elsif !given then
        u.status := REMOTE_NAK;
      else
        u.status := FLUSH;
      endif;
      if walker_done < TURN then walker_done := walker_done + 1; endif;
      have_update := true;
      if is_tail then
        u.stop := LAST;
      elsif walker_done = TURN & pending[1 - p] then
        u.stop := TURN_END;
      else
        u.stop := GO;
      endif;
      if !is_tail then
        issue := w.link;
        if u.stop = GO then walker_rec := w.link; endif;
      endif;
    else
      walker_stalled := true;
    endif;
  endif;

  -- CACHE MERGE
  -- The walker update of the previous cycle, one event and one post meet
  -- here, all on the cached context.
  if update_valid & UPDATE_BEFORE_POST then
    apply_update();
  endif;

  if event_count > 0 then
    e := event_queue[0];
    if cached[e.pair] then
      apply_event(e);
      for i: 0..EVENT_DEPTH-2 do
        event_queue[i] := event_queue[i + 1];
      endfor;
      undefine event_queue[EVENT_DEPTH - 1];
      event_count := event_count - 1;
    elsif !context_bank_used & !filling[e.pair] then
      filling[e.pair] := true;
      context_bank_used := true;
    endif;
  endif;

  if ingress_busy then
    if written[ingress_rec] & !in_buffer(ingress_rec) & job_count < JOB_DEPTH then
      if cached[ingress_pair] then
        publish();
      elsif !context_bank_used & !filling[ingress_pair] then
        filling[ingress_pair] := true;
        context_bank_used := true;
      endif;
    endif;
  endif;

  if update_valid & !UPDATE_BEFORE_POST then
    apply_update();
  endif;

  -- NEW WALKER UPDATE
  if have_update then
    update := u;
    update_valid := true;
  endif;

  -- WALKER START
  -- The walker starts only after its last update is in the cache.
  if !walker_busy & !update_valid then
    for k: 0..PAIRS-1 do
      p := (round_robin + k) % PAIRS;
      if !walker_busy & pending[p] then
        if cached[p] then
          walker_busy := true;
          walker_pair := p;
          walker_done := 0;
          rewalk := false;
          round_robin := (p + 1) % PAIRS;
          if cache[p].count = 0 then
            pending[p] := false;
            walker_busy := false;
            undefine walker_pair;
          else
            walker_rec := cache[p].head;
            issue := cache[p].head;
          endif;
        elsif !context_bank_used & !filling[p] then
          filling[p] := true;
          context_bank_used := true;
        endif;
      endif;
    endfor;
  endif;

  -- RECORD BANKS
  -- A full buffer, or the write that a stalled walker waits for, takes the
  -- bank ahead of walker reads.
  stalled_on := NONE;
  if walker_busy & walker_stalled & !update_valid then stalled_on := walker_rec; endif;
  for i: bank_t do
    if buffer_count[i] = BUFFER_DEPTH then
      drain(i);
      bank_used[i] := true;
    elsif stalled_on != NONE then
      if bank_of(stalled_on) = i & in_buffer(stalled_on) then
        drain(i);
        bank_used[i] := true;
      endif;
    endif;
  endfor;

  if issue != NONE then
    if !bank_used[bank_of(issue)] & walker_busy & !walker_stalled then
      bank_used[bank_of(issue)] := true;
      if walker_rec = issue then
        walker_data := sram[issue];
        walker_read := true;
      endif;
    elsif walker_busy & walker_rec = issue then
      walker_stalled := true;
    endif;
  endif;

  if stalled_on != NONE & !walker_read then
    b := bank_of(stalled_on);
    if !bank_used[b] then
      if !STALLED_READ_YIELDS | !(job_count > 0 & jobs[0].old_tail = stalled_on & !jobs[0].forward & !jobs[0].read_done) then
        bank_used[b] := true;
        walker_data := sram[stalled_on];
        walker_read := true;
        walker_stalled := false;
      endif;
    endif;
  endif;

  -- OLD TAIL LINK UPDATE
  if job_count > 0 then
    b := bank_of(jobs[0].old_tail);
    if jobs[0].forward | jobs[0].read_done then
      if buffer_count[b] < BUFFER_DEPTH then
        w := jobs[0].word;
        w.link := jobs[0].new_tail;
        w.valid := true;
        push_write(jobs[0].old_tail, w);
        for i: 0..JOB_DEPTH-2 do
          jobs[i] := jobs[i + 1];
        endfor;
        undefine jobs[JOB_DEPTH - 1];
        job_count := job_count - 1;
      endif;
    elsif !bank_used[b] then
      bank_used[b] := true;
      assert owner_valid[jobs[0].old_tail] & written[jobs[0].old_tail] "old-tail read of a free or unwritten record";
      jobs[0].word := sram[jobs[0].old_tail];
      jobs[0].read_done := true;
    endif;
  endif;

  for i: bank_t do
    if !bank_used[i] & buffer_count[i] > 0 then
      drain(i);
      bank_used[i] := true;
    endif;
  endfor;

  -- POST ALLOCATION
  -- Takes a free record and queues its first word in one cycle.
  alloc := first_free(alloc_bank);
  if !ingress_busy & post_count > 0 & alloc != NONE & buffer_count[alloc_bank] < BUFFER_DEPTH then
    q := post_queue[0];
    p := q.pair;
    for i: 0..POST_DEPTH-2 do
      post_queue[i] := post_queue[i + 1];
    endfor;
    undefine post_queue[POST_DEPTH - 1];
    post_count := post_count - 1;
    ingress_busy := true;
    ingress_pair := p;
    ingress_seq := q.seq;
    ingress_rec := alloc;
    free[alloc] := false;
    owner_valid[alloc] := true;
    owner[alloc].pair := p;
    owner[alloc].seq := ingress_seq;
    owner[alloc].link := NONE;
    owner[alloc].valid := false;
    push_write(alloc, owner[alloc]);
    if last_valid & last_rec = alloc then last_valid := false; endif;
  endif;

  -- INPUTS
  if event_in != 0 then
    e.pair := ((event_in - 1) / POSTS) % PAIRS;
    e.psn := (event_in - 1) % POSTS + 1;
    if event_in <= PAIRS * POSTS then
      e.kind := ACK;
      if e.psn > acked[e.pair] then acked[e.pair] := e.psn; endif;
    else
      e.kind := NAK;
    endif;
    event_queue[event_count] := e;
    event_count := event_count + 1;
    events_sent := events_sent + 1;
  endif;
  if post_in != 0 then
    post_queue[post_count].pair := post_in - 1;
    post_queue[post_count].seq := next_seq[post_in - 1];
    post_count := post_count + 1;
    next_seq[post_in - 1] := next_seq[post_in - 1] + 1;
    posts_sent := posts_sent + 1;
  endif;

  -- A quiet slice toggles this bit, so that only a stuck slice repeats its
  -- own state, which the checker reports as a deadlock.
  if quiet() then quiet_tick := !quiet_tick; endif;
end;
end;

-- INVARIANTS

invariant "records accounted"
  forall r: rec_t do free[r] = !owner_valid[r] endforall;

invariant "quiet slice has completed everything it must"
  (event_count = 0 & post_count = 0 & !ingress_busy & job_count = 0
   & !walker_busy & !update_valid
   & forall p: pair_t do !pending[p] endforall)
  -> forall p: pair_t do completed[p] = spec_done[p] endforall;
