Interface of pecan-qpe
======================

pecan-qpe keeps the error state of 2,048 queue pairs and completes every posted work request exactly once. Events from the receive transport and doorbell posts from the host enter at the west edge. Completions leave on four lanes at the east edge. This note gives what is seen at the ports of ``qpe_top`` and of the hardened slice ``qpe_slice``, the formats bit by bit, and the outcome wherever two requests meet on one queue pair, record, bank or lane. It is the reference for the testbench and the reference model.

Terms
-----

- A pair is a queue pair, numbered 0 to 2,047. Slice ``s`` serves the pairs whose bits [1:0] equal ``s``. Its local pair number is bits [10:2].
- A record is one posted work request held by a slice until it completes.
- PSNs are 24-bit serial numbers. ``a`` is after ``b`` when ``(a - b) mod 2^24`` lies between 1 and 2^23 - 1. ``a`` is at or below ``b`` when ``a`` is not after ``b``. An ``ACK`` or ``NAK`` never moves ``ack`` 2^23 or more past the PSN of a record still in the pair's list; such events are forbidden.
- An edge is a rising edge of the named clock. A transfer happens at an edge where its valid (and ready, where there is one) is high.

Top ports
---------

All data ports are sampled or launched by registers next to the pins.

==================  ===  =====  ========  =====  ==========================================================
port                dir  width  clock     edge   use
==================  ===  =====  ========  =====  ==========================================================
``core_clk``        in   1                west   core clock, 835 MHz
``db_clk``          in   1                west   doorbell clock, 625 MHz, asynchronous to ``core_clk``
``core_rst_n``      in   1      async     west   core reset, active low
``db_rst_n``        in   1      async     west   doorbell reset, active low
``evt_valid``       in   1      core      west   event present
``evt_data``        in   64     core      west   event word
``evt_ready``       out  1      core      west   events are accepted
``db_valid``        in   1      db        west   doorbell post present
``db_data``         in   128    db        west   post word
``db_credit``       out  1      db        west   one pulse per free FIFO entry
``cplN_valid``      out  1      core      east   completion word on lane N (N = 0 to 3)
``cplN_data``       out  128    core      east   completion word
``cplN_credit``     in   1      core      east   one pulse per slot returned by the completion writer
``scan_en``         in   1                west   scan shift enable, test enable of every clock gate
``scan_in``         in   18                west   scan chain inputs
``scan_out``        out  18                east   scan chain outputs
==================  ===  =====  ========  =====  ==========================================================

Scan chains 0 to 15 are the slices' (four each, slice ``s`` owns chains ``4s`` to ``4s+3``). Chain 16 is the top's ``core_clk`` chain and chain 17 its ``db_clk`` chain. In functional mode ``scan_en`` is low and ``scan_in`` is ignored.

Events
------

An event is accepted at a ``core_clk`` edge where ``evt_valid`` and ``evt_ready`` are both high. The block takes one event per cycle as long as ``evt_ready`` stays high. ``evt_ready`` is a register output. When it is low, ``evt_valid`` is ignored.

=========  =====  ===========================================================
bits       name   use
=========  =====  ===========================================================
[63:60]    type   event type, table below
[59]              reserved, ignored
[58:48]    pair   queue pair
[47:24]    psn    PSN (ACK, NAK, RETRY)
[23:16]    synd   NAK syndrome
[15:3]            reserved, ignored
[2:0]      limit  retry limit (CFG_RETRY_LIMIT)
=========  =====  ===========================================================

=====  =====================  =================================================================================
type   name                   effect
=====  =====================  =================================================================================
0      ``ACK``                cumulative acknowledge of every PSN at or below ``psn``
1      ``NAK``                remote NAK at ``psn`` with syndrome ``synd``
2      ``RETRY``              the transport retransmitted ``psn`` once
3      ``CFG_RETRY_LIMIT``    the retry limit becomes ``limit``; applies to events accepted after this one
4      ``CFG_FORCE_ERROR``    the pair goes to ERROR
5      ``CFG_READ_ERROR``     returns the pair's error record on lane 0
6      ``CFG_READ_COUNTERS``  returns the drop counters on lane 0
7-15                          dropped, counted in the unknown-type counter
=====  =====================  =================================================================================

``evt_ready`` is low while the core reset is asserted inside the block, during the memory clear that follows it, and whenever a slice event queue or the response queue is nearly full. The host must treat it as a plain ready.

Doorbell posts
--------------

A post is written at a ``db_clk`` edge where ``db_valid`` is high. Posts are flow-controlled by credits. After the doorbell reset the block returns 128 credits on ``db_credit``, one pulse per ``db_clk`` cycle, and then one pulse each time an entry leaves the FIFO. The host sends a post only while it holds a credit. A post sent without a credit is dropped if the FIFO is full.

=========  ========  =========================================
bits       name      use
=========  ========  =========================================
[63:0]     wr_id     work request identifier, returned as is
[74:64]    pair      queue pair
[98:75]    psn       last PSN of the request
[106:99]   opcode    opcode, returned as is
[127:107]            reserved, ignored
=========  ========  =========================================

Posts leave the FIFO in arrival order. A post whose slice has no room waits at the head of the FIFO, so later posts to other slices wait behind it.

Completion lanes
----------------

Lane ``s`` carries the completions of slice ``s``. Lane 0 also carries the configuration responses. A word is sent at a ``core_clk`` edge where ``cplN_valid`` is high, at most one per cycle, and only while the lane holds a credit. Each word uses one credit and each ``cplN_credit`` pulse returns one. The credit count of every lane is zero after a core reset. The completion writer announces its free slots with one pulse per slot, no earlier than the 4th ``core_clk`` edge after ``core_rst_n`` rises. Pulses before that edge may be lost. A lane holds at most 63 credits.

Completion word (kind 0):

=========  ========  ==============================================
bits       name      use
=========  ========  ==============================================
[127:126]  kind      0
[125:124]  status    0 SUCCESS, 1 FLUSH, 2 RETRY_EXCEEDED, 3 REMOTE_NAK
[123:113]  pair      queue pair
[112:105]  opcode    from the post
[104:81]   psn       from the post
[80:64]              zero
[63:0]     wr_id     from the post
=========  ========  ==============================================

Error record response (kind 1), the answer to ``CFG_READ_ERROR``:

=========  ========  ==============================================
bits       name      use
=========  ========  ==============================================
[127:126]  kind      1
[125:124]            zero
[123:113]  pair      queue pair
[112:39]             zero
[38]       valid     the pair has failed since the last core reset
[37:36]    cause     0 none, 1 REMOTE_NAK, 2 RETRY_EXCEEDED, 3 forced
[35:32]    retries   the pair's retry count when it failed
[31:24]    synd      NAK syndrome, 0 for other causes
[23:0]     psn       failing PSN (see below)
=========  ========  ==============================================

Counter response (kind 2), the answer to ``CFG_READ_COUNTERS``:

=========  ==============================================================
bits       use
=========  ==============================================================
[127:126]  kind, 2
[125:80]   zero
[79:64]    slice 3 dropped events
[63:48]    slice 2 dropped events
[47:32]    slice 1 dropped events
[31:16]    slice 0 dropped events
[15:0]     events of an unknown type
=========  ==============================================================

Counters are 16 bits, saturate at 65,535 and clear at a core reset. Reading them does not clear them.

Queue pair state
----------------

Every pair is READY or ERROR. A core reset puts every pair in READY with an empty list, a retry count of zero, no acknowledged PSN and a cleared error record. A pair leaves ERROR only at a core reset.

Per pair the block keeps the acknowledged PSN ``ack`` with a valid bit, the retry count, the failure cause and a flag that the failure status has been given.

Events on a READY pair:

- ``ACK``: if ``ack`` is not valid, or ``psn`` is after ``ack``, then ``ack`` becomes ``psn`` (valid) and the retry count becomes 0. Otherwise nothing changes.
- ``NAK``: if ``ack`` is not valid, or ``psn - 1`` is after ``ack``, then ``ack`` becomes ``psn - 1`` (valid). Otherwise ``ack`` stays, so a record once at or below ``ack`` always completes with SUCCESS. The pair goes to ERROR with cause REMOTE_NAK, and the error record gets ``synd``, ``psn`` and the retry count.
- ``RETRY``: the retry count rises by one. If it is now above the retry limit that the event carries, the pair goes to ERROR with cause RETRY_EXCEEDED, and the error record gets syndrome 0, the event's ``psn`` and the new count.
- ``CFG_FORCE_ERROR``: the pair goes to ERROR with cause forced, and the error record gets syndrome 0, PSN ``ack + 1`` (0 if ``ack`` is not valid) and the retry count.
- ``CFG_READ_ERROR``: the record is read after every earlier event of the pair has taken effect, and before any later one.

On an ERROR pair, ``ACK``, ``NAK``, ``RETRY`` and ``CFG_FORCE_ERROR`` change nothing and are counted in the slice's dropped-event counter. The first failure stands, and the acknowledged PSN stays where the failing event left it. ``CFG_READ_ERROR`` is answered as on a READY pair.

The retry limit is 3 bits and 7 after a core reset. Each event carries the limit in force when it was accepted, so a new limit applies exactly to the events accepted after ``CFG_RETRY_LIMIT``. With limit ``L`` the pair fails on the ``(L+1)``-th ``RETRY`` without an advancing ``ACK`` between them.

Completion status
-----------------

Each pair's records form a list in posting order. The order of posts to one pair is their order at ``db_data``. A record completes exactly once, and the records of one pair complete in their posting order. Records of different pairs complete in any order, also within one lane.

On a READY pair a record completes with SUCCESS once ``ack`` is valid and its PSN is at or below ``ack``, and every earlier record of the pair has completed.

On an ERROR pair every record completes, in order, without further events:

1. A record whose PSN is at or below ``ack`` (with ``ack`` valid) completes with SUCCESS, as long as the failure status has not yet been given.
2. The first record that does not meet rule 1 completes with RETRY_EXCEEDED or REMOTE_NAK for those causes, and with FLUSH for a forced error. From then on the failure status counts as given.
3. Every later record completes with FLUSH, whatever its PSN.

Posts to an ERROR pair are accepted and appended, and complete by the same rules behind the records already in the list. With well-formed traffic the failing request is in the list when the pair fails, so such posts complete with FLUSH. If the error names no outstanding request (every record in the list is at or below ``ack``), the first later post takes the failure status instead.

Examples (retry limit 7 unless stated):

- Records with PSNs 10, 20 and 30, ``ACK 5``, then ``NAK 25``: ``ack`` becomes 24. Records 10 and 20 complete SUCCESS, 30 completes REMOTE_NAK.
- Records 10, 20, 30, ``ACK 10`` stored but not yet retired, then ``NAK 20``: 10 SUCCESS, 20 REMOTE_NAK, 30 FLUSH.
- Records 10, 20, 30, retry exhaustion, then a late ``ACK 30``: the ACK is dropped and counted. 10 RETRY_EXCEEDED, 20 and 30 FLUSH.
- Limit 0: the first ``RETRY`` fails the pair. Limit 7: the eighth does.

Responses
---------

``CFG_READ_ERROR`` travels through the pair's slice behind the pair's earlier events and returns on lane 0 as a kind 1 word. ``CFG_READ_COUNTERS`` is answered by the top directly as a kind 2 word, with the counters as they stand when it is decoded, so drops of events still queued in a slice may be missing from it. Responses share lane 0 with slice 0's completions. The order between responses and completions on lane 0 is free. Two ``CFG_READ_ERROR`` responses keep their order when they name pairs of one slice. Otherwise the order of responses is free.

Throughput and latency
----------------------

- The block accepts one event per ``core_clk`` cycle and one post per ``db_clk`` cycle when the traffic is spread over the pairs, and also when all of it goes to one pair.
- Posts to up to four pairs of one slice, each post to one of them at random, are also accepted at one per ``db_clk`` cycle. With more pairs of one slice the post rate falls, because an old tail that is not one of the last eight published posts is read and written back in two cycles, and events to many pairs of one slice are slowed by the cache's fills and write-backs. No rate is given for these cases.
- Events to different pairs of one context bank that all miss the context cache are accepted at one every two cycles, and ``evt_ready`` falls to hold them back. This holds while the flush walker takes its contexts from the other bank.
- The walker's context fills share the bank with the events' fills. A walker fill waits behind the events' misses for at most 8 cycles, and then goes first. When every miss also writes a context back to that bank, each event and each walker fill takes the bank for two cycles, and the events are accepted at 7 in 18 cycles (0.389) or more.
- The walker serves the pending pairs of a slice in turn, and between two of those picks it takes at most one pair straight from an event. A due record therefore waits for at most one turn of each other pending pair, one turn of an event's pair beside each of those, and the turns already in the walker, each turn of at most 64 records.
- Each slice sends up to one completion per cycle. A flush of 1,024 records completes within 1,040 cycles of the NAK at the pins, both when one pair holds all the records and when 512 pairs hold two each, while no posts go to the pairs being flushed. For slice 0 the figure holds with no responses on lane 0, since each response takes one lane cycle from the flush.
- Posts to the pairs being flushed slow the flush by much more than their own lane cycles, because each post is a context miss that shares the banks with the walker's fills. No figure is given for that case.
- An uncontended ``ACK`` that retires a record gives its completion at the east pins within 10 ``core_clk`` cycles, counted from the edge that accepts the ACK to the first edge at which ``cplN_valid`` is high.

Resets
------

Both reset pins are asynchronous and active low. Each enters a two-flop synchronizer in each clock domain it resets. The synchronizer output falls at the second edge of that clock after the pin falls, and the registers behind it are reset at the third edge, from which ``evt_ready`` is low. The slices take the core reset one edge later, each from a register of its own in the top. Transfers at the pins between the fall of the pin and that third edge may be lost, and ``db_credit`` pulses up to the third ``db_clk`` edge after ``db_rst_n`` falls must be ignored by the host. The reset ends in the same way, two edges after the pin rises. Both clocks must run during a reset. Each reset must be held low for at least 8 ``core_clk`` cycles and 6 ``db_clk`` cycles (9.6 ns).

==============  ============================================================================================================================
reset           effect
==============  ============================================================================================================================
core reset      Clears every slice (records, lists, pending work), the lanes and their credits, the response queue, the retry limit (to 7) and the counters. After it ends, the context banks (256 cycles) and the error record (2,048 cycles) are cleared. The two clears run side by side, and ``evt_ready`` rises at the 2,051st ``core_clk`` edge after ``core_rst_n`` rises. No post leaves the FIFO until both clears are done. Posts already in the FIFO stay there and are delivered afterwards, so no credit is returned for them twice. Completions that were not yet sent are lost.
doorbell reset  Clears the FIFO pointers and the credit counter on both sides. Posts still in the FIFO are discarded. After it ends, 128 credits are returned. The host drops its own credit count at the same time. Posts already in the slices are unaffected.
both            Both effects. Both clear sequences run.
==============  ============================================================================================================================

No port accepts a transfer while the logic behind it is in reset: ``evt_valid`` is ignored while ``evt_ready`` is low, ``db_valid`` is ignored from the third ``db_clk`` edge after ``db_rst_n`` falls to the first edge after it rises, and ``cplN_credit`` pulses are ignored during the core reset. The first event after a core reset is accepted at the first edge at which ``evt_ready`` is high. The first post after a doorbell reset may be sent in the cycle after the first credit pulse.

Slice ports
-----------

``qpe_slice`` is placed four times. Its inputs come from the top's steering registers and its outputs go to the top's east column registers and the error-record arbiter. It has no asynchronous input.

===============  ===  =====  ==============================================================================
port             dir  width  use
===============  ===  =====  ==============================================================================
``core_clk``     in   1      clock
``core_rst_n``   in   1      synchronous reset from a register of its own in the top, active low
``scan_en``      in   1      scan shift enable
``scan_in``      in   4      scan chain inputs
``scan_out``     out  4      scan chain outputs
``evt_valid``    in   1      event, always accepted
``evt_data``     in   48     slice event word
``evt_ready``    out  1      the event queue has at least 8 free entries and the context clear is done
``post_valid``   in   1      post, always accepted
``post_data``    in   105    slice post word
``post_ready``   out  1      the post queue has at least 2 free entries and the context clear is done
``err_valid``    out  1      error report or read request
``err_data``     out  48     slice error word
``err_ready``    in   1      the top takes the word
``rsp_valid``    in   1      configuration response to merge into the lane (slice 0 only)
``rsp_data``     in   128    lane word, sent as is
``rsp_ready``    out  1      the slice takes the response
``cpl_valid``    out  1      completion word
``cpl_data``     out  128    lane word, with pair bits [1:0] (word bits [114:113]) zero
``cpl_credit``   in   1      one credit returned
``drop_count``   out  16     dropped-event counter
===============  ===  =====  ==============================================================================

``evt_ready``, ``post_ready`` and ``rsp_ready`` are register outputs. The top stops sending events within 6 cycles after ``evt_ready`` falls and sends at most one post after ``post_ready`` falls. ``err`` and ``rsp`` transfer at an edge where valid and ready are both high. ``rsp_ready`` is high in a cycle in which the slice holds a lane credit, except after a response while completions are waiting. It then stays low until a completion has been sent, so that responses and completions alternate at any credit count. A slice knows only its local pair, so the top's east column writes the lane number into word bits [114:113] of every completion.

Slice event word:

=========  ======  ================================================================
bits       name    use
=========  ======  ================================================================
[47:45]    type    0 ACK, 1 NAK, 2 RETRY, 4 CFG_FORCE_ERROR, 5 CFG_READ_ERROR
[44:36]    pair    local pair
[35:12]    psn     PSN
[11:4]     synd    syndrome
[3:1]      limit   retry limit stamped by the decoder
[0]                zero
=========  ======  ================================================================

The top never sends types 3, 6 and 7 to a slice. A slice drops them without counting them.

Slice post word: wr_id [63:0], local pair [72:64], PSN [96:73], opcode [104:97].

Slice error word:

=========  =======  ===================================================
bits       name     use
=========  =======  ===================================================
[47]       kind     0 error report, 1 read request
[46:38]    pair     local pair
[37:36]    cause    as in the error record
[35:32]    retries  retry count
[31:24]    synd     syndrome
[23:0]     psn      failing PSN
=========  =======  ===================================================

Error words leave the slice in the order of their events. A read request carries only its pair. The top writes a report into the error record at address ``{pair, s}`` with the valid bit set, and answers a read request from the same address. The arbiter serves the four slices round robin, so the report of a pair is written before any later read request of that pair is answered.
