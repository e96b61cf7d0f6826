Protocol models
===============

The error-state and flush protocol is checked in two Murphi models ahead of the slice RTL. The pair model follows one queue pair through posts, events, the walker and the error record at message level. The pipeline model follows one slice cycle by cycle, with the context cache and bank, post ingress, the record pool and the walker. Both are checked with Rumur. A Python reference model of the whole block, written from the Interface of pecan-qpe, gives the expected completion words for the testbench.

The models follow the Interface of pecan-qpe, sections "Queue pair state" and "Completion status", and the plan, section "Slice pipeline". Where these were silent we made a choice, and it is listed under Decisions. The rules below are what the slice RTL must follow. Each counterexample is also a directed case in ``tests/cases/``.

Rules for the RTL
-----------------

The rules M1 to M5 come from the pair model, P1 to P6 from the pipeline model. P1, P2 and P3 change or add to the plan.

====  ==========================================================================================  ================
rule  statement                                                                                   found or checked
====  ==========================================================================================  ================
M1    A post sets its pair's pending bit when the pair is in ERROR or the post's PSN is at or      pair model
      below a valid ``ack``. Without it an ERROR pair keeps records that never complete.
M2    The flag "failure status given" is kept per pair in the context word and is owned by the    pair model
      walker. The 63-bit word of the plan has no room for it, so the context word is 64 bits.
M3    Events on an ERROR pair change nothing in the context, including ``ack`` and the retry      pair model
      count, and each is counted in the dropped-event counter. ``CFG_READ_ERROR`` is never
      dropped.
M4    A pair sends exactly one error report, at the event that fails it. Read requests use the    pair model
      same ``err_`` channel in order behind it.
M5    A NAK moves ``ack`` only forward. A NAK whose ``psn - 1`` is at or below the stored          pair model, C1
      ``ack`` leaves it where it is, so a record once at or below ``ack`` completes with
      SUCCESS whenever the walker reaches it.
P1    The walker decides the status of a record with its own copy of the "failure status given"   pipeline model,
      flag, which includes the update that it has not yet written to the cache. The cached flag   C2
      lags one cycle, and the next record would take the failure status a second time.
P2    The walker's last update of a walk clears the pending bit only if no event or post set      pipeline model,
      that pair's pending bit while the walker held the pair (from its start to its last          C3
      update). Otherwise the bit stays set and the pair is walked again. Without this, an ACK
      that lands while the walker judges a record against the old ``ack`` is lost.
P3    While the walker is stalled on a record whose link is not yet valid, the old-tail read of   pipeline model,
      post ingress step 4 for that record takes the bank ahead of the walker's re-read, in the    C4
      same way as the link write. Otherwise the walker re-reads every cycle, the old-tail read
      never gets the bank, and the slice deadlocks.
P4    The walker completes and frees a record in one update. It does so only when the record's    pipeline model
      link was read valid, or when the cache still shows the record as the tail at that update.
      Otherwise the update is dropped, and the walker reads the record again and waits for its
      link. Freeing on a stale tail compare corrupts the list.
P5    The walker update and the publish step of a post meet on the cached context in one cycle    pipeline model
      in a fixed order, and the second sees the first. We merge the walker update first, so the
      post sees an empty list when the walker has just freed the tail. The other order is also
      safe, because the walker then sees the new tail and keeps the record.
P6    The walker starts only after its last update is in the cache, and it starts from the        pipeline model
      cached head (row R5 of the design review).
====  ==========================================================================================  ================

Pair model
----------

The model (``model/murphi/qpe_pair.m``) holds one pair and these actors:

- the host, which posts records with a PSN each and checks every completion,
- the transport and decoder, which send ``ACK``, ``NAK``, ``RETRY``, ``CFG_FORCE_ERROR`` and ``CFG_READ_ERROR`` through a two-entry event queue, each stamped with the retry limit in force, and change the limit between events,
- the acknowledge tracker, which applies one event at a time to the context,
- the walker, which completes the head record while the pending bit is set and clears the bit when the head cannot complete,
- the error record, which takes reports and answers reads from the ``err_`` channel.

Beside the actors, the model keeps a copy of the specification that completes every record as soon as the rules of "Completion status" allow. Every completion from the walker is compared with it. The model checks that:

- every record completes exactly once and in posting order,
- its status equals the status that the specification gives at the earliest moment it could complete,
- the failure status is given at most once, and never after a forced error,
- ``ack``, the cause and the retry count do not change after the failure,
- no SUCCESS follows a FLUSH or failure status,
- the error record is written once, and every read returns the record as it stood when the read passed the tracker,
- the dropped-event count equals the number of events sent to the pair in ERROR,
- when nothing is in flight, an ERROR pair has no records left, and a READY pair has none left at or below ``ack``,
- no state other than a finished one stops making progress (deadlock).

The model has 3 posts, 4 events or limit changes, retry limits 0 and 1 (1 stands for the reset value of 7) and syndromes 0 and 1. PSNs are 3-bit serial numbers with a window of 4. Every PSN lies in 6, 7, 0, 1, so compares cross the wrap, and NAK PSNs lie in 7, 0, 1, so that ``psn - 1`` stays in that range.

It leaves out the pipeline (the walker moves one record in one atomic step), PSNs more than a quarter of the space apart, retry limits 2 to 7, and the counter and response formats, which the reference model covers.

Pipeline model
--------------

The model (``model/murphi/qpe_slice.m``) has one rule, which is one ``core_clk`` cycle of one slice. In each cycle the environment may offer one event (``ACK`` or ``NAK`` for either pair, any PSN) and one post (either pair), and may evict one cache entry that the walker does not hold. The units are the ones of the plan:

- the context bank with one access per cycle (a fill or a write-back), and the context cache, which applies the walker update of the previous cycle, one event and one publish step in one cycle,
- a two-entry event queue, which applies an event when its pair is cached and asks for a fill otherwise,
- post ingress with a two-entry queue and the four steps: take the first free record of a bank and queue its word with link valid clear, publish once the word is in the SRAM, and queue the old-tail link update, which forwards the last published word when that record is the old tail and reads the old tail otherwise,
- the record pool, with a free bit per record and a two-entry write buffer per bank,
- the walker, which reads one record per cycle, selects the link, compares with the cached tail and issues the next read in the same cycle, stalls on a non-tail record with link valid clear, writes its update one cycle after the read data, and ends a turn after 2 records when the other pair is pending.

Each record bank takes one access per cycle, in this order of priority: a full write buffer drains, the write that the stalled walker waits for drains, the walker reads, the old-tail read, and then the oldest buffered write. Context fills serve events first, then posts, then the walker.

The model checks that:

- every record completes exactly once, in posting order, with the status that the specification gives (the same copy of the specification as in the pair model),
- no buffered write lands in a free record or in a record that was given to another request,
- neither the walker nor the old-tail read uses a record that is free or whose first word is not yet in the SRAM, and the walker never reads another pair's record,
- a record is never freed twice, and the free bits agree with the record owners,
- a slice with no work left has completed every record that the specification completes,
- no state other than a quiet one repeats itself on every input (deadlock).

The main run has two pairs on one context bank, four records in two banks, 4 posts and 2 events. A second run has 3 posts and one eviction, so that a pair is written back and filled again while the other works. Records are reused in both, because a freed record goes back to the front of the free list.

It leaves out:

- retries and forced errors, which reach the pipeline as the same ERROR transition as a NAK,
- PSN wrap (the pair model covers it) and NAKs below an ACK already sent to the pair (M5),
- the 8-cycle age limit of cache fills, the context clear after reset, and the completion formatter with its credits,
- the link and wr_id banks as separate macros. One bank holds both words of a record, which gives the walker and post ingress more conflicts than the real banks.

The cache holds both pairs, so a miss comes only from the first access or an eviction. Turns of 64 records are modelled as turns of 2.

The model has four switches. Three of them (``WALKER_FORWARDS``, ``FINAL_RECHECK``, ``STALLED_READ_YIELDS``) select rules P1, P2 and P3, and the fourth (``UPDATE_BEFORE_POST``) selects the merge order of P5. Each of P1 to P3 was found by running with its switch set the way the plan reads.

Slice RTL beyond the models
---------------------------

The pipeline model follows the pipeline of the plan. The slice RTL departs from it in these points, and neither model covers them:

- An event can put its pair straight into the walker's next slot, already pinned, and an idle walker starts on any event to a pair with records, before the PSN compare.
- Pending bits are set and cleared one edge late.
- Post and walker fill requests come from flops, one cycle late.
- The walker's copy of the pair's state and ``ack`` lags the cache by one cycle. Because ``ack`` only moves forward (M5), the lag can end a walk early but cannot change a status.
- The walker decides between completing and stalling at the record read, not at its update.
- A turn of 64 records ends only when the next pair is already pinned in the cache.
- Post ingress prefetches the context of the next post through the post fill request.
- Step 4 forwards the link words of the last eight published posts, not only the last one. Otherwise it reads the old tail, at most once every two cycles.
- The free list never offers the bank of an old-tail write pushed in the same cycle.
- The context cache keeps two ways free, keeps the ways of pending pairs unless a walker fill is waiting or a post fill has waited 8 cycles, and evicts ways that were not recently used. The model evicts any way the walker does not hold, at the choice of the environment.

Only the testbench exercises these points. The runs that press on them most are ``races_order`` (two ACKs in consecutive cycles, the walker's pick swept against an ACK over 40 cycles, turns of 64 records), ``races_flow`` (the cases C1 to C4 with their timing swept over a few cycles), ``rates`` and ``flush``. No model or proof checks them, and a timing that no run produces is not checked.

Results
-------

``make -C model model`` runs the models that must pass, and ``make -C model counterexamples`` reruns each counterexample and passes only when the checker stops on an error. The runs use two threads. The traces of the counterexample runs can differ between runs, because the threads share the search.

=====================================  ==========  ============  ======  =======
run                                    states      rules fired   time    result
=====================================  ==========  ============  ======  =======
pair                                   28,865,277  116,310,330   177 s   pass
slice (4 posts, 2 events)              5,660,366   14,437,510    128 s   pass
slice_eviction (3 posts, 1 eviction)   3,823,550   9,419,618     73 s    pass
slice with the post merged first       6,731,026   16,730,350    160 s   pass
c1_nak_below_ack                       5,090       8,227         0 s     error
c2_failure_status_twice                42,489      84,764        1 s     error
c3_ack_during_walk                     300,380     687,811       5 s     error
c4_stalled_walker_old_tail             539,037     1,242,509     10 s    error
pending_on_error_post                  102,064     201,204       0 s     error
free_after_late_publish                42,692      83,272        0 s     error
=====================================  ==========  ============  ======  =======

The last two are bad designs that we ran to see the checks fail. ``pending_on_error_post`` drops the ERROR condition of M1 and stops on "an ERROR pair drains". ``free_after_late_publish`` frees a record on the stale tail compare of P4 and stops on an undefined tail in the cached context. The run with the post merged first is ``make -C model merge_order``.

Counterexamples
---------------

C1, NAK below the stored ack (``tests/cases/c1_nak_below_ack.txt``). Under the first rule a NAK always set ``ack`` to ``psn - 1``. In 3-bit PSNs: a post with PSN 7, ``ACK 0`` (after 7 across the wrap), then ``NAK 7``, so ``ack`` moved back to 6. The walker then gave the record REMOTE_NAK, while a walker that ran between the two events gave SUCCESS. In 24-bit PSNs, a record with PSN 20, ``ACK 20`` and then ``NAK 20`` one cycle later. The interface now lets a NAK only advance ``ack`` (rule M5), and ``make -C model counterexamples`` keeps the first rule as the run ``c1_nak_below_ack``, which must still fail.

C2, failure status given twice (``tests/cases/c2_failure_status_twice.txt``). A pair holds two records with PSNs 1 and 2, and ``NAK 1`` sets ``ack`` to 0. The walker gives the first record REMOTE_NAK. In the next cycle it judges the second record while the cached flag is still clear, and gives REMOTE_NAK again instead of FLUSH. Rule P1.

C3, ACK lost during a walk (``tests/cases/c3_ack_during_walk.txt``). A pair holds records with PSNs 1 and 2. ``ACK 1`` starts the walker, which completes the first record. In the cycle in which the walker judges the second record against ``ack`` 1, ``ACK 2`` lands in the cache and sets the pending bit, which is already set. The walker's last update then clears the bit, and the second record never completes. Rule P2.

C4, stalled walker against the old-tail read (``tests/cases/c4_stalled_walker_old_tail.txt``). Pair 1 posts record 1, pair 0 posts record 0, and pair 1 posts record 2. Because another post was published in between, the link update of record 1 cannot be forwarded and must read record 1. A NAK to pair 1 lands in the cycle of the publish step. The walker starts at record 1, finds its link not yet valid and re-reads it every cycle with priority, so the old-tail read never gets the bank. Rule P3.

Case files
----------

A case file lists operations in the order in which they take effect, one a line, with ``key=value`` fields. Numbers are decimal or ``0x`` hexadecimal, and lines starting with ``#`` are comments.

==========  ===========================================  ============================================
verb        fields                                       meaning
==========  ===========================================  ============================================
post        ``pair``, ``psn``, ``wr_id``, ``opcode``     doorbell post (``opcode`` is 0 if left out)
ack         ``pair``, ``psn``                            ``ACK`` event
nak         ``pair``, ``psn``, ``synd``                  ``NAK`` event
retry       ``pair``, ``psn``                            ``RETRY`` event
limit       ``value``                                    ``CFG_RETRY_LIMIT`` event
force       ``pair``                                     ``CFG_FORCE_ERROR`` event
read        ``pair``                                     ``CFG_READ_ERROR`` event
counters                                                 ``CFG_READ_COUNTERS`` event
expect      ``pair``, ``wr_id``, ``status``              next completion of that pair
==========  ===========================================  ============================================

The ``expect`` lines of one pair are in completion order, and a pair with no ``expect`` line must not complete anything. A status written as ``SUCCESS|REMOTE_NAK`` means that either is correct. The cases give the order of operations but not their timing. The comment at the top of each case says which timing the directed run must produce, and the testbench should sweep the gaps between operations over a few cycles.

Reference model
---------------

``model/qpe_ref.py`` models the block at transaction level from the Interface of pecan-qpe alone. Its input is the list of operations as they take effect, each an event word (``evt_data``) or a post word (``db_data``). It keeps the 2,048 pairs with their lists, ``ack``, retry count, cause and error record, the retry limit, the per-slice dropped-event counters and the unknown-type counter. Its output is the completion words of each lane in order, and the response words in the order of their events, all in the formats of the interface.

Every record completes as soon as the completion rules allow. A walker in the RTL can be later, which matters only in the case of M5, where the reference model gives SUCCESS. Completions of different pairs on one lane, and responses against completions on lane 0, are in an order that the interface leaves free, so a testbench must compare them per pair. Two ``CFG_READ_ERROR`` responses for pairs of one slice keep their order.

Resets, credits, ``evt_ready`` and the doorbell FIFO are not modelled.

``tests/test_ref_model.py`` checks the model on the examples of "Completion status", the retry limit rules (limits 0, 3 and 7, and a new limit applying only to later events), the first failure standing, forced errors, serial compares across the wrap and at exactly half the space, the counter and response formats bit by bit, saturation of the counters, and every case file. It runs in under a second. To see the tests fail, we ran them against copies of the model with single faults (NAK setting ``ack`` to ``psn``, a window one too wide, SUCCESS after the failure status, a shifted opcode or syndrome field, a 4-bit limit field), and each copy failed at least one test.

Decisions
---------

- A NAK moves ``ack`` only forward (M5), which makes C1 deterministic.
- Completions are emitted at the walker update, together with the count, the head and the freeing of the record, so a dropped update (P4) emits nothing.
- The walker issues the next read before the PSN compare of a retirement walk is known, and discards that read when the walk stops. The stop decision therefore lags one cycle, as the plan allows.
- P2 is modelled as a flag set whenever the pending bit of the walker's pair is set during the walk. Re-evaluating the head at the last update would also work, but the context has no PSN of the head record, so it would cost a record read.
- Forwarding for step 4 uses the word of the last published post. It applies when that record is the pair's old tail, which is how we read "the previous post to the pair is still in flight".
- Allocation takes the first free record of either bank, chosen by the environment, as a stand-in for "prefers a bank with no queued write".
- Fill priority among posts and the walker is not in the plan. The model serves posts ahead of the walker and leaves out the age limit, because every run has a bounded number of inputs.
- The retry limit in the pair model is 0 or 1. Larger limits only add retries before the same failure, and the 4-bit count at limit 7 is checked in the reference model.
