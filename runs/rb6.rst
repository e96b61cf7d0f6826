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

``make top-final`` at 12 threads took the top from synthesis on the views of slice-rb-6, beside the slice's sign-off run. Its stages so far read:

====================  ==========  ===========  ==========  ========  ==========================================
stage                 WNS at SS   TNS at SS    hold at FF  cells     note
====================  ==========  ===========  ==========  ========  ==========================================
placement             +69.3 ps    0            -           -
clock tree            +2.7 ps     0            +10.0 ps    9,923
global route          +19.5 ps    0            +9.4 ps     11,800    overflow 0
====================  ==========  ===========  ==========  ========  ==========================================

The top was in detailed routing when this record was written, so it has no routed layout here.

What was not run
----------------

- The top's detailed route, ECO and fix passes on slice-rb-6, its sign-off, flat timing of both levels and the drop budget.
