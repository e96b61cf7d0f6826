Design plan of pecan-qpe
========================

pecan-qpe is the queue-pair error-state and flush unit of one 800G scale-up port of the NIC. It serves 2,048 queue pairs. For every pair it tracks acknowledgements, retries and remote NAKs, moves the pair to ERROR on a failure, and completes every posted work request exactly once, in posting order per pair. A pair in ERROR has its whole list flushed while the other pairs keep running.

The block is built as four identical hardened slices (``qpe_slice``, placed as ``u_slice0`` to ``u_slice3``) under a common top (``qpe_top``). Slice ``s`` owns the 512 pairs whose queue-pair bits [1:0] equal ``s``. The top decodes the event stream, carries doorbell posts across from the host clock, steers both to the slices, keeps the per-pair error record and drives four completion lanes. The process is ASAP7 with LVT and RVT cells only. ``core_clk`` runs at 835 MHz.

Ports, word formats and the outcome of every request are specified in *Interface of pecan-qpe*. This plan covers what is behind the ports. Where the two differ, the interface holds.

Units and memories
------------------

The design contains 43 SRAM macros, all behind the wrappers in ``rtl/lib``. The first estimate was about 22,000 cells per slice and 10,000 in the top. Synthesis gives 32,255 cells per slice and 6,468 of the top's own, and placement 34,992 and 8,630 standard cells (runs slice-rt-8 and top-rt-12). ``RECORDS``, the number of records per slice, stays at 1,024. At 512 the slice comes nearer the estimate, but posts to one pair fall to 0.78 per cycle on two link banks. The run record *Sizing parameter RECORDS* gives the figures.

=============  ======================  =========  =================================================================
memory         macro                   count      content
=============  ======================  =========  =================================================================
context        ``fakeram_256x64``      2 a slice  one word per pair, bank chosen by local pair bit 0 (queue-pair bit 2)
wr_id          ``fakeram_256x64``      4 a slice  64-bit wr_id of each record
link           ``fakeram_256x64``      4 a slice  link (10), link valid (1), PSN (24), opcode (8)
doorbell FIFO  ``fakeregfile_128x64``  2          128 posts of 128 bits, written on ``db_clk``, read on ``core_clk``
error record   ``fakeram7_2048x39``    1          valid, cause, retry count, syndrome and failing PSN per pair
=============  ======================  =========  =================================================================

Records are interleaved on their low bits, so that allocation can spread them over the banks. Record ``r`` sits in bank ``r[1:0]`` at address ``r[9:2]`` (at 512 records, bank ``r[0]`` and address ``r[8:1]``). Every bank is therefore 256 deep. The record banks are never cleared, because each record is written with its link valid bit clear before any list points to it.

Each slice contains these units, from west to east:

- event queue and acknowledge tracker (16 entries, 16-bit dropped-event counter)
- context store (two banks behind an 8-entry write-back cache)
- post ingress (4-entry queue)
- record pool with its free list and per-bank write buffers
- walker, used by both retirement and flush
- completion formatter (4-entry queue, lane credit count)

The top contains a west column (event registers, configuration decoder, retry-limit register, steering, doorbell FIFO, error record and its arbiter, response queue, reset synchronizers, memory-clear sequencer) and an east column (lane and credit registers).

Data flow
---------

Events enter at the west pins and are registered in the west column. The decoder handles ``CFG_RETRY_LIMIT`` and ``CFG_READ_COUNTERS`` itself, counts unknown types, and stamps the current retry limit into every other event. A new limit therefore applies exactly to the events decoded after it. The event is then steered on pair bits [1:0] to its slice as a 48-bit slice event word.

Posts are written into the doorbell FIFO on ``db_clk`` and read out on ``core_clk``. A post leaves the FIFO only when its slice shows ``post_ready``, so posts block in order. Each entry read returns one ``db_credit`` pulse on the ``db_clk`` side.

In the slice, every event is one update of its pair's context. Records that complete are read by the walker and passed to the formatter, which drives the slice's lane through the top's east column registers. Error reports and ``CFG_READ_ERROR`` requests leave the slice on ``err_``. The top's round-robin arbiter writes reports into the error record and answers reads through the response queue, which enters slice 0 on ``rsp_`` and goes out on lane 0 beside slice 0's completions.

Slice pipeline
--------------

Event queue and acknowledge tracker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Events wait in a 16-entry queue and are never dropped there. Each event is one update of its pair's context in the cache.

- ``ACK`` stores the acknowledged PSN and clears the retry count when it advances. It marks the pair for retirement only if it advances and the list is not empty.
- ``NAK``, ``CFG_FORCE_ERROR`` and retry exhaustion set ERROR and the cause, mark the pair for flushing and send one error report to the top.
- ``CFG_READ_ERROR`` takes the same path as an error report, so the read is ordered behind every earlier error of its pair.
- ``RETRY`` raises the retry count and fails the pair when the count exceeds the limit stamped in the event.
- ``ACK``, ``NAK``, ``RETRY`` and ``CFG_FORCE_ERROR`` to a pair already in ERROR change nothing and raise the dropped-event counter.

Context word
~~~~~~~~~~~~

Each pair has one 64-bit context word. Every field has one owner, so that the cache can merge updates from several sources in one cycle.

======================  ====  ================================
field                   bits  owner
======================  ====  ================================
state                   1     events
failure cause           2     events
head                    10    walker (posts for an empty list)
tail                    10    posts
outstanding count       11    posts add, walker subtracts
retry count             4     events
acknowledged PSN        24    events
acknowledged valid      1     events
failure status given    1     walker, always bit 63
======================  ====  ================================

The count reaches 1,024, so it needs 11 bits. The retry count is 4 bits because a 3-bit count could never exceed a limit of 7. The order of the other fields is set in the RTL.

Context cache
~~~~~~~~~~~~~

The two context banks sit behind an 8-entry write-back cache in flops. The cache is the forwarding path. In one cycle it applies one event, one post and one walker update, including several updates to the same pair. The banks see only fills and write-backs, one access per bank per edge, so a busy pair costs no bank access at all.

- The walker's current pair and its next pair are pinned until their updates are in the cache.
- Fills serve a post or walker request that has waited 8 cycles first, then the event at the queue head, then an early fill for the event behind it, then posts, then the walker.
- Two ways are kept free. A victim is chosen among the ways that are not recently used, and the ways of pending pairs are kept unless a walker fill is waiting or a post fill has waited 8 cycles.
- A victim is proposed one cycle ahead and evicted if nothing meets it in the next cycle. The way proposed in one cycle is left out of the next proposal, since it is then either evicted or in use, so a way can be evicted in every cycle.
- After a core reset the banks are cleared (256 cycles) before the first fill.

Post ingress
~~~~~~~~~~~~

Each post goes through four steps:

1. A free record N is taken.
2. N's wr_id word and its link word (link valid clear) are written.
3. Once both writes are in the SRAM, the context is updated in one step: tail N, count plus one, head N if the list was empty, and the pending bit if the pair is in ERROR or N's PSN is already acknowledged.
4. If the list held an old tail T, T's link word is read, and written back with link N and link valid set.

The link words of the last eight published posts are kept, and step 4 takes T's word from them when T is one of those posts, the latest if a freed record was published twice. Otherwise T is read, at most once every two cycles. The SRAM has no write mask, which is why step 4 reads T before writing it.

Spread posts almost always miss the cache, and one fill after another would cost about three cycles a post. Post ingress therefore asks for a post's context while its words are written, and for the context of the post behind it once the first is in the cache. Both use the one post fill request, so the fill order sees no new client.

Publishing in one step matters. A post that wrote its tail from a stale read could lose an ERROR update, and a post published in two passes could link a record that the walker had already freed.

Record pool and free list
~~~~~~~~~~~~~~~~~~~~~~~~~

The free list is a bitmap per bank (1,024 flops in all) with a find-first per bank that keeps two free indices ready. Allocation takes only banks with room in both write buffers, prefers a bank with no queued write, and never offers the bank of an old-tail update pushed in the same cycle. Record writes wait in a two-entry write buffer per bank. Walker reads have priority, except that a full buffer, or the link write that a stalled walker waits for, takes its bank for one cycle.

A record is freed only after its link has been read valid, or when the cache shows that it is still the tail at the walker's update. A post therefore never writes a freed record.

Walker
~~~~~~

One walker serves both retirement and flush. A pending bitmap (512 flops) and a round-robin pick choose the next pair. The pick takes the pairs of the pointer's 32-pair group above the pointer first, then the groups above it, and wraps to the lowest group, so every pending pair gets its turn of at most 64 records in each round. A pair that the walker holds can still be pending, because its own events set it again. A pick that finds only such pairs in its group comes up empty, and that group is passed over until the next pair is picked, so a busy pair never keeps the pick from reaching the groups after it. An idle walker starts directly on an event to a pair with records, before the PSN compare, and an event can also put its pair straight into the walker's next slot, with its context already pinned. While the bitmap holds a pending pair, or a pair is being set in it, the walker takes at most one event's pair in this way between two picks, and other events set their pairs pending. Without the direct pair the short-list flush below took 1,538 cycles, because each pair picked from the bitmap must have its context filled again. The walker starts from the head in the cache and counts as busy until its last update is in the cache.

The next-record fetch is a one-cycle loop. It selects the link of the bank just read, compares the current record with the tail and drives the next address. The chip enable goes only to the bank of the next record (decoded from bits [1:0] of ``issue_record`` in the walker), so each record costs one link read and one wr_id read, and the other banks stay free for posts. A record that is not the tail and whose link valid is clear stalls the walker until its link write lands.

On a READY pair the walker retires from the head while the record's PSN is at or below the acknowledged PSN. The stop decision comes one cycle after the read, so one extra read is discarded per turn.

On an ERROR pair the walker goes to the tail and gives each record its status:

- While bit 63 is clear, a record at or below the acknowledged PSN (valid) completes with SUCCESS.
- The first record that is not takes RETRY_EXCEEDED, REMOTE_NAK or, for a forced error, FLUSH, and bit 63 is set.
- While bit 63 is set, every record takes FLUSH without a PSN compare.

Bit 63 is kept in the context rather than in the walker, because a turn can end after 64 records and the pair resumes later. A pair leaves ERROR only at a core reset, so the flag is cleared only by the context clear.

When other pairs are pending, a turn ends after 64 records, but only once the next pair is pinned in the cache. During a turn the walker prefetches the next pending pair's context and head, and goes from one pair's tail to the next pair's head without a bubble. The tail is known before the read, so the change of pair costs no extra read. With no other pair pending the walk runs on without a break.

Completion formatter
~~~~~~~~~~~~~~~~~~~~

The formatter builds the lane word from the walker's output and, in slice 0, merges the responses entering on ``rsp_``. It keeps the lane's credit count (zero after a core reset, at most 63), sends at most one word per cycle and holds a 4-entry queue.

Clocks and modes
----------------

==============  =========  ==========  ======================  ==================  ==========================================
clock           frequency  period      setup uncertainty       hold uncertainty    logic
==============  =========  ==========  ======================  ==================  ==========================================
``core_clk``    835 MHz    1,197.6 ps  36 ps                   8 ps                slices, top except the FIFO write side
``db_clk``      625 MHz    1,600 ps    48 ps                   8 ps                FIFO write side, credit counter, ``db_`` ports
==============  =========  ==========  ======================  ==================  ==========================================

The two clocks are asynchronous and cross only in the doorbell FIFO. Its Gray pointers pass through ``qpe_sync`` in each direction. Each pointer bus is bounded by a ``set_max_delay`` of one ``core_clk`` period, the shorter of the two, so that at most one of its bits is changing when the other side samples it. The reset synchronizers are the only other crossings.

There are two modes. In ``func`` both clocks run at speed. In ``shift`` both clocks run at 100 MHz with ``scan_en`` high, which also enables every clock gate.

Resets
------

Internal resets are synchronous, because the ASAP7 scan flops have no asynchronous reset. Each reset pin enters a ``qpe_sync`` in every clock domain it clears, and the internal reset follows the pin two edges later. ``evt_ready`` falls at the same edge as the internal core reset. Each slice takes the core reset from a register of its own in the top, one edge after the top's own logic, because the register that resets the top cannot reach all four slices' west edges within the cycle. The four registers sit beside the slices' ``core_rst_n`` pins. With one register for all four, the hold buffers of the nearest slice sat on the shared trunk and delayed the farthest past its setup window (run top-rt-5b). ``evt_ready`` stays low until the slices' clear is done, so no event reaches a slice in that edge.

Until run slice-rt-8 the slice took ``core_rst_n`` at the budget of every input, 150 ps after its mean clock arrival at SS, and that budget was too short for the reset. Its register hangs on the west column, whose clock arrives after the slice's registers at SS, and an SDFHx1 has only QN, so an inverter follows it. In flat timing at SS the reset missed setup into the four slices by 30.7 to 52.1 ps (top-rt-9), while hold at FF kept only 17.4 to 29.5 ps, and the top's part of the path is cell delay, 2.3 times longer at SS than at FF, so no clock placement of the four registers closes both. A probe on the placed slice with a budget of 270 ps for ``core_rst_n`` alone closed it with 59 VT swaps, 7 upsizes, 3 buffers and 5 clones (scratch run slice-rst-p). The slice has taken that budget since run slice-rt-8, whose setup at SS is +9.8 ps with it (*The slice reset budget*). In flat timing with the top of run top-rt-11 the reset still missed setup into two slices, by 17.3 and 6.1 ps, behind hold buffers of the top's own repair that its hold at the slice pins no longer needed. The top's third fix pass took them off where hold keeps 45 ps, and on top-rt-12 the reset passes into all four slices, by 36.8 to 68.7 ps at SS (*Third fix pass of the top: what flat timing sees*).

- **Core reset alone.** Every slice, the lanes and their credits, the response queue, the retry limit and the counters are cleared. The context banks (256 cycles) and the error record (2,048 cycles) are then cleared, and ``evt_ready`` stays low and the FIFO read side stays stopped until both are done. Posts already in the FIFO wait and are delivered afterwards, so no doorbell credit is returned twice.
- **Doorbell reset alone.** The FIFO pointers on both sides and the credit counter are cleared, which discards posts not yet read out. After the reset, 128 credits are returned. Posts already in the slices are unaffected.
- **Both together.** Both effects take place and both clear sequences run. The 128 credits are returned on ``db_clk`` while the core side is still clearing, and up to 128 posts then wait in the FIFO until the clear is done.

The FIFO pointers and the credit counter belong to the doorbell reset alone. A core reset that touched them could reissue credits the host still holds.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset takes up to three edges of a clock to reach the logic behind its synchronizer. One edge can be lost to the phase of the pin (or to a first flop that resolves to the old value), and the two flops take two more. The doorbell reset clears the pointer on one side, and that zero must then pass the other side's pointer synchronizer, again up to three edges, before the other side leaves reset. Otherwise the side that leaves first can see the other side's old pointer.

Both steps are counted at the slower clock:

    6 x 1,600 ps = 9,600 ps = 6 ``db_clk`` cycles = 8.02 ``core_clk`` cycles

A reset must therefore be held low for at least 8 ``core_clk`` cycles and 6 ``db_clk`` cycles, with both clocks running. The core reset needs only its own synchronizer, but both resets get the same rule, so that one pulse serves either pin and the case of both together needs no rule of its own.

The lane credit counters leave reset at the second edge after ``core_rst_n`` rises, and a credit pulse is sampled by the east column's credit register one edge later. Allowing one edge for the pin's phase, the first pulse that is sure to count is the one present at the 4th ``core_clk`` edge after ``core_rst_n`` rises. The lane logic must count every pulse from that edge on.

Throughput
----------

The block takes one event per ``core_clk`` cycle and one post per ``db_clk`` cycle. In core cycles the post rate is 625 / 835 = 0.75. Spread over the four slices, each slice sees 0.25 events, 0.19 posts and, in steady state, 0.19 completions per cycle.

===============  =========================================================================  ========
resource         demand per slice and cycle, spread traffic                                 capacity
===============  =========================================================================  ========
event queue      0.25                                                                       1
context banks    fills 0.25 + 0.19 + 0.19, and as many write-backs, at most 1.25            2
link banks       0.19 new word + 0.38 old tail + 0.19 walker + 0.19 discarded = 0.94        4
wr_id banks      0.19 write + 0.19 walker + 0.19 discarded = 0.56                           4
lane             0.19                                                                       1
===============  =========================================================================  ========

The context figure assumes every event, post and walker turn misses the cache, and the discarded reads assume one-record turns. Both are upper bounds.

When all traffic goes to one pair, every access hits the cache and the context banks are idle. The link banks then carry 0.75 + 0.75 (walker), and at most 0.75 x 2 more for old tails that could not be forwarded, which is 3.0 of 4. One event and one post per cycle therefore hold for a single pair too.

Step 4 of post ingress takes the old tail's link word from the last eight published posts, so posts to a few pairs rarely need an old-tail read. Beyond about four pairs of one slice the old tail is more often an older record, which is read and written back in two cycles, and the post rate falls. Events to many pairs of one slice are slowed in the same way by the cache's fills and write-backs. The ``rates`` run measures both (*Bench runs*), and the shortfall stands as a miss in ``signoff/pending``.

The worst case for events is a run of consecutive events to different pairs of one context bank that all miss the cache. Each costs a fill and a write-back on that bank, so they are taken at one per two cycles, and ``evt_ready`` holds the stream back. A flush uses one link bank and one wr_id bank per cycle, so posts to other pairs keep linking during it.

Latency
-------

An uncontended ``ACK`` that retires one record passes these registers. Cycle 0 is the edge that accepts the ACK.

=====  ============================================================
cycle  register
=====  ============================================================
0      top event register (west column)
1      slice event register, after decode and steering
2      context bank read (cache miss)
3      acknowledge evaluation, walker started with the head index
4      record bank read (link and wr_id)
5      PSN compare, completion word registered
6      slice completion register (east end)
7      top lane register, which drives ``cplN_valid``
8      first edge at which ``cplN_valid`` is high
=====  ============================================================

The count is 8 cycles against the limit of 10. The ``latency`` run measures 9 cycles when the pair's context is in the cache and 10 when it is read from its bank (run slice-rt-8c), so the cold case takes two cycles more than this count and sits on the limit. No cycle is left for a repeater stage on the ACK path (*Design review of pecan-qpe*, row I6). The context store is at the west end and the formatter at the east end, so each stage moves the data east.

Flush time
----------

For one pair holding all 1,024 records of its slice, a NAK at cycle 0 gives its first completion at cycle 8, as for an ACK. The walker then issues one record per cycle without a break, because no other pair is pending. The last completion is due at 8 + 1,023 = 1,031 cycles, 9 cycles inside the 1,040-cycle limit. The ``flush`` run measures 1,032. This needs the completion writer to return lane credits as fast as words leave.

For 512 pairs of one slice holding two records each, the walker takes two cycles per pair and changes pair without a bubble, so the walk is again 1,024 cycles and the last completion is due at about 1,031 cycles after the first NAK. Here the context banks are the tighter resource:

- Each of the 512 NAKs needs a fill and a write-back, 1,024 accesses.
- Offered at one per cycle, the NAKs arrive faster than the walker's one pair per two cycles. Pairs waiting for the walker leave the 8-entry cache and must be filled again, which can cost one more fill and write-back per pair, 1,024 more accesses.
- 2,048 accesses on two banks take 1,024 cycles, which is the whole walk.

The banks therefore run full for the length of the flush. With events first and an 8-cycle age limit, each two-cycle turn could wait up to 8 cycles for its fill. We had considered serving the walker's fill ahead of events for this reason. The RTL keeps events first, and two things shorten the wait instead: an event can put its pair straight into the walker's next slot, already pinned, and the cache keeps the ways of pending pairs in preference to others.

The ``flush`` run measures ``flush_cycles_short_lists`` at 1,033 cycles, within the 1,040, so the fill order stays as built. That figure rests on the bench's traffic (512 NAKs offered one per cycle, with background posts to the other three slices). Other traffic during a short-list flush may cost more cycles, and the margin is 7 cycles.

Posts to the pairs being flushed are outside that figure. Each such post is a context miss with its own fill and write-back, and an unaged post fill goes before an unaged walker fill, so the walker's turns wait behind them and the NAKs themselves are accepted more slowly. With a post in every ``db_clk`` cycle to the 512 pairs, ``flush`` measures 4,488 cycles, with 846 posts flushed beside the records (``flush_short_lists_with_posts_cycles`` and ``flush_short_lists_with_posts_beside``), where one completion per cycle would give 1,040 + 846 = 1,886. The 512 NAKs alone take about 1,200 cycles to be accepted under these posts. The requirement of one completion per cycle is therefore missed in this case, and ``signoff/pending`` lists it.

Timing budgets
--------------

The slow corner is SS, 0.63 V, 100 C, and the fast corner FF, 0.77 V, 0 C. Sign-off applies 5% OCV. The SRAM views of the kit are typical only, so the constraints derate every SRAM arc by 15% in place of the 5% (0.85 early, 1.15 late, the late figure also on the setup check), and every figure that depends on it is an estimate.

Setup at SS
~~~~~~~~~~~

The SRAMs have a clock-to-Q of 218 ps and a setup of 50 ps in their views. With the SRAM derate of the constraints, a launch takes 218 x 1.15 = 250.7 ps and the setup check 50 x 1.15 = 57.5 ps, as the placement report of slice-rt-8 shows. The kit's SDFHx1 (RVT, SS) has 91 to 112 ps of clock-to-Q at 3 to 6 fF and about 32 to 37 ps of setup. We take 110 ps (115.5 ps with OCV) and 40 ps. What is left is then divided by 1.05 for the OCV on the logic and wire itself.

==============================  =======================================  =========  ================
path                            arithmetic (ps)                          remainder  logic and wire
==============================  =======================================  =========  ================
SRAM to SRAM (walker loop)      1,197.6 - 36 - 250.7 - 57.5              853.4      813
SRAM to flop (cache fill)       1,197.6 - 36 - 250.7 - 40                870.9      829
flop to SRAM (address, data)    1,197.6 - 36 - 115.5 - 57.5              988.6      942
==============================  =======================================  =========  ================

The walker loop gets its 813 ps for the bank select, the tail compare and the address fan-out to four banks. The link banks stand around the walker to keep those wires short. The cache update path (PSN serial compare, count update, merge) has the 829 ps of the second row. Skew between the SRAM and flop clock pins comes out of these figures at sign-off.

Hold at FF
~~~~~~~~~~

An SRAM input needs 50 ps of hold, which the constraints do not derate, plus 8 ps of uncertainty, 58 ps in all. The SDFHx1 clock-to-Q at FF is 33 to 43 ps at 0.7 to 2.9 fF, and 31 to 41 ps after the early derate of 0.95. An input driven straight from a flop is therefore 17 to 27 ps short and needs one or two hold buffers. A slice has 10 x 74 = 740 SRAM inputs besides the clocks, so we count 700 to 1,400 hold cells in the slice estimate. The SRAM outputs launch at least 218 x 0.85 = 185.3 ps after the clock and need no hold fixing.

Ports
~~~~~

Every top port is registered next to its pin, in the west or east column, so port budgets involve only top registers.

==================================  =========  ==============  =================
interface                           clock      external delay  internal budget
==================================  =========  ==============  =================
``evt_valid``, ``evt_data`` in      core_clk   540 ps          621.6 ps
``evt_ready`` out                   core_clk   540 ps          621.6 ps
``db_valid``, ``db_data`` in        db_clk     640 ps          912 ps
``db_credit`` out                   db_clk     640 ps          912 ps
``cplN_valid``, ``cplN_data`` out   core_clk   600 ps          561.6 ps
``cplN_credit`` in                  core_clk   600 ps          561.6 ps
==================================  =========  ==============  =================

The internal budget is the period less the external delay and the setup uncertainty. It contains the register's own clock-to-Q or setup and the wire to the pin. In ``shift`` every port has 3 ns of external delay.

Placed timing
~~~~~~~~~~~~~

Both levels are placed at SS with the 5% derates and the setup uncertainty, with ideal clocks. The top reads the slice through its timing model. Every path through an SRAM uses the typical-only views with the extra derate, so these figures are estimates.

=====  ===========================  ========  ========
level  run                          WNS (ps)  TNS (ps)
=====  ===========================  ========  ========
slice  slice-5 (first placement)    +0.26     0
slice  slice-rt-8                   +1.7      0
top    top-4 (first placement)      +5.7      0
top    top-rt-11 and top-rt-12      +26.3     0
=====  ===========================  ========  ========

These figures come before the clock tree and routing. The routed layouts of record are signed off with extracted parasitics at SS, TT and FF (runs slice-rt-8c and top-rt-12d). Setup at SS is +9.8 ps in the slice and +38.3 ps at the top, and hold is +8.2 and +12.7 ps at worst, both at FF. Flat timing of both levels reads +9.8 ps of setup and +5.7 ps of hold at SS in ``func``. The run records *Slice, first placements* and *Top, first placements* give the way to the first placements.

Vt plan
-------

Only LVT and RVT cells are used. The flow copies the platform at build time without any SLVT file, and a check fails on any SLVT library read or SLVT cell in a netlist.

- Flops, clock buffers and clock gates enter the layout as RVT. The repair stages after the clock tree move cells on failing paths to LVT, and clock cells are among them. The routed slice of slice-rt-8 has 113 LVT flops, 62 LVT clock gates and 60 LVT clock-tree buffers of 485, and the top of top-rt-12 has 30 LVT flops (counted in their ``9_final.def``). Hold repair takes an LVT ``BUFx2`` where an RVT delay cell would leave too little setup.
- Logic is LVT where timing needs it, the walker loop first.
- Placement starts every logic cell from RVT, and timing repair moves a cell to LVT only where its path needs it (``flow/place.tcl``). No script of a later stage moves a cell back to RVT.

At least 30% of the standard cells at each level must be RVT, for the port's idle power budget. Our Vt-mix report counts this per level. After placement the slice of slice-rt-8 has 34,431 RVT and 561 LVT cells (98.4% RVT) and the top of top-rt-12 7,563 RVT and 1,067 LVT (87.6%). The routed slice has 94.8% RVT of 39,213 cells and the routed top 85.7% of 12,145 (``scripts/vt_mix.py``).

Floorplan
---------

The outline is a 2:1 rectangle, long east-west. Data enters at the west and leaves at the east, so the slices are east-west strips stacked north to south, and the top's own logic sits in a west and an east column. We first sized the strip from the macro sizes and the cell estimate. The floorplan scripts now derive every size below from the synthesized netlist, and the outline is fixed at RTL freeze. The measured column gives the placed layouts of record (slice-rt-8 and top-rt-12).

==================  ==============  ===========================================
item                first estimate  measured at placement
==================  ==============  ===========================================
slice cells         22,000          34,992 placed (32,255 after synthesis)
slice core          375 x 52.92 um  440.59 x 53.73 um
slice outline                       442.75 x 55.89 um
slice utilization   53%             52.2%
top cells           10,000          8,630 placed (6,468 after synthesis)
top outline         446 x 223 um    501.58 x 250.79 um
channels            about 3.7 um    8.20 to 8.28 um
west column         about 35 um     39.10 um
east column         about 35 um     17.55 um
==================  ==============  ===========================================

Slice strip
~~~~~~~~~~~

The first estimate took 10 macros of 16.72 x 42.0 um (7,022 um2) and about 3,500 um2 of cells, which at 53% utilization gives 19,850 um2, or 375 um at one macro height of 52.92 um. The cells came out larger, and the strip is now derived as follows.

- Height: one macro (42.0 um), a band of 42 rows (11.34 um) along the south edge for logic and buses, and one row for the snap of the macros to the M4 tracks. That is 199 rows of 0.27 um, 53.73 um, and 55.89 um with the core margins of 1.08 um.
- Area: 4,910 um2 of cells after the scan swap, taken 10% larger for repair buffers and upsizing in placement, plus the macros and about 136 um2 of taps, is 12,559 um2 (floorplan log of slice-rt-8).
- Length: 12,559 / (0.53 x 53.73) = 441.0 um. The core is frozen at 440.586 um, the length that the cell area at the RTL freeze (4,899 um2) gave (see Open items), and the outline at 442.75 x 55.89 um.

The slice's utilization is judged on the placed database (``5_place.odb``), after scan, repair and legalization and before the clock tree, because that is where the core size is chosen. ``scripts/check_floorplan.py`` holds it within 2 points of the 53% target, both in CI (at global placement) and in ``make signoff``. The 2 points cover the spread of the cell area that repair adds at placement: an earlier placement filled 51.8% (slice-5), the layout of record fills 52.2% and its global placement 51.9%. The clock tree, hold buffers and routing repairs then add about 2 points, so the routed slice (``9_final.odb``) fills 54.5%. That figure is reported beside the judged one and is not held to the target.

The macros stand in one row at the north core edge, in facing pairs (MY and R0) around a pin channel. Each channel carries 2 x 139 macro pins onto vertical tracks at about 24 per um, which needs 11.6 um, or 13.8 um with a 1.08 um keep-out on each pin edge. We use 16.416 um, so that the rows left in the channel stay above the 14 um that the tap rule needs after the keep-outs and the site snap. Five channels and ten macros take 249.3 um, and four logic regions share the remaining 191.3 um by the flops expected in them. From west to east:

- west region (event queue and acknowledge tracker, 21%)
- context pair
- pool region (post ingress, free list and write buffers, 46%)
- link banks 0 and 1
- walker region (walker and pending bitmap, 14%)
- link banks 2 and 3, then the wr_id banks in two pairs
- formatter region (completion formatter, 19%)

The link banks stand on both sides of the walker, to keep the one-cycle loop short.

Slice signal pins sit on the west and east edges, on M4. The west edge carries 359 of them (``evt_``, ``post_``, ``err_``, ``rsp_``, ``drop_count``, reset, ``scan_en``, ``scan_in``) in 55.89 um, one every 0.156 um (3.2 M4 tracks). The east edge carries 134 (``cpl_``, ``scan_out``). The clock pin sits on M5 at mid-length on the channel side. The floorplan draws it 24 nm wide, the width of an M5 wire (``flow/floorplan_slice.tcl``). Drawn at 48 nm, which is not a width of M5's width table (24, 120 and 216 nm), it gave the top's router no access point (DRT-0073 in run top-rt-6a).

.. image:: images/qpe_slice_place.png
   :width: 100%

Die
~~~

From the south the slices are placed MX, R0, MX and R0, so that slices 0 and 1, and slices 2 and 3, face each other across a common channel that carries their clock and supply connections. The channel between slices 1 and 2 is a plain one. No channel may be wider than 12 um.

- West column minimum: the error-record macro (20.33 x 166.6 um) upright against the west core edge, a 1.08 um keep-out on both sides, and a 16.2 um logic strip, which is 38.69 um. The two FIFO macros (8.36 x 33.6 um) stand below the error record at the south end.
- East column minimum: a keep-out and one 16.2 um strip for the 512 lane flops and their credit logic, which is 17.28 um.
- Height: 4 x 55.89 um of slices, 3 x 0.256 um for the track alignment of each slice after the first, 2.16 um of margins and three channels ``c``.
- Width: twice the height, and at least the slice plus both column minimums and the margins (500.88 um).

The width condition gives ``c`` of at least 7.98 um, rounded up to whole rows as 8.10 um. The outline is then 501.58 x 250.79 um. The 0.70 um left over goes 70% to the west column, which gives columns of 39.18 and 17.49 um (floorplan log of top-rt-11). Placing the slices exactly on the M4 track grid moves them by up to 0.24 um, and their x origins onto 0.432 um.

The top's own cells take little area, so the columns are sized by the macros, the pins and the port registers.

.. image:: images/qpe_top_place.png
   :width: 100%

Pins and routing
~~~~~~~~~~~~~~~~

======  =============================================================  =====
edge    signals                                                        pins
======  =============================================================  =====
west    clocks, resets, ``evt_``, ``db_``, ``scan_en``, ``scan_in``    219
east    ``cpl0_`` to ``cpl3_``, ``scan_out``                           538
north   none (supply only)                                             0
south   none (supply only)                                             0
======  =============================================================  =====

The 538 east pins on 250.79 um are one per 0.47 um, which fits on M4 and M6 with room to spare. The slice's own signal pins sit on M4 alone, 359 on its west edge and 134 on its east edge, at least two tracks apart. Its mirrored copies could keep only one horizontal layer on the top's tracks, because the M4 and M6 track offsets differ by 8 nm modulo 16 nm, and the router finds no access to a pin off its track. The floorplan places each slice's origin on a multiple of 0.432 um in x, and a mirrored copy at 0.024 um less its height modulo 0.048 um in y, and stops if any slice pin is off track. Slices route on M1 to M6 and the top on M7, which runs north-south only over the slices. M8 and M9 carry power.

Clock plan
----------

``core_clk`` enters at the west and runs along these two channels to each slice's mid-length clock pin, with separate branches to the west and the east column. Port budgets count from the mean arrival at the top's port registers, so the absolute insertion cancels. The port registers of both columns must lie within 5% of the period (59.9 ps) of that mean. The east branch is the longer one, so the west branch is padded to match.

Each slice's tree publishes its insertion delay in the slice timing model, and the trunk reaches the slice pins that much earlier than the columns. The registers at the two ends of each hop between the levels absorb the remaining skew, with hold buffers where needed. Flat timing across the hierarchy checks the result, because the sign-off of the top alone times each slice by its timing model.

The slice timing model from ``write_timing_model`` has three gaps, which flat timing shows:

- The model leaves out ``set_timing_derate``, so its checks lack the 5% of the slice's input paths and clock. In run top-rt-4 the top read the setup of ``rsp_valid`` 75 ps short of flat timing.
- Its checks are scalars at one input slew, here an ideal one. The top drove timed slice inputs at up to 114 ps, which adds about 36 ps of setup.
- It gives each output one clock-to-output delay, its latest, and hold at the top is read from it too. In flat timing at SS an output changed up to 30 ps earlier.

The hand-off can write views that close the first two gaps (``make VIEW_SLEW=120 VIEW_DERATE=0.05``). Setup then comes from a model written at 120 ps of input slew and hold from one at ideal slew, and ``scripts/view_margins.py`` adds 5% of the input delay and of the insertion (midway between the model's earliest and latest, 306 ps at SS) to each check. On the views of slice-rt-3, ``rsp_valid`` then read 637.9 ps of setup at SS, against 613.9 ps in flat timing and 538.8 ps in the plain view. A slew limit on the view's inputs would be more exact, but the top's timing-driven placement stops on it (RSZ-2008). A trial top on those views, from floorplan to global route (run top-x), ended 112.6 ps short at SS on ``slice_reset_n`` into ``u_slice0/core_rst_n``. The reset's window at a slice pin is 272 ps at SS, and hold at FF on the nearest slice put buffers on the shared trunk ahead of all four branches. The release views stay plain. Since run top-rt-6 the reset reaches each slice through a register of its own, so a top on the margined views is worth another trial.

For the third gap we tried 30 ps more hold uncertainty, in the top's flow only, on the 1,890 registers that capture slice outputs. The tree stage's hold repair then stopped at its buffer limit (RSZ-0060, 2,718 buffers), so the release flow does without it, and flat timing shows that gap too.

Since run top-rt-10 the top's second fix pass took the third gap where it binds: a top endpoint whose hold path leaves a slice got a delay cell when its hold slack at SS, in the top's own timing, was under 40 ps. On top-rt-9 the top's run read ``u_slice0/drop_count[5]`` into ``counter_word[21]`` at +14.5 ps and flat timing at -15.3 ps, and all 46 endpoints that flat timing put under 10 ps at SS were ``counter_word`` bits, with over 900 ps of setup. On top-rt-10 the pass put an HB1xp67 at 50 of them, and flat timing's worst hold at SS went from -15.3 to +10.1 ps (*Second fix pass of the top*). That margin was measured in the top's own timing, through the latest arrival, so it could not see how early an output really changes: on top-rt-11 the top read +378.5 ps into ``u_error.g_queue[2].u_queue.second_data[1]`` at SS and flat timing -4.2 ps.

Since run top-rt-12 the hand-off writes two twins beside each view, and the top's third fix pass and swap pass read them (``runs/top_rt12.rst``):

- the min twin (``scripts/min_view.py``), whose clock-to-output tables are shifted to each output's earliest arrival, which ``flow/views.tcl`` measures without derate in the same session. The top reads it with ``read_liberty -min``, so that its hold through slice outputs follows the slice's fastest path. On the second fix pass's layout of top-rt-11 it read +1.5 ps at SS where flat timing read -4.2 ps;
- the setup twin (``scripts/view_margins.py --derate 0.05``), whose checks carry the slice's 5% derate. Read with ``read_liberty -max``, it put ``rsp_valid`` into ``u_slice0`` at +8.5 ps at SS where the plain view gave +64.4 ps and flat timing -8.8 ps.

The views themselves stay plain, since the top's earlier stages and its sign-off read them. The third fix pass also takes the top's own hold buffers off the paths from the early registers into the slices where hold allows, which closed the slice reset in flat timing.

``db_clk`` stays in the west column. Clock gates come from the RTL as ``qpe_clock_gate`` (ICGx1), with the test enable on ``scan_en``.

Inside the slice, each clock gate is split at the tree stage into clones (``ICGx5``) that drive at most 16 registers each, spread over at most 20 um either way, with no buffer below them. Only the root net gets a tree, and the clones are plain sinks of it, so the gated registers come one gate delay (about 60 ps at SS) after the free ones. The longest enable paths (post allocation into the record write buffers, about 1,100 ps of logic at SS) need that time, since a gate clocked ahead of its launching registers takes the difference from its enable. The SRAM clock pins leave the net before the tree is built and get a ``BUFx16f`` each, fed from the input of a nearby register leaf. *Slice, clock tree with cloned gates* gives the runs that decided it. The first split, into ``ICGx2`` clones, bounded the number of registers but not their spread, which broke the clock slew limit on the routed slice (*Slice, detailed route and first ECO*). The spread bound and the stronger clone came with run slice-rt-2 (*Slice, second route: clone spread, port buffers and shift-mode hold*).

Power grid
----------

- Slice: M1 and M2 rails, M5 and M6 straps every 5.4 um, supply pins on M6. The M5 straps cross the macros' M4 supply pins.
- Top: M5 and M6 straps every 5.4 um in the columns and channels, M7 straps every 5.4 um there and every 10.8 um over the slices, where they land on the slice's M6 pins, and an M8 and M9 mesh of 2 um straps, each rail every 10.8 um, with the block's supply pins on M9. Over the top's SRAMs the M5 straps stand every 1.08 um. Via stacks follow the cut pitches of the kit.

The static drop budget is 3% of the supply per rail. The drops of the two levels add, so it is split as 1% inside the slice and 2% in the top grid down to the slice pins. For the analysis the macros are taken at 1.4 mW per 256x64, 1.1 mW per 128x64 and 2.6 mW for the 2048x39, which is 60.8 mW for the 43 macros. These are estimates. Cell power comes from the activity of the workload run.

The top's drop is computed with the supply fed at bump sites, 50 um apart in both directions for each rail. The VDD and VSS arrays are offset by half a pitch in x and centred on the die, so that each column has a bump of each rail within 25 um of its edge. Each site feeds the nearest M9 strap of its rail at four points under a 16 um pad (``scripts/bump_sources.tcl``). The analysis draws a hardened block's current at the centre of each of its supply pin shapes, so the slice's abstract gives its M6 straps as 10.8 um pieces that end halfway between the top's M7 straps. With whole straps as pins, each slice's 50 mW was drawn at its centre and the top read 8 to 12% of drop (run top-rt-2). The rows between the two FIFO memories are removed, because the memories' grid keeps its vias out of their halos and cells placed there were fed only through their rails.

Scan
----

Flops are swapped to SDFH by script, and the design is full scan. There are 18 chains:

=============  ============  ============
chains         level         clock
=============  ============  ============
0 to 15        slice ``s``   ``core_clk``
16             top           ``core_clk``
17             top           ``db_clk``
=============  ============  ============

Slice ``s`` owns chains ``4s`` to ``4s+3``, balanced within the slice. The top's chains are kept per clock so that no chain crosses between the asynchronous clocks. No chain ends on the first flop of a synchronizer, so that a scan output is never driven by a flop that can go metastable in functional mode. Chain lengths follow from synthesis.

Verification plan
-----------------

The protocol is model-checked in Murphi before the slice RTL is written:

- A message model of one pair, with posts, ACK, NAK, RETRY and forced errors, and the walker as one actor whose turns can end and resume. A message that a state does not expect is an error.
- A cycle model of the context cache and banks, post ingress with its old-tail update, the free list, the per-bank write buffers and the walker with its one-cycle fetch. It uses two pairs on one bank and four records in two banks, so that records are reused.

Both check exactly-once completion in order, the status of each record, record ownership (no write to a freed record) and deadlock. ``make -C model model`` runs them outside CI. Each counterexample becomes a directed bench case. A model that runs longer than five minutes is cut down, and what it leaves out is written beside it.

Both models pass. The pair model explores 28.9 million states in 177 s, and the pipeline model 5.7 million and, with an eviction, 3.8 million. The counterexample runs fail as they must. *Protocol models* gives the rules that came out of them and the points where the slice RTL departs from the modelled pipeline.

A Python reference model follows the interface specification, and the self-checking top-level testbench compares the block against it. The testbench is written from the specification, not from the RTL, and by a different author.

Bench runs
~~~~~~~~~~

The testbench has fourteen runs, selected by ``+test``, and ``reset_db_both``, which runs ``reset_db`` and ``reset_both`` in one simulation. Each run ends by closing every open pair, and the scoreboard checks every completion and response against its own model of the specification. A sign-off bench list holds at most twelve runs. The top's list has every run but ``rates_walker`` and ``rates_writeback``. The slice's list adds ``rates_walker`` and takes ``reset_db_both`` in place of ``reset_db`` and ``reset_both``. ``rates_writeback`` is in neither list.

===================  ==================================================================================================
run                  content
===================  ==================================================================================================
``workload``         sustained mixed traffic over all pairs, rates and the activity window for power
``rates``            one event and one post offered per cycle to one pair and to two pairs of one bank, and events to 64 pairs of one bank that miss the cache, each in every slice, then a walker backlog of 65 records beside those misses in slice 3, a backlog of 129 records in the events' own bank in slice 2, and posts and events to a few pairs of one slice
``rates_walker``     events to 64 pairs of bank 0 that miss the cache while the walker clears a backlog of 129 records in bank 1, in slices 1 and 2, then the same with each ACK advancing
``rates_writeback``  events to 64 pairs of bank 0 that miss the cache, each ACK advancing so that every miss writes a context back, with the walker idle, in slices 1 and 2
``latency``          uncontended ACK retiring one record, three times in every slice, the third after its pair's context has left the cache
``flush``            NAK on one pair holding all 1,024 records of a slice, again while posts to other pairs of that slice wait for its records, then NAKs to 512 pairs of two records sent across the 32-pair groups in turn, with background traffic in the other slices, then the same short lists in slice 3 with a post in every ``db_clk`` cycle to the pairs being flushed
``races_order``      post racing a NAK, flush while posts stream in, two ACKs in consecutive cycles, posts after a failure or below the acknowledged PSN, NAK behind an ACK, NAK below the acknowledged PSN, failure status across walker turns, ACK to a pair in ERROR, walker pick against an ACK, a pending pair behind two flushed pairs, a READY pair behind four failed pairs of its slice that keep taking posts, every pair of a slice pending at once, posts to six failed pairs in turn while five READY pairs of their slice take posts and an ACK in every cycle, in slices 0, 2 and 3, a READY pair refused while both next slots are full, ahead of ACKs to three pairs of 64 records, in every slice, a failed pair's post beside a busy pair that takes a post and an ACK in every cycle, twice in every slice, a READY pair of group 0 behind four failed pairs of groups 14 and 15 that keep taking posts, in slice 2
``races_events``     retry limits 0, 2 and 7, limit stamping, second failure in every slice, PSN wrap, records on either side of a carry into each PSN bit, forced errors, error reads after each failure, response backlog and mix on lane 0, completions and counter reads sharing 1, 2 and 4 credits of lane 0, unknown types
``races_flow``       the four model counterexamples C1 to C4, pool exhaustion, withheld lane credits, a slow completion writer
``pool``             every record of every slice in use, twice, then posts behind the walk of a full bank in 24 repetitions, then in each slice posts to nine pairs in turn while one record bank holds every free record, so that old-tail reads wait behind a full link write buffer, then posts into a bank under flush while link words land in bank 1 (3 repetitions), and posts published as their pair's last record retires in a full pool (12 repetitions)
``counters``         the unknown-type counter driven to saturation
``reset_core``       core reset in mid-traffic with credit pulses during the reset, reset swept over a post's crossing, reset with posts inside the slices
``reset_db``         doorbell reset in mid-traffic and swept over a post's crossing
``reset_both``       both resets together, swept over a post's crossing
===================  ==================================================================================================

Every reset is held for the minimum length. The first event and the first post after each reset are sent at the earliest cycle the interface allows.

Besides the scoreboard's checks, the runs fail on the figures that the interface states, so that CI catches a slow design and not only a wrong one. ``event_rate``, ``post_rate``, ``ack_latency_cycles`` and ``flush_cycles`` are also goals in the sign-off limits. The measured figures below come from seed 1, as the worst slice where a run measures several (bench and RTL of 22df02f).

=============================================  ================  ========  ========
figure or check                                run               limit     measured
=============================================  ================  ========  ========
``event_rate``                                 ``workload``      >= 1.0    1.0
``post_rate``                                  ``workload``      >= 1.0    1.0
``event_rate_one_pair``                        ``rates``         >= 1.0    1.0
``post_rate_one_pair``                         ``rates``         >= 1.0    1.0
``event_rate_one_bank_misses``                 ``rates``         >= 0.5    0.988
``post_rate_pairs_one_slice_2``                ``rates``         >= 1.0    1.0
``post_rate_pairs_one_slice_4``                ``rates``         >= 1.0    1.0
events per cycle, backlog in the events' bank  ``rates``         >= 0.389  0.4251
``ack_latency_cycles``                         ``latency``       <= 10     10
``flush_cycles``                               ``flush``         <= 1,040  1,032
``flush_cycles_with_posts``                    ``flush``         <= 1,040  1,032
``flush_cycles_short_lists``                   ``flush``         <= 1,040  1,033
READY pair behind four failed pairs (cycles)   ``races_order``   <= 286    155
responses back to back on lane 0               ``races_events``  0         0
=============================================  ================  ========  ========

Each limit comes from *Throughput and latency* of the interface, or from its ``rsp_ready`` rule:

- One event per ``core_clk`` cycle and one post per ``db_clk`` cycle, for spread traffic and for one pair. The one-pair case also fails when the host's doorbell credits fall by more than 16 in its window, because a FIFO that fills would hide a slow slice.
- One post per ``db_clk`` cycle for posts to up to four pairs of one slice, each post to one of them at random, checked at 2 and 4 READY pairs of slice 0.
- One event every two cycles for misses to different pairs of one context bank, with the walker idle or taking its contexts from the other bank. The figures of ``rates_walker`` and ``rates_writeback`` are given in *Bank misses with the walker busy*.
- 7 events in 18 cycles when the walker's fills share the events' bank (*Shared context bank*).
- 10 cycles for an uncontended ACK. The first two ACKs of each slice find their context in the cache and take 9 cycles, and the third reads it from its bank and takes 10 (``ack_latency_cold_cycles``), so the cold case sits on the limit.
- 1,040 cycles for a flush of 1,024 records, whether one pair holds them or 512 pairs hold two each.
- The walker's turns. The READY pair's 20 records wait at most one turn of 64 records for each of the four failed pairs, after the ACK's 10 cycles, and then leave at one word a cycle, so the last is due 10 + 4 x 64 + 20 = 286 cycles after the ACK.
- The walker's turns against events. A failed pair's post, behind five READY pairs of its slice that take posts and an ACK in every cycle, waits behind at most 384 of their completions, one turn of 64 records for each of the five and one running. The window opens at the doorbell credit that returns the post's FIFO entry, a few cycles after the slice takes it. Each slice runs six such windows, with the failed pairs below, between, inside and above the READY pairs' 32-pair groups.
- A pair refused beside two full next slots. A READY pair is acknowledged while a pair of 24 records runs and two pairs of one record hold both next slots, so it is set pending, and ACKs to three pairs of 64 records follow in the next cycles. No other pair is pending, and the round-robin pointer is parked just below the refused pair by a post at the acknowledged PSN of its neighbour. The refused record may therefore wait for the turns already in the walker and one event pair's turn beside them, so at most 64 records of the three later pairs complete before it (``walker_refused_wait_records``). The refused ACK is swept from 17 to 24 idle cycles behind the short pairs' ACKs in every slice, which covers the cycles in which the running pair ends.
- A failed pair's post beside a busy pair. A READY pair of group 1 takes a post in every ``db_clk`` cycle and an ACK at its newest post in every cycle, so the walker holds it while its own ACKs keep it pending. A failed pair with an empty list in a later group then takes one post. Its record may wait for the busy pair's turns in the walker and both next slots, one pick of the busy pair from the map, and one event pair's turn beside that pick and beside its own, so at most 384 records of the busy pair complete before it (``walker_busy_pair_wait_records``). The window opens at the doorbell credit as above, and a record still open 3,000 cycles later also fails the run. Each slice runs it with the failed pair five groups above the busy pair and in the last group, after a post to a pair of group 0 parks the round-robin pointer below both.
- The pointer's wrap. Four failed pairs of slice 2 in groups 14 and 15 hold 100 records each and take a post in every ``db_clk`` cycle, so the walker holds three of them and the fourth is always pending. A READY pair of group 0 is acknowledged 20 cycles after the lane passes from one failed pair to another, inside a turn with both next slots full, so it is set pending and is picked only when the round-robin pointer wraps. Its records may wait for the three turns already in the walker and one turn of each failed pair, so at most 448 records of the failed pairs complete before its last (``walker_wrap_wait_records``).
- ``rsp_ready`` (*Slice ports*). While completions wait, a response must be followed by a completion before the next response, at any credit count. ``races_events`` counts responses that leave right behind another between the first and the last of 20 completions, at 1, 2 and 4 credits of lane 0.

Where the interface says only that work completes, the bench still has to stop waiting, so it sets its own bound, either several times the design's figure or derived from a stated one:

- A walker backlog must clear within 30 cycles a record while the misses go on, about three times the design's pace with the walker's fills in the events' bank.
- A pair made pending behind two failed pairs of its slice, which posts keep refilling, must complete within 1,000 cycles, while both lists still hold records.
- With every pair of slice 1 pending at once, one record each, all 512 records must complete within 3,000 cycles of the lane's credits returning.
- On lane 0 with 1, 2 or 4 credits, returned 0 to 3 cycles after each word, and ``CFG_READ_COUNTERS`` in every cycle, a returned credit is given the ACK's 10 cycles to the next word, 14 cycles a word in all. With each completion behind at most one response, the 20 completions of one ACK are due within 10 + 2 x 20 x 14 = 570 cycles. The alternation gives at least one response for every two completions while they leave (10), and the responses alone must then keep to one every 14 cycles (14 in the next 200 cycles).

===============================================  ================  ============  ============
check (bench and RTL of 22df02f)                 run               bound         measured
===============================================  ================  ============  ============
backlog of 65 records, events to the other bank  ``rates``         1,950 cycles  396
backlog of 129 records in the events' bank       ``rates``         3,870 cycles  1,428
pending pair behind two refilled flushes         ``races_order``   1,000 cycles  104
512 pending pairs of slice 1                     ``races_order``   3,000 cycles  passes
failed pair's post behind five ACK-fed pairs     ``races_order``   384 records   223
pair refused beside two full next slots          ``races_order``   64 records    64
failed pair's post beside a busy pair            ``races_order``   384 records   98
pair of group 0 behind failed groups 14 and 15   ``races_order``   448 records   361
20 completions at 1, 2 and 4 credits of lane 0   ``races_events``  570 cycles    315, 159, 88
responses while the 20 leave                     ``races_events``  >= 10         21, 22, 24
responses in the 200 cycles after                ``races_events``  >= 14         26, 53, 103
===============================================  ================  ============  ============

``rates`` also reports figures that have no bar (bench and RTL of 22df02f):

==========================================  ==============================================  ========
figure                                      traffic                                         measured
==========================================  ==============================================  ========
``event_rate_two_pairs_one_bank``           events to two pairs of one bank, every slice    1.0
``post_rate_two_pairs_one_bank``            posts to the same pairs, leaving the FIFO       0.9987
``walker_cycles_per_record_shared_bank``    the walker's pace in the events' bank, slice 2  11.07
``post_rate_pairs_one_slice_8``             posts to 8 READY pairs of slice 0               0.8709
``post_rate_pairs_one_slice_64``            posts to 64 READY pairs                         0.6549
``post_rate_few_pairs_one_slice``           worst of 2, 4, 8 and 64 READY pairs             0.6549
``post_rate_failed_pairs_one_slice``        posts to 32 failed pairs of slice 2, no events  0.6300
``event_rate_pairs_one_slice_8``            events to 8 pairs of slice 1, both banks        0.9573
``event_rate_pairs_one_slice_64``           events to 64 pairs of slice 1, both banks       0.7210
==========================================  ==============================================  ========

The two-pair post rate counts posts leaving the FIFO (credits returned) per offered cycle over 1,000 cycles, because the FIFO's free entries would hide a slice that falls behind. Posts accepted at the pins read 1.0 in the same window.

Each few-pair case starts from a core reset, and every lane gets its credit back in the cycle after each word. Posts are offered in every doorbell cycle, each to one of the pairs at random. To READY pairs an ACK goes every 8 cycles, in turn, at the newest post of the next pair that has left the FIFO. Post rates are posts accepted per offered cycle over 3,000 core cycles, counted once the host is out of doorbell credits, so that the FIFO does not hide a shortfall. Events are offered in every cycle and each ACK advances its pair. The interface gives one post per ``db_clk`` cycle for up to four pairs of one slice, and ``rates`` fails when 2 or 4 pairs fall below it. Beyond four pairs the interface gives no rate, and the shortfall against Throughput stands as a miss in ``signoff/pending``.

Bank misses with the walker busy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface gives one event every two cycles for events to different pairs of one context bank that all miss the cache, also while the walker takes its contexts from the other bank. ``rates`` measures this with the walker idle, and ``rates_walker`` with the walker at work:

1. 192 pairs of context bank 1 (odd local pairs) are acknowledged, the slice's lane is held, and each pair gets one post at its acknowledged PSN. The lane takes 63 completions, and 129 records are left for the walker.
2. Events to 64 pairs of bank 0 (local pairs 384 to 510) are offered every cycle, and the lane is released.
3. Events accepted per offered cycle are counted until the last of the 129 records has completed, which must happen within 30 cycles a record.

This runs in slices 1 and 2, first with ACKs at the acknowledged PSN and then with every ACK advancing its pair, so that every miss also writes a context back to bank 0. Both cases fail below 0.5. ``rates_writeback`` runs the advancing misses with the walker idle. With write-backs each event holds its bank for two cycles, and the rate keeps above 0.5 because the fill arbiter passes over a client whose bank takes a write-back in that cycle, so that a fill for the other bank goes first.

=============================================  =====  ======  =====================
figure (bench at cd7f267, RTL of 896642f)      slice  limit   measured
=============================================  =====  ======  =====================
``event_rate_one_bank_misses_walker``          1      >= 0.5  0.8771 (944 cycles)
``event_rate_one_bank_misses_walker``          2      >= 0.5  0.8773 (978 cycles)
``event_rate_one_bank_misses_writeback``       1      >= 0.5  0.5246 (509 cycles)
``event_rate_one_bank_misses_writeback``       2      >= 0.5  0.5344 (509 cycles)
``event_rate_one_bank_misses_writeback_idle``  1      >= 0.5  0.5470 (1,000 cycles)
``event_rate_one_bank_misses_writeback_idle``  2      >= 0.5  0.5410 (1,000 cycles)
=============================================  =====  ======  =====================

The figure that sign-off reads is the worse of the two slices.

Shared context bank
^^^^^^^^^^^^^^^^^^^

When the walker's pairs sit in the bank that the events miss in, the fills of both meet on that bank. A walker fill waits behind the events' misses until it has waited 8 cycles, and then goes first. While an event miss waits in every cycle, the walker therefore takes at most one fill from that bank in 9 cycles. With every miss written back, each event and each walker fill holds the bank for two cycles, so in 18 cycles the walker takes at most 4 cycles and the events at least 14, which is 7 events in 18 cycles (0.389). The interface states both the wait of at most 8 cycles and this floor.

With one record a pair, the same order makes the design's walk take at least 9 cycles a record, apart from up to eight pairs whose contexts the cache holds when the misses begin. This is the design's pace and not a rule of the interface, which bounds a walker fill's wait only from above. A faster walk is no fault, so the bench sets no lower bound on the walker's time and only reports it.

The second backlog of ``rates`` builds this case in slice 2. The walker gets 129 records in bank 1 as in the steps above, the events go to the other 64 pairs of bank 1 (local pairs 385 to 511) in turn, so that every event misses the 8-way cache, and every ACK advances its pair. The run fails when the records take more than 30 cycles each, or when the events fall below 0.389 per cycle over the whole backlog, from the ninth completion to the last, or in the worst 180 cycles of that stretch. The last two leave out the first eight records, which can find their contexts in the cache and lift the whole average over the floor even where the walker's fills go first much sooner than after 8 cycles. With the bench and RTL of 22df02f they read 0.4251, 0.4221 and 0.4000, and the walker takes 11.07 cycles a record.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Sign-off's coverage check holds the hand-written RTL to 90% of its lines and of its branches and reports no toggle figure. Its mutant check draws 30 mutants over all modules and 20 more in control logic, and the benches must catch 26 and 14 of them. A hang counts as caught, and a mutant that the check proves equivalent is replaced. Both checks run in ``make signoff`` at both levels, and in CI for the top. The slice's draw comes from the slice alone and runs the slice's list through the top, where the slice is placed four times. The top's draw covers every module, the slices' included.

The top's list reaches 995 of 995 lines and 430 of 430 branches, and the slice's list 769 of 769 lines and 354 of 354 branches, with the bench and RTL of 22df02f (``signoff run signoff/qpe_top.toml --only bench,coverage,mutants`` and the same for ``qpe_slice``). Before 9e77085 the top's list missed two lines and two branches (974 of 976 and 418 of 420, CI at 60713e3), which were the old-tail read held while its link buffer is full, in post ingress. With eight link words kept, an old-tail read needs posts to nine or more pairs of one slice in turn, and the nine-pair posts of ``pool`` now reach it in every slice. A monitor bound to post ingress in a scratch build of that traffic counted 202 held reads among the 207 old-tail reads of each slice.

The slice's draw at 22df02f (``signoff run signoff/qpe_slice.toml --only bench,coverage,mutants``) gives the slice's row. It catches 3 in ``races_order``, 24 and 101 in ``pool`` and 27 and 100 in ``rates``. The top's row is its draw at 22df02f (the same command for ``qpe_top``):

=====  ==========================  ==========================  ============================================
level  all modules (bar 26)        control logic (bar 14)      survivors
=====  ==========================  ==========================  ============================================
slice  25 of 30 (83.3%)            20 of 20 (100%)             2, 13, 14, 15, 26
top    28 of 30 (93.3%)            17 of 20 (85%)              9, 17, control 90, 100, 108
=====  ==========================  ==========================  ============================================

In the slice's control logic two more mutants were proved equivalent and replaced. The slice's mutant check is open and stands in ``signoff/pending``. Mutant numbers belong to their draw, so the slice's 100 and the top's 100 are different changes.

Slice mutant 1 inverts the completion formatter's wait after a response (``rsp_wait``). ``races_events`` catches it, because two responses then leave lane 0 back to back while completions wait, 14 times at one credit, 7 at two and 2 at four.

The draw can be changed only by ``--seed`` or narrowed by ``[[mutants.keep]]``, which takes every mutant out of a named module. We use neither, because a new seed or a kept module would only move the survivors out of sight.

The slice's survivors are these:

======  ==============================================  ========================================================================================================
mutant  change                                          finding
======  ==============================================  ========================================================================================================
13      entry 0 of the wr_id write buffer of bank 2 is  Equivalent. Its enable and data come from registers of the rising edge, so at the falling edge the
        clocked by the inverted clock                   entry takes the value it would take at the next rising edge. Only a read of the entry between those
                                                        two edges can differ. A push needs a count below 2, so entry 0 is loaded either behind a head in
                                                        entry 1 or into an empty buffer. In the empty buffer nothing is written, the bank does not sample
                                                        its address and data pins without a chip enable, and the write report's tag, which samples the head
                                                        in every cycle, is read only with the report's valid bit, which is low in that cycle.
14      bit 60 of the write data of link bank 1 stuck   Equivalent. A link word holds link (10), link valid (1), PSN (24) and opcode (8) in bits 0 to 42. The
        at 1                                            walker selects bits 0 to 42 of the read word, and the old-tail update rebuilds the word from bits 11
                                                        to 42 of the read word or of a kept post, so bits 43 to 63 of a link bank never reach an output.
15      bit 54 of entry 0 of the link write buffer of   Equivalent, as for 14. An entry is watch (1), tag (2), address (8) and data (64), so bit 54 is data bit
        bank 3 inverted                                 54 and ends up in bit 54 of a link word.
2       the held-slot count for a direct push reads     Timing only. A direct push is refused while a pick that finds no pair is in progress with both next
        one too many                                    slots free, since a pick that finds one blocks the push anyway, and the event's pair is then taken from
                                                        the pending bitmap. With both slots held the count would wrap, but a pick starts only while the held
                                                        slots, the pick in progress and a direct push add up to at most one, so that case does not occur.
                                                        Records of the pair still complete in order, and only the latency of an ACK that meets an empty pick
                                                        changes. That ACK is contended, and the interface bounds only an uncontended one.
26      the pair in the walker's first next slot is     Timing only, from the RTL. The second stage masks every held pair except the update stage's, so the pair
        not masked in the pointer group's first stage   is never picked twice. When it is the pointer group's only pending pair, that pick comes up empty and
                                                        the next slot is filled a turn later. An empty pick leaves the pointer, the bitmap and the walker's
                                                        direct turn as they were, so no pair gains a turn, and the interface bounds the wait in turns, not
                                                        cycles. Neither flush shape meets it, because a pair taken straight from its NAK is never also pending.
27      the walker's context fill ages in 4 cycles      Caught by ``rates`` at c3dce70. In the shared-bank backlog, with every event missing and writing back,
        instead of 8                                    the events' rate reads 0.3767 from the ninth completion and 0.3667 in the worst 180 cycles, under
                                                        the floor of 7 in 18 cycles.
100     control logic: the same fill ages in 3 cycles   Caught by ``rates`` at c3dce70, in the worst 180 cycles of the same backlog (0.3833).
24      a link report of bank 1 also marks in-flight    Caught by ``pool`` at 976e1ee (``link_pending_posts``). While the walker flushes the list of bank 2,
        slot 0 as written                               a post behind its tail queues an old-tail update there, and the next post, to a failed pair, is
                                                        allocated in bank 2 behind it, in slot 0. The full buffer writes the update and the new wr_id word,
                                                        and the link word waits behind the walker's reads. With the change a bank 1 report publishes the
                                                        record, and the flush that reaches it returns its previous PSN and opcode and follows its old link.
                                                        In ``pool`` the gap of 5 doorbell cycles catches it. In scratch runs of the task on a copy with the
                                                        change applied by hand, gaps of 4, 5, 7 and 8 cycles caught it in every slice, 6 and 9 in none.
101     control logic: a post publishing as the walker  Caught by ``pool`` at 976e1ee (``retired_tail_posts``). The pool is full but for the retired
        retires its pair's last record also links that  record, so the next post takes it two cycles after the retire, while three old-tail reads hold the
        record                                          tail queue. The change's link write to the freed record then lands after the new owner's word,
                                                        and the new owner completes with the old PSN and opcode. Retire and publish meet in one cycle,
                                                        with the ACK 9 cycles behind the donor's, in all four slices. The new owner's write goes first only
                                                        where no old-tail write takes its bank in that cycle, which in ``pool`` is slice 2.
3       bit 1 of the round-robin pointer's group stuck  Caught by ``races_order`` at 22df02f (``walker_wrap_wait_records``). A pick in group 14 or 15 leaves the
        at 0                                            pointer in group 12 or 13, so the next picks search groups 13 to 15 again, and the pointer does not wrap
                                                        while a failed pair there is pending. The READY pair of group 0 then waits behind more than 448 of the
                                                        failed pairs' records.
======  ==============================================  ========================================================================================================

The top's survivors are these:

======  =================================================  ======================================================================================================
mutant  change                                             finding
======  =================================================  ======================================================================================================
17      ``flight_wrid_done`` in post ingress loses its      Equivalent. A bit is cleared at the edge that allocates its in-flight slot and read only while the slot
        reset (slice 1)                                     is valid. The write reports that set it come only from writes of allocated slots, and a core reset
                                                            also clears the write buffers.
100     a counter response meant for slot 5 is lost when    Equivalent. The two versions differ only when both responses arrive with four entries kept. A counter
        an error-record response arrives in the same        read is accepted only while ``evt_ready`` is high, and ``evt_ready`` comes from the reservation two
        cycle (response queue)                              cycles before the push, where the entries, the reads in flight, a pending counter push and
                                                            ``evt_ready`` itself add up to at most four. The record is one of those reads, so at most three
                                                            entries are kept when both arrive.
9       link bank 1 never counts as quiet in the free      Timing only. Every record can still be allocated, and only the choice of bank changes. Applied to
        list (slice 2)                                      every slice by hand in a scratch copy, it keeps 2 and 4 pairs of one slice at 1.0 and lowers only the
                                                            rates that the interface does not bound (8 pairs 0.8370, 64 pairs 0.6264, failed pairs 0.6051).
90      the walker retries a stalled read at once          Timing only. Its retries can meet the old-tail read that the missing link waits for. Applied to every
        instead of waiting for the link write (slice 2)     slice by hand in a scratch copy, it keeps 2 and 4 pairs of one slice at 1.0 and lowers only the rates
                                                            that the interface does not bound (8 pairs 0.8211, 64 pairs 0.6367, failed pairs 0.6006). It passes
                                                            every flush check of the bench.
108     the event lookup is always valid (slice 0)          Timing only. A ``CFG_READ_ERROR`` and the stale head of an empty event queue then also fill the cache,
                                                            which costs context bank cycles. It passes every rate, latency and flush check of the bench.
======  =================================================  ======================================================================================================

Own checks
~~~~~~~~~~

Beyond the ``signoff`` command the project has its own short scripts. These exist and run in CI:

- a four-state simulation in Icarus in which no control output is unknown after reset (``scripts/xcheck``)
- the Vt mix (at least 30% RVT per level) and the absence of SLVT (``scripts/vt_mix.py`` on the slice, ``scripts/check_slvt.py`` on both levels)
- the floorplan targets (utilization, channel width, pin sides, macro orientation, routing layers, scan chains), on the slice at global placement (``scripts/check_floorplan.py``)

``make signoff`` runs these on the final data of both levels as well, and the slice's floorplan check also on its placed database, with four more:

- a scan shift simulation through all 18 chains of both levels' final netlists (``scripts/scan/scan_shift.py``)
- flat timing across the hierarchy at SS and FF in both modes (``scripts/flat_timing.tcl``)
- the split of the static drop budget between the levels, read from both sign-off reports (``scripts/ir_budget.py``)
- the top's hand-off abstract and Liberty read back in an OpenROAD session of their own, linked and timed at SS, TT and FF (``flow/views_readback.tcl``)

Open items
----------

- Release 1.0 (e321a3d) was signed off on run rb-2 (``runs/rb2.rst``). One ``make signoff`` from an empty build folder gave SIGNOFF PASS with the release bars at both levels, on layouts byte-identical to slice-rt-8 and top-rt-12 of the RTL before 2d64990, and every own check passed. Main's RTL has three repairs since: the walker's round-robin pick, the response merge at one lane credit, and eight kept link words. Both levels are laid out on that RTL in run rb-3 (``runs/rb3.rst``) and read SIGNOFF OPEN with ``--record``: the slice on its mutant draw and the top on *levels* alone, with every own check passing. ff2547f and 62b4288 then limit the walker's pairs taken straight from events, and 2731182 passes over a pending-map group whose pick found only held pairs. Both levels are laid out on that RTL in run rb-6 (``runs/rb6.rst``) and read SIGNOFF OPEN with ``--record``, the slice on its mutant draw and the top on *levels*. Its flat timing fails by 19.2 ps at SS, on ``rsp_valid`` into ``u_slice0``'s ``rsp_ready`` register. The layout figures of this plan (placement, timing, Vt mix, floorplan and IR drop) still describe rb-2's layout, and those of the later runs are in their records and the README.
- The slice's mutant check is open at 25 of 30 against 26 (``signoff/pending``). The survivors left change no content at the ports, or only timing that the interface does not bound.
- The two tasks at the end of ``pool`` that catch slice mutants 24 and 101 reach their races at cycles found in scratch runs, and nothing in the run checks that the race's state is reached. Scratch monitors on the same traffic saw the early publish in one of the three gaps and the retire meeting a publish in four of the twelve repetitions. A change of the free list, the bank arbitration or the walker's timing can move these windows, so the tasks must be checked again after such a change.
- The walked-bank posts at the end of ``pool`` were written to reach the early publish of slice mutant 24. With eight kept link words they no longer reach that window, so that part of ``pool`` passes without testing what it was written for. Where its records fall in banks and in-flight slots depends on the free list and post ingress, and nothing in the run checks that the race's state is reached. The fill at one post per doorbell cycle does not keep each list in one bank, because allocation prefers a bank with no queued write. In a scratch run of the same fill in slice 0, the posts after one list was freed were allocated in all four banks. The nine-pair posts of ``pool`` therefore space their fill by three doorbell cycles.
- Between two picks of the bitmap the walker takes one event's pair straight in, so a pending pair can wait for one turn of an event's pair beside each turn of the others, and a pair fed by events can take more than one turn while another waits. Taking no pair from events while the bitmap holds one would give one turn of each other pending pair, but it took the short-list flush to 1,538 cycles, because each pair then needs its context filled again.
- A post in every ``db_clk`` cycle to the pairs of a short-list flush slows it to 4,488 cycles with 846 of those posts flushed beside it, against 1,886 at one completion per cycle (*Flush time*). The miss stands in ``signoff/pending``.
- Posts to 8 and 64 READY pairs and to 32 failed pairs of one slice, and events to 8 and 64 pairs of one slice, fall short of Throughput and stand as a miss in ``signoff/pending``.
- Every SRAM timing figure rests on typical-only views and is an estimate.
- The slice has 34,992 placed cells in slice-rt-8, 59% above the first estimate of 22,000, and the outline follows from it. The outline was fixed at RTL freeze.
- The slice's core width is frozen at 440.586 um. The slice floorplan keeps that width, reports the width that the cell area alone would give (441.0 um in slice-rt-8, *Slice strip*), and stops if its regions need more. A wider slice takes its width from the top's columns, and a slice 0.59 um wider left overflow in the top's west column at global route (``runs/slice_rt5.rst``).
