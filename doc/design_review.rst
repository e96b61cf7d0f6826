Design review of pecan-qpe
==========================

The plan was reviewed twice before the slice RTL, each time by working concrete cases through it and recomputing its budgets. Only faults shown with a failing case were kept. Each row gives the case, its severity, the fix that went into the plan (or the reason for none) and the run that must cover it. The run names are those of the bench runs in *Design plan of pecan-qpe*. None of the covering runs, models or timing reports has passed yet, so every entry is marked planned until it does.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A post reads its pair's tail T, a NAK takes the next context slot and writes ERROR, and the post then writes its tail from the stale read, so the ERROR update is lost. Publishing in two passes instead lets a walker update between them free T, T goes to another pair, and the late link write corrupts that pair's record.
     - serious
     - The post publishes tail, count and head in one context step. The old tail's link word has a link valid bit. The walker frees a record only after reading its link valid, or when the cache shows it is still the tail.
     - cycle model, ``races*`` (post against NAK and flush on a one-record list, pool nearly full), planned
   * - R2
     - The tail was published when its link write was issued, but buffered writes lose to walker reads. The walker reads T's stale link, or a new record before its words land, and completes another request's wr_id.
     - serious
     - The new record's words are written first and the tail is published once they are in the SRAM. The walker stalls on a non-tail record whose link valid is clear, and that write takes its bank.
     - cycle model, ``races*`` (flush of an ERROR pair while posts to it stream in), planned
   * - R3
     - The walker read all four link banks every cycle with priority. A 1,024-record flush blocked the posts of its slice, and through the in-order FIFO those of every slice, for about 860 cycles.
     - serious
     - The chip enable goes only to the next record's bank, decoded from ``next[1:0]``.
     - ``flush`` and ``rates`` (``post_rate`` to other pairs during a full flush), placed timing of the walker loop, planned
   * - R4
     - One pair at full rate (0.75 posts and 0.75 ACKs per cycle) needs 2.25 context slots per cycle from a pipeline that issues one. Walker updates per record stretch a flush to 1,365 to 1,800 cycles. ACKs alternating between two pairs of one bank starve posts and walker updates.
     - serious
     - An 8-entry write-back context cache applies one event, one post and one walker update per cycle. The banks see only fills and write-backs, and a waiting fill is served after 8 cycles.
     - ``rates`` (spread, one pair, two pairs of one bank), ``flush`` with background traffic, planned
   * - R5
     - ``ACK(P,20)`` started the idle walker from a head that a waiting update had already passed, and a record completed twice.
     - serious
     - The walker counts as busy until its last update is in the cache, and starts from the head in the cache.
     - cycle model, ``races*`` (two ACKs to one pair in consecutive cycles behind an event burst), planned
   * - R6
     - A core reset cleared the FIFO and returned 128 credits while the host still held unused ones (216 credits for 128 entries), or lost the credits of discarded posts.
     - serious
     - The FIFO pointers and the credit counter belong to the doorbell reset alone. A core reset only stops the read side until the memory clear ends.
     - ``resets*`` (core reset alone in mid-traffic with the credit count checked, reset in each cycle of a transfer), planned
   * - R7
     - Balancing the east lane registers to the slices' boundary registers would take 400 to 450 ps of insertion. The insertion cancels in the port budgets, but the port registers of both columns must lie within 5% of the period of their mean.
     - moderate
     - Separate clock branches to both columns, the west one padded to match. Each slice publishes its insertion in its timing model, and the hops between levels absorb the skew with hold buffers.
     - flat timing across the hierarchy, port-register skew at the top, planned
   * - R8
     - A post appended after its pair's walk had ended (pair in ERROR, or PSN already acknowledged) was never scheduled.
     - moderate
     - The post sets the pair's pending bit in both cases.
     - ``races*`` (both cases), planned
   * - R9
     - With ``ACK(P,10)`` stored but not yet retired, ``NAK(P,20)`` gave the acknowledged record the failure status.
     - moderate
     - Records at or below the acknowledged PSN complete with SUCCESS, and the first one above takes the failure status.
     - ``races*``, planned
   * - R10
     - A 3-bit retry count can never exceed a limit of 7.
     - moderate
     - The count is 4 bits in the context and in the error record.
     - ``races*`` (limits 7 and 0), planned
   * - R11
     - A RETRY queued before ``CFG_RETRY_LIMIT`` was judged against the new limit.
     - moderate
     - The decoder stamps the limit into each event.
     - ``races*``, planned
   * - R12
     - A second failure (a RETRY in flight behind a NAK, or a forced error) overwrote the first cause and error record.
     - moderate
     - The first failure stands. Later failures to an ERROR pair are dropped and counted.
     - ``races*``, reference model, planned
   * - R13
     - The acknowledged PSN had no valid state, so the first ACK after reset, or one after a wrap at 2^24, compared wrongly.
     - moderate
     - A valid bit cleared at reset, and a serial compare with a window of 2^23.
     - ``races*`` (ACKs across the wrap), planned
   * - R14
     - Posts entered the slices during the 256-cycle context clear and were wiped.
     - moderate
     - The FIFO read side stays stopped until both memory clears end.
     - ``resets*`` (a post in the first cycle allowed after a core reset), planned
   * - R15
     - Turns of 64 records added 45 to 75 cycles to a 1,024-record flush.
     - moderate
     - No break when no other pair is pending. Otherwise the next pair's context is read during the turn.
     - ``flush`` (``flush_cycles``), planned
   * - R16
     - The SRAM budgets left out OCV, and the SRAM inputs need hold buffers at the fast corner (about 700 to 1,400 cells a slice).
     - minor
     - Budgets restated with OCV and the SRAM derate (855 ps, 814 ps of logic and wire). Hold buffers are counted in the cell estimate.
     - placed and routed timing at SS and FF, planned
   * - R17
     - "Banked by pair bit 0" read as the slice-select bit. 768 records did not fit the interleave. ``evt_ready`` stayed high for the two edges before the synchronized reset.
     - minor
     - Local pair bit 0 (queue-pair bit 2). ``RECORDS`` is 512 or 1,024. The two-edge reset latency is stated and ``evt_ready`` falls with the internal reset.
     - ``resets*`` (``evt_ready`` at reset), planned. The rest is wording.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A failed pair's walk ends its turn and resumes later. The first record of the new turn takes the failure status a second time, and a post far ahead in PSN compares as acknowledged.
     - serious
     - Bit 63 of the context word is a walker-owned flag, failure status given. It is set at the first record of an ERROR pair that is not at or below the acknowledged PSN. While it is set, every record takes FLUSH without a PSN compare.
     - ``races*`` (directed), message model, planned
   * - S2
     - With 512 lists of two records, the flush misses one completion per cycle, because the walker stays busy until its last update and cannot start the next pair.
     - moderate
     - During a turn the walker prefetches the next pending pair's context and head, and goes from one tail to the next head without a bubble. Both pairs stay pinned in the cache until their updates land. The context banks then run full for the whole flush, so the walker's prefetch fill is also served before event fills. That change to the fill order has not yet been reviewed.
     - ``flush`` (``flush_cycles_short_lists``), planned. Open until the slice RTL exists.
   * - S3
     - An ACK to a pair in ERROR changed the statuses of records still to be flushed, depending on where the walker was.
     - serious
     - An ACK to an ERROR pair is dropped and counted, as NAK, RETRY and ``CFG_FORCE_ERROR`` are.
     - ``races*`` (late ACK after a failure), message model, planned
   * - S4
     - A NAK failed the oldest outstanding request instead of the one its PSN names.
     - serious
     - A NAK to a READY pair sets the acknowledged PSN to its PSN minus one (valid) in the same update that sets ERROR.
     - ``races*`` (NAK naming a later record), reference model, planned
   * - S5
     - The lane credits had no defined start after a core reset.
     - moderate
     - Every lane's count is zero after a core reset. The completion writer announces its free slots with one pulse each, no earlier than the 4th ``core_clk`` edge after ``core_rst_n`` rises. Earlier pulses may be lost.
     - ``resets*`` (first credit pulses after a core reset), planned
   * - S6
     - The error record had no source for the failing PSN on retry exhaustion.
     - minor
     - RETRY carries the retransmitted PSN, and the error record keeps it. A forced error records syndrome 0 and PSN ``ack + 1``, or 0 without a valid acknowledged PSN.
     - ``races*`` (error record read after retry exhaustion and after a forced error), planned
