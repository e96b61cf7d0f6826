Release 1.0
===========

Release 1.0 of pecan-qpe is ``qpe_top`` with its four ``qpe_slice`` instances, routed to GDS on ASAP7 with LVT and RVT cells at 835 MHz, and the hand-off views of both levels. It is commit e321a3d. Its figures come from run rb-2 (slice-rb-2 and top-rb-2, record ``runs/rb2.rst``): one ``make signoff`` on a fresh clone with an empty build folder, in which ``signoff run --release`` gave SIGNOFF PASS at both levels and every own check passed. The slice's half of that ``make signoff`` ran at 316709c and the top's at 4c7eea2. The stage scripts, constraints and RTL are the same at both, and the release commit differs from 4c7eea2 only in documents.

Targets
-------

====================================================  ====================================================================  ===================================================================================================================
target                                                limit                                                                 rb-2
====================================================  ====================================================================  ===================================================================================================================
setup at SS with OCV, slice                           WNS >= 0                                                              +9.8 ps (func), +6,051.2 ps (shift); TT +234.7 ps, FF +335.9 ps
hold, slice, every mode and corner                    >= 0                                                                  +8.2 ps worst (FF); TT +11.8 ps, SS +9.2 ps
setup at SS with OCV, top                             WNS >= 0                                                              +38.3 ps (func), +985.1 ps (shift); TT +241.4 ps, FF +335.6 ps
hold, top, every mode and corner                      >= 0                                                                  +12.7 ps worst (FF); TT +26.9 ps, SS +36.7 ps
flat timing of both levels (own check)                >= 0                                                                  SS: func +9.8 / +5.7 ps (setup / hold), shift +985.1 / +9.9 ps; FF: func +335.6 / +8.2 ps, shift +1,098.0 / +8.2 ps
clock slew at every tree pin                          <= 60 ps at TT                                                        slice 56.3 ps, top 42.6 ps
port registers within 5% of the period of their mean  <= 59.9 ps                                                            slice 50.1 ps, top 41.8 ps (SS)
no SLVT cell or library                               none                                                                  none (``scripts/check_slvt.py``)
RVT share per level                                   >= 30%                                                                slice 94.8% of 39,213 cells, top 85.7% of 12,145 (``scripts/vt_mix.py``)
ACK west to east, uncontended                         <= 10 cycles                                                          10 at most, also with the context read from its bank (``ack_latency_cycles``, ``ack_latency_cold_cycles``) (bench run ``latency``)
events and posts accepted per cycle                   1.0                                                                   1.0 and 1.0 for spread traffic and for one pair (bench runs ``workload``, ``rates``); missed for a few pairs of one slice, see Known limits
flush of 1,024 records                                <= 1,040 cycles                                                       1,032; 1,033 for 512 pairs of two (bench run ``flush``)
slice utilization                                     53%, judged at placement within 2 points                              52.2% placed; 54.5% routed (``scripts/check_floorplan.py``)
outline                                               2:1, east-west; die area <= 125,800 um2 (top), <= 24,750 um2 (slice)  501.58 x 250.79 um (125,789 um2); slice 442.75 x 55.89 um (24,745 um2)
static IR drop per rail                               <= 3% (1% slice, 2% top)                                              slice 0.52% (VDD), 0.59% (VSS); top 1.20% (VDD), 1.62% (VSS); sums 1.72% and 2.21% (``scripts/ir_budget.py``)
power at TT, workload run                             -                                                                     slice 47.3 mW, top 207.8 mW with its four slices (SRAM power estimated)
DRC and LVS                                           clean                                                                 slice 0 and top 0 beyond the stock markers; LVS clean at both levels
coverage                                              >= 90%                                                                100% of lines and of branches at both levels
mutants caught                                        85% of 30, 70% of 20                                                  slice 26 of 30 and 18 of 20; top 28 of 30 and 17 of 20
scan shift through all 18 chains (own check)          pass                                                                  pass, with the reset pins held low and held high
====================================================  ====================================================================  ===================================================================================================================

What was run
------------

- ``make signoff`` at both levels: synthesis to GDS, the hand-off views, ``signoff run --release`` at each level, and the own checks (scan shift through all 18 chains, the four-state X check, flat timing of both levels in both modes at SS and FF, SLVT, Vt mix, the floorplan targets of both levels, the slice's utilization at placement, the drop budget split, and the read-back of the top's views).
- The release bars of the command: no item is open, and every figure lies within 2% of ``runs/signoff.csv``.
- CI (``make ci``) on 4c7eea2, which passed in 24.5 minutes at the lowest priority beside a route.

What was not run
----------------

- Antenna rules: the kit has none, so sign-off gives them no verdict.
- Timing of the SRAMs rests on typical-only views, derated by 10%, and the drop analysis on the stated macro powers. Both are estimates.
- No chip-level timing with the chip's own budgets, and no silicon.
- A second ``make signoff`` from a fresh clone of the release commit. The release commit differs from 4c7eea2, at which the top's half of run rb-2 ran, only in documents.

Known limits
------------

- **The walker's pick starves pending pairs.** The pending map's pointer keeps the pairs below the last pick, and the pointer's own 32-pair group is searched again only on the wrap. A pair above a lower pending pair of its group waits while posts keep that pair pending: a READY pair behind four failed pairs of its slice that take posts completed 7,759 cycles after its ``ACK`` (bench on this RTL, ``races_order``). Repaired on main after this release, not in its layout.
- **Responses starve completions at one lane credit.** ``rsp_ready`` stepped aside for only the cycle after a response, which has no credit when the lane holds one, so with ``CFG_READ_COUNTERS`` in every cycle none of 20 completions of slice 0 left in 5,000 cycles (``races_events``). Repaired on main after this release, not in its layout.
- **Events pass the pending map into the walker.** An event to a pair with records could take a free next slot of the walker in any cycle without a pick, so pairs fed by ACKs kept the pending pairs waiting. With ACKs to five READY pairs of a slice, a post to a failed pair of that slice waited behind up to 724 of their completions, against 384 for one turn of each and one running (``races_order`` on the RTL of d9b4b52, whose walker is this release's; not run on this release's RTL). Limited on main after this release, not in its layout.
- **Posts to the pairs being flushed slow a flush.** With a post in every ``db_clk`` cycle to the 512 pairs of a short-list flush, the flush took 4,211 cycles with 800 posts flushed beside it, against 1,040 + 800 at one completion per cycle (``flush`` on the RTL of d9b4b52; not run on this release's RTL). The interface's flush figure holds without such posts.
- **Posts and events to a few pairs of one slice.** Throughput asks for one post per ``db_clk`` cycle and one event per ``core_clk`` cycle into the block. This release meets both for spread traffic and for one pair, but posts to 2, 4, 8 and 64 READY pairs of one slice are taken at 0.9355, 0.7489, 0.6883 and 0.6331 per ``db_clk`` cycle, posts to 32 failed pairs of one slice at 0.6082, and events to 8 and 64 pairs of one slice at 0.9693 and 0.7210 per cycle (``rates`` of the current bench on this release's RTL). Events to pairs of one context bank that miss the cache are taken at one every two cycles, as the interface states.
- **Thin flat margins at SS.** Flat timing of both levels gives hold +5.7 ps at SS (``u_slice3``'s error queue into the top's error queue) and setup +9.8 ps (inside the slices, ``po_apply_record[3]``). Both pass, with little to spare for a change of parasitics.
- **The top's sign-off reads the plain slice views.** Each view has one clock-to-output arc per output, its latest, and its checks carry no derate, so the top's own figures for hold through slice outputs and setup into long slice paths are looser than the layout's. Flat timing, an own check in ``make signoff``, closes that gap. The top's third fix pass and swap pass read the views' min and setup twins, but its earlier stages repair on the plain views.
- **Slice mutant survivors.** The slice's draw catches 26 of 30 mutants (bar 26) and 18 of 20 in control logic (bar 14). Survivors 13, 14 and 15 are equivalent at the ports, and 1 changes only the latency of a contended ``ACK``, which the interface does not bound (run slice-rb-2). The RTL repairs after this release moved the draw (see the README).
- **Top routing margin in the west column.** The top's global route lowers M3 to 0.10 and M5 and M7 to 0.05 of their capacity beside the error record SRAM, and needs 60 congestion iterations to clear that column (``flow/grt_top.tcl``).
- **Hand-off views.** The top's FF view gives ``core_clk`` a ``max_clock_tree_path`` of 231.3 ps, about 197 ps below the latest top register (427.8 ps without the driving cell), while its data arcs carry the full insertion. The setup twins add the 5% derate from one insertion figure for both clocks, so the FF twin adds at most 2.2 ps on ``core_clk`` inputs, and the min twins' hold checks at the block's inputs carry no derate. *Integration notes for pecan-qpe* gives the measured insertion to use instead (``make clock-report``).
- **A stale reference.** A comment in ``flow/cts.tcl`` names a run record that does not exist; the record is ``runs/slice_route_2.rst``. Changing the comment changes the slice's clock tree stage key, so it waits for the next change of the slice layout.
- **No spare cells.** Neither level carries spare gates, so a logic change after release needs a placement ECO and a route of the changed nets, not a metal-only change.
- **Build time.** A full ``make signoff`` takes about 9 hours at 8 threads for the slice and 12 for the top's back end, most of it in the top's detailed route, ECO and fix passes (``runs/rb2.rst``).

Next
----

- Flat margins: a top built from its clock tree with the views' twins read, with 15 ps of hold target on paths that leave a slice.
- View gap: write the views with both arrivals and the derate on their checks once the top's tree allows for them.
- Survivors: a bench run with contended ``ACK`` latency bounds, once the interface states one.
- West column: move the error record SRAM's pins toward the core or widen the west column at the next outline change.
- Views: take the clock tree arcs from the measured insertion, and give the setup twins each clock's own insertion and the min twins the early derate on their hold checks.
- Reference: correct the comment in ``flow/cts.tcl`` with the next slice layout change.
- Spares: place a small set of tied spare gates per slice and in each top column after global placement.
- Build time: route only the nets that each ECO and fix stage changes, and merge the top's fix passes into one stage.
