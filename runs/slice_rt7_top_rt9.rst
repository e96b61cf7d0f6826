Guides kept through the ECOs
============================

This round rebuilds the slice with the ECO and fix stages that keep the untouched nets' guides, signs it off as run slice-rt-7, and builds the top on it as run top-rt-9, whose fix stage now keeps its guides too. The slice layout is the one that commit c8f0ca0 builds (the slice flow is unchanged up to e401ca3). The top layout is the one that commit e401ca3 builds. Both were built in one build folder by ``make top-handoff`` at 8 threads for the slice and 12 for the top. Both sign-off runs use the bench of 0f471e7.

Slice back end
--------------

Synthesis, floorplan, placement, clock tree, global route and detailed route are those of slice-rt-6, since their inputs did not change. Stage figures, each from the stage's own report (SS setup, FF hold):

===================================  ==================  ==================  =========================================
stage                                slice-rt-6          slice-rt-7          notes (slice-rt-7)
===================================  ==================  ==================  =========================================
detailed route                       -55.3, +2.6 ps      -55.3, +2.6 ps      same database
ECO, before its route                +2.5, -1.2 ps       +2.5, -1.2 ps       738 LVT swaps, 311 hold buffers
ECO, after its route                 -19.0, +5.3 ps      -8.5, +6.8 ps       508 nets touched, 0 violations
fix, before its route                +16.3, +6.0 ps      +16.4, +6.8 ps      276 LVT swaps, 6 slew and 4 hold buffers
fix, after its route                 +8.6, -10.2 ps      +6.9, +8.2 ps       0 violations
===================================  ==================  ==================  =========================================

The ECO's route still costs 11 ps of setup, and the fix stage's LVT swaps win it back. Its route now keeps the hold that it repaired.

Sign-off of slice-rt-7
----------------------

A probe of slack, clocks and electrical on this layout passed slack, so its row left ``signoff/pending`` (dad158a). ``signoff run signoff/qpe_slice.toml --record`` then gives SIGNOFF OPEN with 26 checks passing and only mutants open:

::

   OPEN  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)

===============================  =======================  =======================
item                             slice-rt-6               slice-rt-7
===============================  =======================  =======================
setup, func, SS                  +8.6 ps                  +8.7 ps
setup, func, TT and FF           +248.3, +345.1 ps        +188.9, +287.0 ps
hold, func and shift, FF         -10.2 ps (17 endpoints)  +8.2 ps
hold, TT and SS                  -0.4, +11.7 ps           +18.5, +28.6 ps
port skew, SS, TT and FF         55.1, 40.6, 33.5 ps      58.2, 43.7, 38.5 ps
clock slew, TT                   45.9 ps                  45.4 ps
slew pins over, SS               0                        0
IR drop, VDD and VSS             0.95%, 0.72%             0.96%, 0.73%
power at TT                      47.3 mW                  47.3 mW
cells, RVT share                 39,134, 94.3%            39,133, 94.5%
mutants, all modules             24 of 30                 25 of 30
===============================  =======================  =======================

DRC gives no marker beyond the stock blocks' 13 rules on 54 of 270 windows, LVS is clean, gate-level simulation passes with the longer ``pool`` run, and coverage is 735 of 735 lines and 348 of 348 branches. The slice's own checks (scan shift, X check, SLVT, Vt mix, floorplan) pass on this layout. The slice now misses only its mutant bar.

Mutant 23
---------

A differential random search drove the design and hand-made copies of survivors 1, 23 and 25 from one stimulus at the slice's ports, 7,364 seeds in all (``doc/plan.rst``). Only 23 changed a completion, in two seeds, and both came from the same race: a record written while the walker holds its link bank is published early, and the next post to its pair reads it as the old tail ahead of its buffered link word. ``pool`` now builds that state through the top in 24 repetitions with a stepped gap, and the draw's netlist of 23 fails it with 15 wrong completions. Survivors 1 and 25 changed only timing, by amounts that no bound of the interface covers, so the slice's draw stands at 25 of 30 against 26.

Top back end
------------

The top's global route on the new views left one net over capacity after 30 extra iterations: a repeater chain (``wire2087``, ``wire2088``) from the channel under slice 1 to the channel above it, detoured into the west column, 98 gcells on M3. A scratch route of the same tree cleared it after 35 iterations at the same layer adjustments, while M3 at 0.05 or M7 at 0 with 30 iterations did not (run top-grt-9). The route stage and the ECO now allow 60.

The fix stage keeps its guides like the slice's. ``global_route -start_incremental`` runs on the top's ECO and route databases without the GRT-0703 stop seen before. Trials on the ECO database of top-rt-8, with slew pins counted in an own session that gives sign-off's 43 pins on top-rt-8's final database:

========================================  ==============  ==============  ===============================
fix stage of top-rt-8's ECO               slew buffers    pins > 320 ps   notes
========================================  ==============  ==============  ===============================
new global route (top-rt-8)               37              43, 442.2 ps    sign-off
guides kept (top-fix-9a)                  37              10, 334.4 ps    0 violations, WNS +22.7 ps
guides kept, bar 285 ps (top-fix-9b)      117             -               1,724 violations after 4 passes
new cells' nets only (top-fix-9c)         37              -               2,941 violations after 1 pass
========================================  ==============  ==============  ===============================

With the guides kept, the route still moves pins that read 296 to 318 ps on the ECO's wires by up to 31 ps. A lower bar buffers more nets, and the 117 BUFx12f of the 285 ps trial left the router far from converging, so the stage keeps its bar of 318 ps. A route of only the new cells' nets, with every other wire kept (top-fix-9c), was stopped in its second pass.

=====================  ==============  ==============
stage (top-rt-9)       WNS at SS       hold at FF
=====================  ==============  ==============
clock tree             +10.0 ps        +9.9 ps
global route           -35.7 ps        +15.4 ps
detailed route         -17.0 ps        +14.9 ps
ECO                    +14.4 ps        +4.7 ps
fix                    +11.7 ps        +7.3 ps
=====================  ==============  ==============

The ECO swapped 53 cells to LVT and touched 163 nets. The fix stage swapped 3 more and added 33 slew and 5 hold buffers, and its route went from 8,378 violations after its first pass to 0 after its eighth.

Sign-off of top-rt-9
--------------------

``signoff run signoff/qpe_top.toml --record`` gives SIGNOFF OPEN with 27 checks passing and electrical and levels open:

::

   fail slew/func/SS: 17 pins over; worst u_response.entry[537]$_SDFF_PP0_/SI 0.352 ns (at most 0.32), _6255_/A 0.3494 ns (at most 0.32)
   levels qpe_slice fail build/signoff/qpe_slice/report.json says OPEN

===============================  =======================  =======================
item                             top-rt-8                 top-rt-9
===============================  =======================  =======================
setup, func, SS                  +29.1 ps                 +11.7 ps
setup, func, TT and FF           +308.4, +352.2 ps        +278.1, +359.4 ps
setup, shift, SS                 +942.1 ps                +972.6 ps
hold, SS, TT and FF              +4.9, +15.8, +5.7 ps     +14.5, +18.2, +7.3 ps
port skew, core_clk              25.8, 29.6, 30.6 ps      26.6, 30.3, 32.4 ps
port skew, db_clk, SS            7.6 ps                   7.9 ps
clock slew, TT                   49.8 ps                  38.0 ps
slew pins over, SS               43 (442.2 ps)            17 (352.0 ps)
IR drop, VDD and VSS             1.05%, 1.62%             1.33%, 1.62%
power at TT                      207.7 mW                 207.8 mW
cells, RVT share                 12,215, 86.2%            11,958, 86.9%
mutants                          28 of 30, 17 of 20       28 of 30, 17 of 20
===============================  =======================  =======================

DRC gives 0 markers beyond the stock blocks' 19 rules on 266 of 1,326 windows, LVS is clean, and coverage is 961 of 961 lines and 424 of 424 branches. The 17 slew pins are again scan-flop SI and QN pins and placement buffers on long response-queue, error-queue and scan wires. The levels check is open because the slice's run is.

Own checks
----------

On slice-rt-7 and top-rt-9: scan shift of both levels, X check, SLVT, Vt mix and floorplan of both levels pass, and so does the drop budget split (VDD 2.285%, VSS 2.352%, against 3%). Flat timing (``make flat-timing``) passes func at FF (setup +359.3 ps, hold +7.3 ps), so the slice's own hold miss is gone, and fails at SS:

::

   -52.1  crossing u_slice0+top    g_slice_reset[0].reset_n$_DFF_P_/QN -> u_slice0/u_free_list.free_bits[0][232]$_DFFE_PP_/D
   -15.3  crossing top+u_slice0    u_slice0/drop_count[5]$_SDFFE_PN0P_/QN -> counter_word[21]$_DFF_P_/D

Shift mode passes at FF (hold +4.2 ps, ``scan_in[3]`` into slice 0, which missed by 16.8 ps on top-rt-8) and fails at SS on the same hold path as func (-15.3 ps). The top's own run, whose worst slacks at SS are +11.7 ps of setup and +14.5 ps of hold, reads both paths as passing. The slice views still take their checks at ideal input slew without on-chip variation, and the hold gap at the slice's outputs is now wider than on top-rt-8 (-5.4 ps there).

Not run
-------

- The top was not built on margined slice views (``VIEW_SLEW``, ``VIEW_DERATE``), so the paths into and out of the slices still read worse flat than in the top's own run.
- No second slew pass after the fix stage's route was tried.
