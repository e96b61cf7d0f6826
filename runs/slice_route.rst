Slice, first global route
=========================

The slice was routed globally on M2 to M6 from the clock tree database of the run in *Slice, first clock tree*, with clock nets on M4 to M6. Each try started from the same tree database.

Clock rules
-----------

On the first try the router spent over a minute on each gated clock net of the record pool, taking the tree's double-spacing rule off one net at a time and running the extra iterations again:

::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_record_pool.g_bank\[2\].u_link_buffer.g_entry\[1\].g_gated.u_entry.gclk
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_post_ingress.u_queue.g_entry\[2\].g_gated.u_entry.gclk

That try was stopped after 9 minutes. The global route stage now removes the rule from all 133 clock nets that carry it, so clock nets route at default width and spacing.

Layer adjustments
-----------------

With the platform's adjustment of 0.25 on every layer, the route ended with overflow:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              454754        162403           35.71%             1 /  0 / 13
   M3              603367        198300           32.87%             0 /  0 /  0
   M4              470583        150498           31.98%             2 /  0 / 156
   M5              522619         58845           11.26%             1 /  2 / 16
   M6              407526        134864           33.09%             2 /  0 / 166
   Total          2458849        704910           28.67%             6 /  2 / 351
   [ERROR GRT-0116] Global routing finished with congestion.

All 325 congested gcells in the report lie in one column at x = 200 to 230 um, over link bank 1 and the channel west of it, over the whole height of the slice. Each is horizontal, with a capacity of 6 against a demand of 7. The macro covers M1 to M4 there, so traffic that crosses the slice from west to east has only M4 in the channel and M6 above the bank. Overall usage was 29%, so the shortage is local.

We kept 0.25 on M2, M3 and M5 and set 0.10 on M4 and M6, which gives those layers 20% more capacity. The second try ended without overflow:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              454754        149839           32.95%             0 /  0 /  0
   M3              603367        173834           28.81%             0 /  0 /  0
   M4              529129        134332           25.39%             0 /  0 /  0
   M5              522619         38888            7.44%             0 /  0 /  0
   M6              524000        164335           31.36%             0 /  0 /  0
   Total          2633869        661228           25.10%             0 /  0 /  0

Note that the detailed router does not see the adjustments, so the column over link bank 1 is the place to look first for its violations.

Timing on global routes
-----------------------

Setup and hold were repaired again on the global-route parasitics, and the moved and new cells were legalized and rerouted incrementally. In this run the setup repair still saw the shift enable free and spent its effort on the ``SE`` pins (-2,396 ps at the functional period). The script now repairs setup in functional mode, as the tree stage does.

========================  ==============  =======================  ============
figure                    after the tree  global route, no repair  after repair
========================  ==============  =======================  ============
WNS at SS (ps)            -126.0          -134.6                   -293.5
TNS at SS (ps)            -429            -24,283                  -45,233
worst hold at FF (ps)     -72.4           -77.6                    -168.6
overflow                                  0                        0
standard cells (no taps)  42,760          42,760                   45,928
cell area (um2, no taps)  5,990           5,990                    6,245
========================  ==============  =======================  ============

Hold repair itself ended clean within its margin:

::

   final |       0 |       2 |            0 |    +1.6% |  10.000 |   0.000 | u_record_pool.g_bank[1].u_wrid_buffer.entry[0]$_DFF_P_/SI

The legalization that followed moved cells by up to 26.5 um, and the report after the incremental route reads much worse. The worst setup paths are the clock-gate enables of the wr_id write buffers, launched from ``u_post_ingress.u_tail_queue.read_ptr[0]``. The worst hold path runs between two entries of the post queue, whose clocks now arrive 220 ps apart at FF (280 ps and 499 ps). That queue sits at x = 221 um, in the congested column, and its gated clock nets were among those the router detoured. We take it that the clock buffers, which are not locked, were moved by the legalization and that the detoured leaf wires grew. Neither was confirmed.

A third run, written to scratch and not to the build folder, repaired setup in functional mode and held every cell that drives a clock net in place (FIRM) through the repairs. Setup repair then ended at -98.8 ps on ten clock-gate enables (TNS -414 ps), but after hold repair and the incremental route the report read:

::

   stage      7_grt
   wns_ss     -205.7
   tns_ss     -14792.8
   hold_ff    -118.1
   cells      45779

Legalization still moved cells by up to 26.6 um, and the worst hold path was the same pair of post queue entries. The clock buffers were not the cause, so the detoured leaf wires of that queue are the likely one. The held clock cells stay in the script.

The entry check of the detailed route stage stopped the flow at the second run's database, as intended:

::

   Error: route.tcl, 20 route: setup at global route is -293.45315184078015 ps (TNS -45232.58585775354 ps), below -150.0 ps or -1000.0 ps

Not run or not checked
----------------------

- Detailed routing, fill, extraction and the GDS merge were not run. The scripts for them (``flow/route.tcl``, ``flow/final.tcl`` and the GDS rule in ``flow/backend.mk``) have not been exercised past the entry check.
- The build folder holds the second run's ``7_grt.odb``. The script now matches the third run, whose database is not in the build folder.
- Clock slew, shift mode timing and every sign-off check were not run on these databases.
- Next steps: place the clock gates with their flops at placement, spread the post queue out of the column over link bank 1, and repair hold after the incremental route rather than before it.
