Design review of pecan-qpe
==========================

The plan was reviewed twice before the slice RTL, each time by working concrete cases through it and recomputing its budgets. Only faults shown with a failing case were kept. Each row gives the case, its severity, the fix that went into the plan (or the reason for none) and what covers it. Run names are the bench runs of *Design plan of pecan-qpe*, and every run named here passes under ``signoff run signoff/qpe_top.toml --only lock,design,bench``. The two Murphi models pass with ``make -C model model``. Entries marked as placed timing rest on placement at SS with ideal clocks. Hold at FF, the clock trees, routing and flat timing are checked on the routed layouts of record, by the sign-off runs slice-rt-8c and top-rt-12d with extracted parasitics at SS, TT and FF, and by flat timing of both levels on slice-rt-8 and top-rt-12. Every SRAM timing figure rests on typical-only views and is an estimate.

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
     - pipeline model, ``races_order`` (post racing a NAK with the pool nearly full), ``races_flow`` (case C4)
   * - R2
     - The tail was published when its link write was issued, but buffered writes lose to walker reads. The walker reads T's stale link, or a new record before its words land, and completes another request's wr_id.
     - serious
     - The new record's words are written first and the tail is published once they are in the SRAM. The walker stalls on a non-tail record whose link valid is clear, and that write takes its bank.
     - pipeline model, ``races_order`` (flush while posts stream in)
   * - R3
     - The walker read all four link banks every cycle with priority. A 1,024-record flush blocked the posts of its slice, and through the in-order FIFO those of every slice, for about 860 cycles.
     - serious
     - The chip enable goes only to the next record's bank, decoded from bits [1:0] of its index (``issue_record`` in the walker).
     - ``flush`` (posts to other slices pass the FIFO during both flushes), placed timing (ideal clocks) and routed timing in sign-off (slice-rt-8c) of the walker loop. The post rate during a flush is not measured.
   * - R4
     - One pair at full rate (0.75 posts and 0.75 ACKs per cycle) needs 2.25 context slots per cycle from a pipeline that issues one. Walker updates per record stretch a flush to 1,365 to 1,800 cycles. ACKs alternating between two pairs of one bank starve posts and walker updates.
     - serious
     - An 8-entry write-back context cache applies one event, one post and one walker update per cycle. The banks see only fills and write-backs, and a waiting fill is served after 8 cycles.
     - ``workload`` and ``rates`` (spread and one pair 1.0, two pairs of one bank 0.9987, see I5), ``flush`` with background traffic
   * - R5
     - ``ACK(P,20)`` started the idle walker from a head that a waiting update had already passed, and a record completed twice.
     - serious
     - The walker counts as busy until its last update is in the cache, and starts from the head in the cache.
     - pipeline model, ``races_order`` (two ACKs in consecutive cycles behind bursts of 0 to 16 events)
   * - R6
     - A core reset cleared the FIFO and returned 128 credits while the host still held unused ones (216 credits for 128 entries), or lost the credits of discarded posts.
     - serious
     - The FIFO pointers and the credit counter belong to the doorbell reset alone. A core reset only stops the read side until the memory clear ends.
     - ``reset_core``, ``reset_db`` and ``reset_both`` (mid-traffic, credits checked, reset swept over a post's crossing)
   * - R7
     - Balancing the east lane registers to the slices' boundary registers would take 400 to 450 ps of insertion. The insertion cancels in the port budgets, but the port registers of both columns must lie within 5% of the period of their mean.
     - moderate
     - Separate clock branches to both columns, the west one padded to match. Each slice publishes its insertion in its timing model, and the hops between levels absorb the skew with hold buffers.
     - port-register skew in sign-off, 50.1 ps at SS in the slice (slice-rt-8c) and 41.8 ps at the top (top-rt-12d) against 59.9 ps, and flat timing of both levels on slice-rt-8 and top-rt-12
   * - R8
     - A post appended after its pair's walk had ended (pair in ERROR, or PSN already acknowledged) was never scheduled.
     - moderate
     - The post sets the pair's pending bit in both cases.
     - ``races_order`` (posts after a failure and below the acknowledged PSN)
   * - R9
     - With ``ACK(P,10)`` stored but not yet retired, ``NAK(P,20)`` gave the acknowledged record the failure status.
     - moderate
     - Records at or below the acknowledged PSN complete with SUCCESS, and the first one above takes the failure status.
     - ``races_order`` (NAK behind an ACK not yet retired)
   * - R10
     - A 3-bit retry count can never exceed a limit of 7.
     - moderate
     - The count is 4 bits in the context and in the error record.
     - ``races_events`` (limits 0, 2 and 7)
   * - R11
     - A RETRY queued before ``CFG_RETRY_LIMIT`` was judged against the new limit.
     - moderate
     - The decoder stamps the limit into each event.
     - ``races_events`` (RETRY ahead of a new limit)
   * - R12
     - A second failure (a RETRY in flight behind a NAK, or a forced error) overwrote the first cause and error record.
     - moderate
     - The first failure stands. Later failures to an ERROR pair are dropped and counted.
     - ``races_events`` (second failure), reference model
   * - R13
     - The acknowledged PSN had no valid state, so the first ACK after reset, or one after a wrap at 2^24, compared wrongly.
     - moderate
     - A valid bit cleared at reset, and a serial compare with a window of 2^23.
     - ``races_events`` (ACKs across the wrap, first ACK of a pair)
   * - R14
     - Posts entered the slices during the 256-cycle context clear and were wiped.
     - moderate
     - The FIFO read side stays stopped until both memory clears end.
     - ``reset_core`` and ``reset_both`` (first event and post after the reset)
   * - R15
     - Turns of 64 records added 45 to 75 cycles to a 1,024-record flush.
     - moderate
     - No break when no other pair is pending. Otherwise the next pair's context is read during the turn.
     - ``flush`` (``flush_cycles`` 1,032)
   * - R16
     - The SRAM budgets left out OCV, and the SRAM inputs need hold buffers at the fast corner (about 700 to 1,400 cells a slice).
     - minor
     - Budgets restated with OCV and the 15% SRAM derate of the constraints (853.4 ps, 813 ps of logic and wire). Hold buffers are counted in the cell estimate.
     - placed timing (ideal clocks) at SS, and setup and hold at SS, TT and FF in sign-off (slice-rt-8c, top-rt-12d)
   * - R17
     - "Banked by pair bit 0" read as the slice-select bit. 768 records did not fit the interleave. ``evt_ready`` stayed high for the two edges before the synchronized reset.
     - minor
     - Local pair bit 0 (queue-pair bit 2). ``RECORDS`` is 512 or 1,024. The two-edge reset latency is stated and ``evt_ready`` falls with the internal reset.
     - ``reset_core`` (events offered from the first cycle). The rest is wording.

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
     - ``races_order`` (failure status across walker turns), pair model
   * - S2
     - With 512 lists of two records, the flush misses one completion per cycle, because the walker stays busy until its last update and cannot start the next pair.
     - moderate
     - During a turn the walker fetches the next pending pair's context and head, and goes from one tail to the next head without a bubble. Both pairs stay pinned in the cache until their updates land. Fills keep the reviewed order (events first, a post or walker fill that has waited 8 cycles ahead of them), and an event can put its pair straight into the walker's next slot.
     - ``flush`` (``flush_cycles_short_lists`` 1,033 against 1,040)
   * - S3
     - An ACK to a pair in ERROR changed the statuses of records still to be flushed, depending on where the walker was.
     - serious
     - An ACK to an ERROR pair is dropped and counted, as NAK, RETRY and ``CFG_FORCE_ERROR`` are.
     - ``races_order`` (ACK to a pair in ERROR), pair model
   * - S4
     - A NAK failed the oldest outstanding request instead of the one its PSN names.
     - serious
     - A NAK to a READY pair sets the acknowledged PSN to its PSN minus one (valid) in the same update that sets ERROR.
     - ``races_order`` (NAK inside the third request), reference model
   * - S5
     - The lane credits had no defined start after a core reset.
     - moderate
     - Every lane's count is zero after a core reset. The completion writer announces its free slots with one pulse each, no earlier than the 4th ``core_clk`` edge after ``core_rst_n`` rises. Earlier pulses may be lost.
     - ``reset_core`` (credit pulses during the reset ignored, budgets of one and two credits per lane)
   * - S6
     - The error record had no source for the failing PSN on retry exhaustion.
     - minor
     - RETRY carries the retransmitted PSN, and the error record keeps it. A forced error records syndrome 0 and PSN ``ack + 1``, or 0 without a valid acknowledged PSN.
     - ``races_events`` (reads after each kind of failure)

Found in implementation
-----------------------

These faults came up after the reviews, in the models, the bench and the first placements. Each fix went into the specification or the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - I1
     - A record with PSN 20, ``ACK 20`` and then ``NAK 20`` one cycle later. The NAK set the acknowledged PSN back to 19, so the record completed with SUCCESS or REMOTE_NAK depending on whether the walker ran between the two events (model counterexample C1).
     - serious
     - A NAK moves the acknowledged PSN only forward (*Interface of pecan-qpe*, "Queue pair state").
     - pair model (``c1_nak_below_ack`` must still fail), ``races_flow`` (case C1 with gaps of 0 to 3 cycles), ``races_order`` (NAK below the acknowledged PSN)
   * - I2
     - The ``workload`` run gave ``post_rate`` 0.9903 and two pairs of one bank 0.9686. Spread posts missed the context cache and asked for their fills one at a time behind event fills, so the slices held ``post_ready`` low and the doorbell FIFO filled.
     - serious
     - Post ingress prefetches the next post's context through its own fill request while the current post writes its words. The free list never offers the bank of an old-tail write pushed in the same cycle.
     - ``workload`` (``post_rate`` 1.0), ``rates`` (``post_rate_two_pairs_one_bank``, see I5)
   * - I3
     - The first placement of the top missed setup by 107.3 ps from the core reset register through slice 0, out at its combinational ``rsp_ready`` (777 ps in the slice timing model) and back into the response queue, 19 levels.
     - serious
     - ``rsp_ready`` is a register in the completion formatter. It promises a credit for the next cycle, and after a response it stays low while completions wait, until one has been sent.
     - placed timing (ideal clocks) and routed sign-off timing (top-rt-12d) of the top, flat timing of ``rsp_valid`` into ``u_slice0`` (+25.3 ps at SS on top-rt-12), ``races_events`` (response backlog and response mix with lane 0 held)
   * - I4
     - With ``rsp_ready`` registered the top still missed by 47.2 ps, because one register reset the top's logic and all four slices, whose west edges span 250 um.
     - moderate
     - The slices take the core reset from a register apart from the top's logic, one edge later, and since run top-rt-6 each slice from a register of its own. ``evt_ready`` stays low until the slices' clear is done, so no event reaches a slice in that edge.
     - placed timing (ideal clocks) of the top, +5.7 ps (run top-4). Flat timing of the slice resets, +36.8 to +68.7 ps at SS on slice-rt-8 and top-rt-12. ``reset_core`` and ``reset_both`` (first access after the reset)
   * - I5
     - Posts to a few pairs of one slice fall below one per ``db_clk`` cycle, because step 4 reads an old tail that it cannot forward in two cycles. With the last two published posts kept, two pairs of one bank reached 0.9159 (doorbell credits returned per offered cycle), and 2, 4, 8 and 64 READY pairs of one slice 0.9355, 0.7489, 0.6883 and 0.6331.
     - serious
     - Step 4 keeps the link words of the last eight published posts. Two and four pairs of one slice now reach 1.0, two pairs of one bank 0.9987. Eight and 64 pairs (0.8709 and 0.6549) and 32 failed pairs (0.6300, bench at 22df02f) still fall short of Throughput and stand in ``signoff/pending``.
     - ``rates``, which holds 2 and 4 READY pairs of one slice (``post_rate_pairs_one_slice_2`` and ``_4``) to 1.0 and reports ``post_rate_two_pairs_one_bank``, 8 and 64 pairs and ``post_rate_failed_pairs_one_slice`` without a bar
   * - I6
     - An ACK whose pair's context has left the cache takes 10 cycles from west to east, exactly the limit. A warm context takes 9.
     - moderate
     - None. The cycle that was kept spare for a repeater stage is used, so no stage may be added on the ACK path.
     - ``latency`` (third ACK per slice, ``ack_latency_cold_cycles``, fails above 10)
