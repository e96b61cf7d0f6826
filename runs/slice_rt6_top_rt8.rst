Slice at the frozen width, and the top's west column
====================================================

This round routes the slice at the frozen core width of 8000fbc, signs it off as run slice-rt-6, and builds the top on it as run top-rt-8. The slice's RTL is that of 50f327e. The slice layout is the one that commit cfbf475 builds (the slice flow is unchanged from 8000fbc there). The top layout is the one that commit c23a3e0 builds. Both were built in one build folder by ``make top-handoff`` at 8 threads for the slice and 12 for the top.

Slice back end
--------------

Stage figures, each from the stage's own report (SS setup, FF hold):

===================================  =========  ========  ==========================================
stage                                WNS (ps)   hold FF   notes
===================================  =========  ========  ==========================================
clock tree                           -10.8      -24.3     38,335 cells
global route                         -8.3       +10.0     no overflow
detailed route                       -55.3      +2.6      38,812 cells
ECO, before its route                +2.5       -1.2      738 LVT swaps, 311 hold buffers
ECO, after a full route              -19.0      +5.3      508 nets touched, 0 violations
fix, before its route                +16.3      +6.0      350 LVT swaps, 5 slew and 6 hold buffers
fix, after a full route              +8.6       -10.2     0 violations
===================================  =========  ========  ==========================================

Both the ECO and the fix stage route every signal net again, and each time the route runs a new global route of every net first. The wires of untouched nets then take other paths, and the repair is lost in part: 21.5 ps of setup in the ECO, 7.7 ps of setup and 16.2 ps of FF hold in the fix stage. The fix stage skipped the tie-low net ``_30300_`` this time (``fix: slew on _30300_, which a tie cell drives, left``), so the slew pin of slice-rt-5 is gone.

Guides kept through the fix stage
---------------------------------

The routed database keeps its global-route guides. ``global_route -start_incremental`` before the edits and ``-end_incremental`` after them route only the nets of new, resized or moved cells globally. Every wire is still destroyed and drawn again by the detailed router, which avoids the DRT-1231 stops of a partial route, but along the old guides. On the same ECO database, in scratch at 6 threads (run slice-fix-7):

=============================  ==================  ==================
fix stage, after its route     new global route    guides kept
=============================  ==================  ==================
WNS at SS                      +8.6 ps             +16.3 ps
hold at FF                     -10.2 ps            +6.0 ps
hold at SS                     +11.7 ps            +14.8 ps
violations                     0                   0
=============================  ==================  ==================

The stage's figures after the route equal those before it, so the fix stage now keeps the guides (commit 67247a8). The layout of record was built before that change. The same change to the slice's ECO stage ran in scratch on the route database of slice-rt-6 (see *Not run* for its state). ``global_route -start_incremental`` stops with GRT-0703 on the top's route databases (a guide that reaches no pin), so the top's stages keep their full global route.

Sign-off of slice-rt-6
----------------------

``signoff run signoff/qpe_slice.toml --record`` on this layout gives SIGNOFF OPEN, with 25 checks passing and slack and mutants open:

::

   fail hold/func/FF: -0.010241 ns (at least 0), u_record_pool.g_bank[0].u_link_buffer.entry[4]$_DFF_P_/QN to u_formatter.in_data[104]$_DFF_P_/SI; 17 of 14257 endpoints miss, by 0.04669 ns in all
   fail hold/func/TT: -0.000445 ns (at least 0), u_record_pool.g_bank[0].u_link_buffer.entry[4]$_DFF_P_/QN to u_formatter.in_data[104]$_DFF_P_/SI; 1 of 14257 endpoints miss
   fail all: 80 % (at least 85), 24 of 30 caught

===============================  =======================  =======================
item                             slice-rt-5               slice-rt-6
===============================  =======================  =======================
setup, func, SS                  -13.5 ps (2 endpoints)   +8.6 ps
setup, func, TT and FF           +259.8, +386.8 ps        +248.3, +345.1 ps
hold, func and shift, FF         -1.2 ps (2 endpoints)    -10.2 ps (17 endpoints)
hold, TT                         +7.7 ps                  -0.4 ps (1 endpoint)
hold, SS                         +12.5 ps                 +11.7 ps
port skew, SS                    74.3 ps (2 over)         55.1 ps
port skew, TT and FF             62.4 ps, passes          40.6 ps, 33.5 ps
clock slew, TT                   48.8 ps                  45.9 ps
slew pins over, SS               1 (620.1 ps)             0
IR drop, VDD and VSS             0.67%, 0.76%             0.95%, 0.72%
power at TT                      47.2 mW                  47.3 mW
utilization                      54.3%                    54.5%
cells                            38,994                   39,134
mutants, all modules             24 of 30                 24 of 30
===============================  =======================  =======================

The electrical and clocks checks pass, so their rows left ``signoff/pending``. DRC gives no marker beyond the stock blocks' 13 rules on 54 of 270 windows, LVS is clean, and coverage is 735 of 735 lines and 348 of 348 branches. The hold misses all end at SI or D pins of the completion formatter's input register and are the fix stage's route moving hold, as above. The slice's own checks (scan shift, X check, SLVT, Vt mix, floorplan) pass on this layout.

The top's west column
---------------------

The top on slice-rt-5 (top-rt-7) kept its global-route overflow in the west column. A trial top on this slice, with the slice's abstract written from its global-route database and the timing views of slice-rt-5 (run top-grt-8, 4 threads), gave the same picture: 1,291 overflowed edges at the flat adjustment of 0.20 after two extra iterations (M5 640, M3 319, M7 266). The overflow sits at y 80 to 100 um and x 0 to 45 um. The error record SRAM stands against the west edge from y 82.75 um up, so above that point the column's logic has 19 um of width, against 31 um beside the FIFO memories below. The SRAM blocks M1 to M4, and its power grid puts an M5 strap pair every 1.08 um over it.

The slice's pins follow the placement of their registers, so they move from run to run. West pins of the slice in 5 um bands of its height, from the south edge:

=============  =========================================================
slice          west pins per 5 um band
=============  =========================================================
slice-rt-4     23, 52, 37, 18, 17, 25, 41, 44, 22, 37, 42, 1
slice-rt-5     45, 52, 52, 52, 20, 24, 11, 18, 22, 32, 30, 1
slice-rt-6     45, 52, 52, 41, 17, 23, 12, 13, 27, 31, 45, 1
=============  =========================================================

The top of record (top-rt-6) was routed on slice-rt-4, whose pins are spread more evenly. With 190 of 359 pins in the south 20 um of the slice's edge (201 on slice-rt-5, 130 on slice-rt-4), the top's nets to them crowd the narrow part of the column.

Two fixes were tried:

============================================================  ===========================================
trial                                                         result
============================================================  ===========================================
M5 to M7 at 0.05, M2 to M4 at 0.20, two extra iterations      33 overflowed edges
M3 at 0.10, M5 and M7 at 0.05, the rest 0.20, two iterations  1 overflowed edge
the same in the full global route stage                       0 after 5 extra iterations, WNS +22.7 ps
slice pins at least 3 tracks apart (evenly spread)            slice WNS -135.8 ps at placement (was -48.3)
============================================================  ===========================================

Spreading the slice's pins evenly costs the slice 87 ps at placement and a TNS of -21,256 ps against -738, so the pins stay where the placement puts them. The top's route, ECO and fix stages use M3 at 0.10 and M5 and M7 at 0.05 (commits cfbf475 and c23a3e0). M5 and M7 carry no cell pins at the top.

Top on slice-rt-6 (top-rt-8)
----------------------------

Stage figures, each from the stage's own report on the views of slice-rt-6 (SS setup, FF hold):

===================================  =========  ========  ==========================================
stage                                WNS (ps)   hold FF   notes
===================================  =========  ========  ==========================================
clock tree                           +4.7       +9.8      9,953 cells
global route                         +4.2       -33.1     no overflow after 5 extra iterations
detailed route                       +2.8       -23.9     hold at SS -5.0 ps
ECO, before its route                +12.3      +5.2      4 delay cells, 79 slew and 27 hold buffers
ECO, after a full route              +22.5      +0.5      211 nets touched, 0 violations
fix, after a full route              +29.1      +5.7      37 slew and 4 hold buffers, 0 violations
===================================  =========  ========  ==========================================

On extracted wires the east column's registers were clocked 117.2 ps before the west's at SS (629.8 against 747.0 ps) and 33.5 ps before them at FF. The ECO put four delay cells on the east branch (``balance: east column 150.7 ps short, 4 delay cells, 3.1 ps left``), which left the columns at 759.4 and 749.6 ps at SS and 423.3 and 444.2 ps at FF after the fix stage. The full global routes of the ECO and fix stages ran with the route stage's adjustments and had no overflow.

``signoff run signoff/qpe_top.toml --record`` gives SIGNOFF OPEN, with 27 checks passing and electrical and levels open:

::

   fail slew/func/SS: 43 pins over; worst wire2271/A 0.4422 ns (at most 0.32), _5312_/A 0.4395 ns (at most 0.32)
   fail qpe_slice: build/signoff/qpe_slice/report.json says OPEN

===============================  ========================  ========================
item                             top-rt-6                  top-rt-8
===============================  ========================  ========================
setup, func, SS                  -119.1 ps (credit)        +29.1 ps
setup, shift, SS                 +935.1 ps                 +942.1 ps
hold, worst of all               +0.4 ps (FF)              +4.9 ps (SS)
port skew, core_clk, SS          95.5 ps (516 over)        25.8 ps
port skew, core_clk, TT and FF   50.9 ps, 27.6 ps          29.6 ps, 30.6 ps
clock slew, TT                   35.7 ps                   49.8 ps
slew pins over, SS               122 (418.5 ps)            43 (442.2 ps)
DRC markers                      2 (M5.AUX.3)              0
IR drop, VDD and VSS             1.14%, 1.65%              1.05%, 1.62%
power at TT                      208.2 mW                  207.7 mW
mutants, all and control         28 of 30, 17 of 20        28 of 30, 17 of 20
===============================  ========================  ========================

The credit inputs, which missed by 119.1 ps on top-rt-6, now pass, because the ECO reads the port budgets after the column balance. DRC gives no marker beyond the stock blocks' 19 rules on 266 of 1,326 windows, now that the slice draws its clock pin 24 nm wide. Coverage is 961 of 961 lines and 424 of 424 branches.

The 43 slew pins are mostly QN outputs of scan flops and SI pins on long scan and response-queue wires. None is over at TT or FF. The fix stage gave a BUFx12f to the 37 nets that were over 318 ps on the ECO's wires, and its new global route of every net then moved other wires over the limit:

===============================================  ==========  ==========
pin, slew at SS                                  ECO wires   final
===============================================  ==========  ==========
``wire2271/A``                                   232.3 ps    442.2 ps
``_5312_/A``                                     231.4 ps    439.5 ps
``rsp_data[66]`` (QN)                            231.1 ps    437.4 ps
``u_doorbell.u_read.g_skid[0].data[42]`` (SI)    277.3 ps    392.1 ps
===============================================  ==========  ==========

Both columns come from the flow's own extraction (``8_eco.spef`` and ``9_final.spef``), and the final one equals sign-off's figures.

Own checks
----------

On slice-rt-6 and top-rt-8: scan shift of both levels, the X check, SLVT, Vt mix (slice 94.3% RVT, top 86.2%), the floorplan checks of both levels and the drop budget split (VDD 2.001%, VSS 2.342% against 3%) pass. Flat timing (``make flat-timing``) fails:

=====  ======  =========  =========  ==========================================================
mode   corner  setup      hold       worst paths
=====  ======  =========  =========  ==========================================================
func   SS      -64.3 ps   -5.4 ps    setup ``rsp_valid`` into ``u_slice0/rsp_ready``, and each
                                     slice reset register into its slice (-33.8 ps); hold
                                     ``u_slice3/drop_count`` into ``counter_word``
func   FF      +355.5 ps  -10.2 ps   hold inside each slice, the slice's own miss
shift  SS      +942.1 ps  -7.3 ps    hold ``scan_in[16]`` into ``u_event.in_valid`` (SI)
shift  FF      +1079 ps   -16.8 ps   hold ``scan_in[3]`` into ``u_slice0/drop_count[13]`` (SI)
=====  ======  =========  =========  ==========================================================

The top's own run reads +29.1 ps of setup and +4.9 ps of hold at worst, so flat timing reads the ``rsp_valid`` path at least 93 ps worse and the ``scan_in[3]`` path at least 22 ps worse. The slice's views carry no on-chip variation of its input paths and take their checks at an ideal input slew. On top-rt-6 the ``rsp_valid`` path read -97.6 ps here.

Not run
-------

- The slice's ECO and fix stages with the guides kept (67247a8, c8f0ca0) ran only in scratch, on this round's databases. No slice has been built with them, so the layout of record still has the fix stage's hold miss.
- slice-eco-7 ran at 3 threads and slice-fix-7 at 6, against 8 in the build, so their layouts are not the ones that ``make`` gives.
- Views with slew and variation margins (``VIEW_SLEW``, ``VIEW_DERATE``) were not tried on this slice, so the gap between the top's run and flat timing stays open.
- The layer adjustments of the top were judged at global route. The top's detailed routes after them (route, ECO, fix) ended with 0 violations, but no adjustment above or below these was routed.
