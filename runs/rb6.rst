Run rb-6: the layout on the pending map's group pass-over
==========================================================

Run rb-6 lays out the slice on the RTL of 2731182, whose pending map passes over a group whose last pick found only pairs that the walker holds, until the next pair is picked. Before it, a pair held by the walker and set pending again by its own ACKs could take every pick while its group was the first pending group ahead of the pointer, so the pointer never moved and the held pair's turn never ended. Its slice is slice-rb-6. The flow is that of rb-5 (``runs/rb5.rst``).

Slice
-----

The slice was built at 8 threads by ``make slice-views slice-final`` at 2731182, from synthesis, in 2 h 23 min from synthesis to its views. Its routed picture is ``doc/images/qpe_slice_route.png``.

====================  ==========  ===========  ==========  ========  ==========================================
stage                 WNS at SS   TNS at SS    hold at FF  cells     note
====================  ==========  ===========  ==========  ========  ==========================================
placement             +1.6 ps     0            -           -         post ingress's tail queue into a link word
clock tree            -0.2 ps     -0.3 ps      +9.8 ps     40,177
global route          -2.6 ps     -6.7 ps      +9.8 ps     40,751    overflow 0
detailed route        -15.7 ps    -342.8 ps    +4.7 ps     40,751    0 violations
ECO                   +2.5 ps     0            +7.8 ps     40,935    181 hold buffers, 497 LVT swaps
fix                   +9.6 ps     0            +8.6 ps     40,941    176 LVT swaps, 6 slew buffers
second fix pass       +9.6 ps     0            +5.1 ps     40,941    43 clock cells to LVT, 9 leaves to RVT
final                 +9.6 ps     0            +5.1 ps     40,941    re-extracted, filled
====================  ==========  ===========  ==========  ========  ==========================================

The figures are the stages' own (OpenROAD at SS with the 5% derates, hold at FF). The ECO routed 319 nets again, and no stage left a routing violation. The group pass-over adds a 16-bit register and one gate in front of the group choice, and no path of the pending map is among the ten worst at placement. Every stage from the clock tree to the detailed route reads better than rb-5's, whose clock tree stage had left -82.6 ps.

The second fix pass ended with::

    fix2: 43 clock cells to LVT, 18 back to RVT; latest register 51.9 ps after the mean before, 47.3 after; worst hold 8.6 ps before, 5.1 after
    fix2: 9 early leaf drivers to RVT; earliest register 51.5 ps before the mean, latest 47.0 after; worst hold 5.1 ps
    fix2: 1 drivers to LVT, 0 left, worst data slew 298.5 ps at SS, 0 pins over 320 ps

Sign-off
~~~~~~~~

``make signoff-slice RECORD=1 SIGNOFF_CORES=3 RUN_NAME=rb-6`` at 399f293 (bench of 22df02f) on this layout gave::

    SIGNOFF OPEN qpe_slice (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

- setup +9.6 ps at SS (the pending map's pointer into its stage-2 bits), hold +5.1 ps at FF (a scan shift path in the event queue)
- port skew 47.0 ps at SS (limit 59.9 ps), clock slew 50.7 ps at TT
- IR drop 0.87% on VDD and 0.73% on VSS, power 47.8 mW at TT, die area 24,745 um2
- clocks, DRC, LVS, equivalence, 24 gate-level runs, the bench (15 of 15) and coverage (769 of 769 lines, 354 of 354 branches) pass
- mutants 25 of 30 and 20 of 20, survivors 2, 13, 14, 15 and 26 (``signoff/pending``)

The record run rewrote the slice's rows of ``runs/signoff.csv``, in 66 min at three cores beside the top's back end. The own checks of the slice's half ran after it in the same make call and passed: scan shift (67 s), the floorplan at placement (utilization 53.2% of a 440.6 x 53.7 um core) and at final (55.5%, routing up to M6).

Top
---

``make top-final`` at 12 threads took the top from synthesis on the views of slice-rb-6. Placement, the clock tree and the global route ran beside the slice's sign-off run, and the detailed route was stopped once and resumed from the global route's database. From the resumed detailed route to the GDS it took 5 h 03 min: the detailed route 2 h 16 min (beside bench runs on three cores for its first 1 h 50 min), the ECO 42 min, the fix pass 48 min, the second 39 min, the third 34 min, and the swap passes and final 4 min.

====================  ==========  ===========  ==========  ========  ==========================================
stage                 WNS at SS   TNS at SS    hold at FF  cells     note
====================  ==========  ===========  ==========  ========  ==========================================
placement             +69.3 ps    0            -           -
clock tree            +2.7 ps     0            +10.0 ps    9,923
global route          +19.5 ps    0            +9.4 ps     11,800    overflow 0
detailed route        -29.4 ps    -89.0 ps     +12.3 ps    11,800    0 violations
ECO                   -10.7 ps    -10.7 ps     +15.2 ps    11,899    96 slew buffers, 24 LVT swaps, 0 violations
fix                   +19.5 ps    0            +10.2 ps    11,948    49 slew buffers, 2 LVT swaps
second fix pass       +20.3 ps    0            +13.9 ps    12,014    54 hold and 12 slew buffers, 49 slew swaps
third fix pass        +33.2 ps    0            +13.9 ps    12,053    42 hold buffers, 89 nets routed again
swap pass (8_fix4)    +9.9 ps     0            +13.9 ps    12,053    read on the setup twins, 6 clock cells
input swaps (8_fix5)  +9.9 ps     0            +13.9 ps    12,053    one buffer to LVT, 0 pins over 320 ps
final                 +33.2 ps    0            +13.9 ps    12,053    filled
====================  ==========  ===========  ==========  ========  ==========================================

The figures are the stages' own, as in rb-3 (OpenROAD at SS with the 5% derates, hold at FF, from the third fix pass on with the slices' min twins, and the two swap passes on the setup twins). The cell counts are the top's own cells, without the four slices, taps and fill.

The swap pass ended with one pin over the slew limit::

    fix2: 4 drivers to LVT, 6 left, worst data slew 321.1 ps at SS, 1 pins over 320 ps

The six nets left are OAI22x1 outputs whose drivers were LVT already, so the pass had nothing to swap. A first sign-off run on that layout failed its electrical check on the same pin, ``_8374_/A2`` at 0.3211 ns in both modes (net ``_4851_``, one load 82 um from its driver in the west column), and was stopped once that check had reported. The new stage ``8_fix5`` (``flow/fix5_top.tcl``) moves the drivers of such a driver's inputs to LVT, slowest first, where hold at their outputs keeps 10 ps::

    fix5: place749 to LVT, hold 201.2 ps, _8374_/A2 321.1 ps to 317.5 ps
    fix5: 1 input drivers to LVT, 0 undone, worst data slew 317.5 ps at SS, 0 pins over 320 ps, worst hold 13.9 ps

Sign-off
~~~~~~~~

``make signoff-top RECORD=1 SIGNOFF_CORES=12 RUN_NAME=rb-6`` at da9f413 on this layout and slice-rb-6 gave::

    SIGNOFF OPEN qpe_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
    fail qpe_slice: build/signoff/qpe_slice/report.json says OPEN [open: listed at the block's level]

- setup +33.2 ps at SS (``u_slice0/rsp_ready`` into a response entry's clock gate), hold +13.9 ps at FF (``u_event.in_psn[16]`` to ``slice_evt_data[28]``)
- port registers within 25.5 ps of their mean on ``core_clk`` (FF) and 7.3 ps on ``db_clk`` (SS), clock slew 38.8 ps at TT
- IR drop 1.09% on VDD and 1.62% on VSS, power 209.9 mW at TT with the four slices
- electrical (0 pins over the slew limit), DRC, LVS, equivalence, 24 gate-level runs, the bench (16 of 16) and the draw of 28 of 30 and 17 of 20 pass

The record run rewrote the top's rows of ``runs/signoff.csv``, in 27 min at 12 cores. The own checks of the top's half ran after it:

- hand-off views read back at SS, TT and FF, scan shift through every chain of the top and its slices (173 s), and no unknown control output after reset (``xcheck``)
- no SLVT cell or library, RVT 95.6% of the slice's 40,941 cells and 86.0% of the top's 12,053
- the floorplan at final: utilization 84.5% of a 499.4 x 248.4 um core
- the drop budget: 1.954% on VDD and 2.353% on VSS, slice and top together, against 3%
- the clock report
- flat timing **fails** at SS in the functional mode, by 19.2 ps (table below)

Flat timing of both levels (``scripts/flat_timing.tcl``, both netlists with each slice's SPEF):

======  ======  ===========  =========  ==================================================================
mode    corner  setup        hold       worst setup path
======  ======  ===========  =========  ==================================================================
func    SS      -19.2 ps     +9.0 ps    ``rsp_valid`` into ``u_slice0``'s ``rsp_ready`` register
func    FF      +348.8 ps    +5.1 ps    ``cpl3_credit`` into the lane's credit register
shift   SS      +934.5 ps    +9.0 ps    the doorbell FIFO's read pointer into its synchronizer
shift   FF      +1,077.3 ps  +6.6 ps    as at SS
======  ======  ===========  =========  ==================================================================

The failing path leaves ``rsp_valid`` (SDFHx1, LVT, on the early clock branch ``clock_early4`` at 660.1 ps) through the hold buffer ``hold4574`` (33.1 ps) and ``_5327_`` (INVx1, LVT, 12.2 fF, 116.7 ps slew), and spends 928 ps inside ``u_slice0`` before ``rsp_ready``'s register::

     2   12.2  116.7   52.1  810.3 v _5327_/Y (INVx1_ASAP7_75t_L)
     1    0.5   16.0   73.9  884.2 v u_slice0/hold9657/Y (BUFx2_ASAP7_75t_R)
     4    5.3  123.1  163.4 1155.1 ^ u_slice0/_36409_/Y (NAND2x1_ASAP7_75t_R)
                             -19.2   slack (VIOLATED)

The swap pass had read this path on the setup twins of the views at -13.6 ps and moved the ``rsp_valid`` register to LVT, after which the twins read +9.9 ps. The twins carry the slice's 5% derate as a fixed margin, and the flat run, with the slice's own clock tree and its reconvergence credit, reads 29 ps worse. Every top-side cell of the path is LVT already, so no swap is left. The repair needs a wire change on the top: the hold buffer taken out where the scan input behind it keeps its hold, or ``_5327_`` upsized, with the changed nets routed again, as a scripted stage after ``8_fix5``. It was not made.

``make signoff-report`` lists every check of both halves as passing except the two sign-off runs, which read SIGNOFF OPEN, and flat timing.

What was not run
----------------

- The repair of the flat path above, and a sign-off of its layout.
- A build of either level from an empty folder at the final commit. The stages before ``8_fix5`` do not read ``flow/fix5_top.tcl``, so their databases stand for the committed flow.
