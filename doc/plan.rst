Design plan of pecan-qpe
========================

pecan-qpe is the queue-pair error-state and flush unit of one 800G scale-up port of the NIC. It serves 2,048 queue pairs. For every pair it tracks acknowledgements, retries and remote NAKs, moves the pair to ERROR on a failure, and completes every posted work request exactly once, in posting order per pair. A pair in ERROR has its whole list flushed while the other pairs keep running.

The block is built as four identical hardened slices (``qpe_slice``, placed as ``u_slice0`` to ``u_slice3``) under a common top (``qpe_top``). Slice ``s`` owns the 512 pairs whose queue-pair bits [1:0] equal ``s``. The top decodes the event stream, carries doorbell posts across from the host clock, steers both to the slices, keeps the per-pair error record and drives four completion lanes. The process is ASAP7 with LVT and RVT cells only. ``core_clk`` runs at 835 MHz.

Ports, word formats and the outcome of every request are specified in *Interface of pecan-qpe*. This plan covers what is behind the ports. Where the two differ, the interface holds.

Units and memories
------------------

The design contains 43 SRAM macros, all behind the wrappers in ``rtl/lib``. Planned size is about 22,000 cells per slice and 10,000 in the top, or about 98,000 placed instances. ``RECORDS``, the number of records per slice, is 1,024 in this plan. It can drop to 512 if trial synthesis needs the area, and the record bank counts and the flush time then halve.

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

- ``ACK`` stores the acknowledged PSN, clears the retry count when it advances, and marks the pair for retirement.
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

- The walker's current pair and its prefetched next pair are pinned until their updates are in the cache.
- The walker's prefetch fill goes first, then event fills. A post fill that has waited 8 cycles goes ahead of events. See Flush time for why the walker comes first.
- After a core reset the banks are cleared (256 cycles) before the first fill.

Post ingress
~~~~~~~~~~~~

Each post goes through four steps:

1. A free record N is taken.
2. N's wr_id word and its link word (link valid clear) are written.
3. Once both writes are in the SRAM, the context is updated in one step: tail N, count plus one, head N if the list was empty, and the pending bit if the pair is in ERROR or N's PSN is already acknowledged.
4. If the list held an old tail T, T's link word is read, and written back with link N and link valid set.

Step 4 is skipped when the previous post to the pair is still in flight and its word can be forwarded. The SRAM has no write mask, which is why step 4 reads T before writing it.

Publishing in one step matters. A post that wrote its tail from a stale read could lose an ERROR update, and a post published in two passes could link a record that the walker had already freed.

Record pool and free list
~~~~~~~~~~~~~~~~~~~~~~~~~

The free list is a bitmap per bank (1,024 flops in all) with a find-first per bank that keeps two free indices ready. Allocation prefers a bank with no queued write. Record writes wait in a two-entry write buffer per bank. Walker reads have priority, except that a full buffer, or the link write that a stalled walker waits for, takes its bank for one cycle.

A record is freed only after its link has been read valid, or when the cache shows that it is still the tail at the walker's update. A post therefore never writes a freed record.

Walker
~~~~~~

One walker serves both retirement and flush. A pending bitmap (512 flops) and a round-robin pick choose the next pair. An event that gives an idle walker work (an ACK with records to retire, or a failure) starts it directly. The walker starts from the head in the cache and counts as busy until its last update is in the cache.

The next-record fetch is a one-cycle loop. It selects the link of the bank just read, compares the current record with the tail and drives the next address. The chip enable goes only to the bank of the next record (decoded from ``next[1:0]``), so each record costs one link read and one wr_id read, and the other banks stay free for posts. A record that is not the tail and whose link valid is clear stalls the walker until its link write lands.

On a READY pair the walker retires from the head while the record's PSN is at or below the acknowledged PSN. The stop decision comes one cycle after the read, so one extra read is discarded per turn.

On an ERROR pair the walker goes to the tail and gives each record its status:

- While bit 63 is clear, a record at or below the acknowledged PSN (valid) completes with SUCCESS.
- The first record that is not takes RETRY_EXCEEDED, REMOTE_NAK or, for a forced error, FLUSH, and bit 63 is set.
- While bit 63 is set, every record takes FLUSH without a PSN compare.

Bit 63 is kept in the context rather than in the walker, because a turn can end after 64 records and the pair resumes later. A pair leaves ERROR only at a core reset, so the flag is cleared only by the context clear.

When other pairs are pending, a turn ends after 64 records. During a turn the walker prefetches the next pending pair's context and head, and goes from one pair's tail to the next pair's head without a bubble. The tail is known before the read, so the change of pair costs no extra read. With no other pair pending the walk runs on without a break.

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

Internal resets are synchronous, because the ASAP7 scan flops have no asynchronous reset. Each reset pin enters a ``qpe_sync`` in every clock domain it clears, and the internal reset follows the pin two edges later. ``evt_ready`` falls at the same edge as the internal core reset.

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

The count is 8 cycles against the limit of 10. The two spare cycles are kept for repeater flops if the crossing of the 375 um slice does not fit in the stages above. The context store is at the west end and the formatter at the east end, so each stage moves the data east.

Flush time
----------

For one pair holding all 1,024 records of its slice, a NAK at cycle 0 gives its first completion at cycle 8, as for an ACK. The walker then issues one record per cycle without a break, because no other pair is pending. The last completion is seen at 8 + 1,023 = 1,031 cycles, 9 cycles inside the 1,040-cycle limit. This needs the completion writer to return lane credits as fast as words leave.

For 512 pairs of one slice holding two records each, the walker takes two cycles per pair and changes pair without a bubble, so the walk is again 1,024 cycles and the last completion is due at about 1,031 cycles after the first NAK. Here the context banks are the tighter resource:

- Each of the 512 NAKs needs a fill and a write-back, 1,024 accesses.
- Offered at one per cycle, the NAKs arrive faster than the walker's one pair per two cycles. Pairs waiting for the walker leave the 8-entry cache and must be filled again, which can cost one more fill and write-back per pair, 1,024 more accesses.
- 2,048 accesses on two banks take 1,024 cycles, which is the whole walk.

The banks therefore run full for the length of the flush. Events may be held back by ``evt_ready``, but the walker may not, so its prefetch fill is served before event fills. With events first and an 8-cycle age limit, each two-cycle turn could wait up to 8 cycles for its fill. The margin to 1,040 is 9 cycles, so ``flush_cycles_short_lists`` is the figure to watch.

Timing budgets
--------------

The slow corner is SS, 0.63 V, 100 C, and the fast corner FF, 0.77 V, 0 C. Sign-off applies 5% OCV. The SRAM views of the kit are typical only, so every SRAM arc carries a further 10% derate and every figure that depends on it is an estimate.

Setup at SS
~~~~~~~~~~~

The SRAMs have a clock-to-Q of 218 ps and a setup of 50 ps in their views. Launch delays take both derates (218 x 1.1 x 1.05 = 251.8 ps). The SRAM setup takes only the 10%, since OCV derates delays and not checks (50 x 1.1 = 55 ps). The kit's SDFHx1 (RVT, SS) has 91 to 112 ps of clock-to-Q at 3 to 6 fF and about 32 to 37 ps of setup. We take 110 ps (115.5 ps with OCV) and 40 ps. What is left is then divided by 1.05 for the OCV on the logic and wire itself.

==============================  =======================================  =========  ================
path                            arithmetic (ps)                          remainder  logic and wire
==============================  =======================================  =========  ================
SRAM to SRAM (walker loop)      1,197.6 - 36 - 251.8 - 55                854.8      814
SRAM to flop (cache fill)       1,197.6 - 36 - 251.8 - 40                869.8      828
flop to SRAM (address, data)    1,197.6 - 36 - 115.5 - 55                991.1      944
==============================  =======================================  =========  ================

The walker loop gets its 814 ps for the bank select, the tail compare and the address fan-out to four banks. The link banks stand around the walker to keep those wires short. The cache update path (PSN serial compare, count update, merge) has the 828 ps of the second row. Skew between the SRAM and flop clock pins comes out of these figures at sign-off.

Hold at FF
~~~~~~~~~~

An SRAM input needs 50 x 1.1 = 55 ps of hold plus 8 ps of uncertainty, 63 ps in all. The SDFHx1 clock-to-Q at FF is 33 to 43 ps at 0.7 to 2.9 fF, and 31 to 41 ps after the early derate of 0.95. An input driven straight from a flop is therefore 22 to 32 ps short and needs one or two hold buffers. A slice has 10 x 74 = 740 SRAM inputs besides the clocks, so we count 700 to 1,400 hold cells in the slice estimate. The SRAM outputs launch at least 218 x 0.9 x 0.95 = 186 ps after the clock and need no hold fixing.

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

Vt plan
-------

Only LVT and RVT cells are used. The flow copies the platform at build time without any SLVT file, and a check fails on any SLVT library read or SLVT cell in a netlist.

- Flops, clock buffers, clock gates and hold buffers are RVT.
- Logic is LVT where timing needs it, the walker loop first.
- After routing, cells with slack are recovered to RVT.

At least 30% of the standard cells at each level must be RVT, for the port's idle power budget. Our Vt-mix report counts this per level.

Floorplan
---------

The outline is a 2:1 rectangle, long east-west. Data enters at the west and leaves at the east, so the slices are east-west strips stacked north to south, and the top's own logic sits in a west and an east column. The figures below are a first estimate from the macro sizes. They will be redone from the first synthesis, and the outline is fixed at RTL freeze.

Slice strip
~~~~~~~~~~~

- Macros: 10 x 16.72 x 42.0 um = 7,022 um2.
- Cells: about 3,500 um2 (22,000 cells).
- At 53% utilization, counted as the layout tools do (cells, taps and macros over the core): 10,522 / 0.53 = 19,850 um2.
- Height: one macro (42 um) and about 40 cell rows, or 196 rows of 0.27 um = 52.92 um.
- Length: 19,850 / 52.92 = 375 um.

The ten macros stand in one row, oriented R0 or MY so that their pin edge (M4, on one short side) faces a logic channel. The macro row takes 167 um of the 375 um, and the rest holds the full-height logic. The context pair sits near the west end. The link banks stand as two facing pairs around the walker to keep the loop short. The wr_id banks sit toward the formatter at the east end.

Slice signal pins sit on the west and east edges, on M4 and M6. The west edge carries 359 of them (``evt_``, ``post_``, ``err_``, ``rsp_``, ``drop_count``, reset, ``scan_en``, ``scan_in``) in 52.92 um, about 180 per layer, or one every 0.29 um (6 M4 tracks, 4.6 M6 tracks). The east edge carries 134 (``cpl_``, ``scan_out``). The clock pin sits at mid-length on the channel side.

Die
~~~

Slices alternate R0 and MX, so that slices 0 and 1, and slices 2 and 3, face each other across a common channel that carries their clock and supply connections. The channel between slices 1 and 2 is a plain one. No channel is wider than 12 um.

- Height: 4 x 52.92 = 211.7 um of strips and about 11 um of channels, about 223 um.
- Width: 2 x 223 = 446 um, of which 375 um is slice and about 70 um is left for the two columns.
- West column: the error-record macro (20.33 x 166.6 um) stands upright, with the two FIFO macros (8.36 x 33.6 um) beside it, which needs about 35 um with halos and logic.
- East column: the lane output and credit registers and the port buffers.

The top's own 10,000 cells are about 1,600 um2 at the slices' average cell size, so the columns are not area-limited. Their width is kept for the pins and the port registers.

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

The 538 east pins on 223 um are one per 0.41 um, which fits on M4 and M6 with room to spare. Slices route on M1 to M6 and the top on M7, which runs north-south only over the slices. M8 and M9 carry power.

Clock plan
----------

``core_clk`` enters at the west and runs along these two channels to each slice's mid-length clock pin, with separate branches to the west and the east column. Port budgets count from the mean arrival at the top's port registers, so the absolute insertion cancels. The port registers of both columns must lie within 5% of the period (60 ps) of that mean. The east branch is the longer one, so the west branch is padded to match.

Each slice's tree publishes its insertion delay in the slice timing model, and the trunk reaches the slice pins that much earlier than the columns. The registers at the two ends of each hop between the levels absorb the remaining skew, with hold buffers where needed. Flat timing across the hierarchy checks the result, because the sign-off of the top alone times each slice by its timing model.

``db_clk`` stays in the west column. Clock gates come from synthesis as ``qpe_clock_gate`` (ICGx1), with the test enable on ``scan_en``.

Power grid
----------

- Slice: M1 and M2 rails, M5 and M6 straps, supply pins on M6. The M5 straps cross the macros' M4 supply pins.
- Top: M7 straps, and an M8 and M9 mesh with the block's supply pins on M9. Via stacks follow the cut pitches of the kit.

The static drop budget is 3% of the supply per rail. The drops of the two levels add, so it is split as 1% inside the slice and 2% in the top grid down to the slice pins. For the analysis the macros are taken at 1.4 mW per 256x64, 1.1 mW per 128x64 and 2.6 mW for the 2048x39, which is 60.8 mW for the 43 macros. These are estimates. Cell power comes from the activity of the workload run.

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

Both check exactly-once completion in order, the status of each record, record ownership (no write to a freed record) and deadlock. ``make model`` runs them outside CI. Each counterexample becomes a directed bench case. A model that runs longer than five minutes is cut down, and what it leaves out is written beside it.

A Python reference model follows the interface specification, and the self-checking top-level testbench compares the block against it. The testbench is written from the specification, not from the RTL, and by a different author.

Bench runs
~~~~~~~~~~

The table lists the planned runs. Names ending in ``*`` stand for a family of runs, one per case.

==============  =========================================================================  ===============================
run             content                                                                    figures
==============  =========================================================================  ===============================
``workload``    sustained mixed traffic over all pairs, activity for power                 none
``rates``       one event and one post offered per cycle, spread, one pair, one bank         ``event_rate``, ``post_rate``
``latency``     uncontended ACK retiring one record                                        ``ack_latency_cycles``
``flush``       NAK on one pair holding 1,024 records, then on 512 pairs of two records    ``flush_cycles``, ``flush_cycles_short_lists``
``races*``      directed races (post against NAK and flush, ACK pairs, late events)        none
``resets*``     each reset alone and both, mid-traffic, at minimum length, first access    none
==============  =========================================================================  ===============================

============================  =====================================================================================  ========
figure                        definition                                                                             limit
============================  =====================================================================================  ========
``event_rate``                events accepted per ``core_clk`` cycle while one is offered every cycle                >= 1.0
``post_rate``                 posts accepted per ``db_clk`` cycle while one is offered every cycle                   >= 1.0
``ack_latency_cycles``        accepting edge of the ACK to the first edge with ``cplN_valid`` high                   <= 10
``flush_cycles``              accepting edge of the NAK to the last flush completion, one pair with 1,024 records    <= 1,040
``flush_cycles_short_lists``  accepting edge of the first NAK to the last completion, 512 pairs of two records       <= 1,040
============================  =====================================================================================  ========

The first four figures are goals in the sign-off limits. ``flush_cycles_short_lists`` is not, so the ``flush`` run itself fails when it is over 1,040.

The reset runs hold each reset for exactly the minimum length, start from a random state, and place the reset in each cycle of a post's transfer between the clocks. The first event and the first post after each reset are sent at the earliest cycle the interface allows.

Own checks
~~~~~~~~~~

Beyond the ``signoff`` command the project has its own short scripts for:

- a scan shift simulation through all 18 chains
- a four-state simulation in Icarus in which no control output is unknown after reset
- flat timing across the hierarchy
- the Vt mix (at least 30% RVT per level) and the absence of SLVT
- the floorplan targets (utilization, channel width, pin sides, macro orientation, routing layers)

Open items
----------

- The fill order of the context cache (walker prefetch before events) departs from the reviewed plan, which served events first. It follows from the bank count in Flush time and still needs the same review as the other changes.
- The outline and the slice strip are estimates from the macro sizes and will be redone from the first synthesis.
- Every SRAM timing figure rests on typical-only views and is an estimate.
- No bench run, model or own check listed above has passed yet.
