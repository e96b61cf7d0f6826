Slice on the new fill arbiter, with a fix stage, and the top's global route on it
=================================================================================

This round rebuilds the slice from synthesis: the fill arbiter passes over a client whose bank is writing back (commit 50f327e), the floorplan draws the clock pin 24 nm wide (a4fc3f0), and a fix stage follows the ECO. The slice is signed off in full as run slice-rt-5 at commit a19f4d0. The top was started on it and stopped at global route with overflow. Two scratch runs on top-rt-6's databases tried the top's new ECO and fix steps.

Slice back end
--------------

Stage figures, each from the stage's own report (SS setup, FF hold):

===================================  =========  ========  ==================================
stage                                WNS (ps)   hold FF   notes
===================================  =========  ========  ==================================
clock tree                           +0.1       +8.0      38,252 cells
global route                         -10.9      +9.9      no overflow
ECO (full route of every net)        -6.9       -1.8      456 nets touched, 0 violations
fix, before its route                +18.3      +6.2      148 LVT swaps, 2 slew and 24 hold cells
fix, after a full route              -13.5      -1.2      0 violations
===================================  =========  ========  ==================================

The first version of the fix stage routed only the 50 nets of its new cells. Its detailed route stopped on DRT-1231 three times in a row, each retry meeting the SE pin of another flop that the stage had not touched:

::

   [ERROR DRT-1231] Pin u_event_queue.entry\[290\]$_DFF_P_/SE does not have access point
   eco: u_event_queue.entry\[290\]$_DFF_P_/SE has no access, net net6128 is routed again (attempt 1)
   eco: cpl_data\[87\]$_DFF_P_/SE has no access, net net6159 is routed again (attempt 2)
   eco: u_post_ingress.u_tail_queue.entry\[180\]$_DFF_P_/SE has no access, net net6206 is routed again (attempt 3)

The stage now routes every signal net again, as the ECO does (commit 90b0dc8). That route took WNS from the stage's +18.3 ps before it to -13.5 ps, on a path of the free list, and FF hold from +6.2 to -1.2 ps. A route that keeps the other wires would keep the repair, and the DRT-1231 stops are what prevent that here.

The same stage on the ECO database of slice-rt-4b, with a route of the new cells' nets only, took setup from -16.2 to +5.3 ps and FF hold from -6.9 to +3.5 ps with 0 violations. That trial used an earlier version with margins of 5 and 3 ps.

Sign-off of slice-rt-5
----------------------

``signoff run signoff/qpe_slice.toml --record`` on the layout of a19f4d0 gives SIGNOFF OPEN, with slack, clocks, electrical and mutants open:

::

   fail setup/func/SS: -0.013454 ns, u_free_list.free_bits[1][30]$_DFFE_PP_/QN to u_free_list.free_bits[1][119]$_DFFE_PP_/D; 2 of 14240 endpoints miss
   fail hold/func/FF: -0.001169 ns, u_record_pool.g_bank[1].u_link_buffer.write_ptr$_SDFFE_PN0P_/QN to u_free_list.slot_index[0][7]$_DFFE_PP_/SI; 2 of 14240 endpoints miss
   fail slew/func/SS: 1 pins over; worst fix_slew_19037/Y 0.6201 ns (at most 0.32)
   fail port_skew/func/SS/core_clk: 0.07432 ns (at most 0.05988), u_record_pool.g_bank[3].u_wrid_buffer.entry[44]$_DFF_P_/CLK at 0.4103, mean 0.336; 2 of 3313 port registers over
   fail all: 80 % (at least 85), 24 of 30 caught

===============================  =======================  =======================
item                             slice-rt-4b              slice-rt-5
===============================  =======================  =======================
setup, func, SS                  -16.2 ps (16 endpoints)  -13.5 ps (2 endpoints)
hold, func, FF                   -6.9 ps                  -1.2 ps (2 endpoints)
hold, shift, FF                  -8.1 ps                  -1.2 ps
port skew, SS                    90.7 ps (13 over)        74.3 ps (2 over)
port skew, TT                    73.7 ps                  62.4 ps (1 over)
slew pins over, SS               4 (345.3 ps)             1 (620.1 ps)
mutants, all modules             24 of 30                 24 of 30
===============================  =======================  =======================

The slew pin is the fix stage's own doing. It put a BUFx12f on ``_30300_``, a tie-low net of 84 loads, whose driver is a TIELOx1. The buffer's input then rises from the tie cell's weak drive, and its output reaches 620 ps at SS. The stage should leave nets driven by tie cells to more tie cells, which it does not do yet.

Top ECO on top-rt-6's route database
------------------------------------

The ECO read the SDC before it delayed a column, so its port budgets counted from a register that was no longer at the mean arrival. On top-rt-6 that left the lane credit inputs 56 ps worse at the final stage (-49.7 ps) than in the ECO's own report (+6.4 ps). The credit registers sit behind 16 hold buffers of the tree stage, and hold at FF kept 93.7 ps. The ECO now reads the SDC again after the balance and takes hold buffers off failing paths where hold through them keeps 45 ps (commit 8a2a02c). On top-rt-6's route database, in scratch, before routing:

::

   eco: round 1, 5 surplus hold buffers removed in all, WNS -25.0 ps, hold 0.4 ps at FF
   eco: round 2, 9 surplus hold buffers removed in all, WNS 3.4 ps, hold 0.4 ps at FF
   eco: round 3, 13 surplus hold buffers removed in all, WNS 7.5 ps, hold 0.4 ps at FF
   eco: WNS 14.4 ps before routing

That trial was not routed. The fix stage was tried on the ECO database of the earlier scratch run (top-rt-6's route, old ECO): 68 LVT swaps gave WNS +6.4 ps, with 46 slew and 25 hold cells. A route of the new cells' nets alone still held 2,062 violations after its first pass at 2 threads and was stopped, so the top's fix stage now routes every signal net again too (commit a19f4d0).

Top on slice-rt-5 (top-rt-7, stopped)
-------------------------------------

The slice of 50f327e is 443.34 um wide, 0.59 um more than before, because the slice floorplan sizes the slice from its synthesized area. The top's outline stays at 501.58 x 250.79 um, so its columns lost the width: west 39.18 to 38.76 um and east 17.49 to 17.31 um, both within 0.1 um of their minimum. The slice's pins, placed by the location of their registers, also moved (348 of 359 west pins). The top's global route then did not converge:

======================================  ==================================================
trial                                   result
======================================  ==================================================
layer adjustment 0.20 (the setting)     overflow after 44 extra iterations, stopped
layer adjustment 0.15                   overflow after over 100 extra iterations, stopped
0.15, 2 extra iterations, scratch       1,498 overflow (M3 608, M5 561, M7 277)
0.15, routability-driven placement      776 overflow after 2 extra iterations
======================================  ==================================================

Most of the overflow (778 of the 821 congested edges that the report lists) is vertical, in the west column at y 80 to 100 um, at the bottom of the error record SRAM (y 82.75 um) and beside slice 1's west pins. The setting stays at 0.20. Routability-driven placement, tried in scratch with the adjustment at 0.20 and 30 extra iterations a round, still had overflow after 78 iterations and was stopped.

The slice floorplan now keeps the core width of the freeze, 440.586 um, and gives the width that the synthesized area alone would give in its log (441.04 um for this RTL) (commit 8000fbc). From synthesis to global route in a build folder of its own (run slice-grt-6):

======================  ==============  ==============
global route            slice-rt-5      slice-grt-6
======================  ==============  ==============
die width               443.34 um       442.746 um
WNS at SS               -10.9 ps        -8.3 ps
hold at FF              +9.9 ps         +10.0 ps
overflow                0               0
cells                   38,718          38,812
======================  ==============  ==============

That slice has not been routed, and no top has been built on it.

Not run
-------

No top layout was built on slice-rt-5, so the top's figures remain those of top-rt-6 on slice-rt-4, and flat timing, the top's sign-off and the own checks that need both levels were not run on slice-rt-5.
