Run rb-5: the layout on the pending map's earlier busy flag
===========================================================

Run rb-5 lays out the slice again on the RTL of 62b4288, whose pending map counts a set toward ``busy`` from the cycle that it is offered, so that the walker's one event pair between two picks of the map is counted from then on. Its slice is slice-rb-5, and the top's attempt on it is top-rb-5. The slice's RTL is otherwise that of rb-4 (``runs/rb4.rst``), and its flow is unchanged since rb-4. The pending map changed again in 2731182, and run rb-6 (``runs/rb6.rst``) lays the slice out on that RTL, so slice-rb-5 is no longer main's slice.

Slice
-----

The slice was built at 8 threads by ``make slice-views slice-final`` at 62b4288, from the synthesis stage on (the RTL change redoes every stage), in 2 h 23 min from synthesis to its views. Its routed picture is ``doc/images/qpe_slice_route.png``.

====================  ==========  ===========  ==========  ========  ==========================================
stage                 WNS at SS   TNS at SS    hold at FF  cells     note
====================  ==========  ===========  ==========  ========  ==========================================
placement             +0.2 ps     0            -           -         context cache way register into a hint
clock tree            -82.6 ps    -28,017 ps   -29.5 ps    40,001    hold repair left RSZ-0064
global route          -17.8 ps    -202.1 ps    +10.0 ps    40,741    overflow 0
detailed route        -42.9 ps    -2,170 ps    -1.5 ps     40,741    0 violations
ECO                   +3.1 ps     0            +5.1 ps     40,926    185 hold buffers, 1,000 LVT swaps
fix                   +10.7 ps    0            +7.1 ps     40,928    107 LVT swaps, one slew and one hold buffer
second fix pass       +10.6 ps    0            +5.1 ps     40,928    10 clock cells to LVT, 4 leaves to RVT
final                 +14.2 ps    0            +5.1 ps     40,928    re-extracted, filled
====================  ==========  ===========  ==========  ========  ==========================================

The figures are the stages' own (OpenROAD at SS with the 5% derates, hold at FF). The ECO routed 358 nets again, and no stage left a routing violation.

Clock tree
~~~~~~~~~~

The clock tree stage is the one stage that reads far from rb-4's (-1.9 ps, 40,848 cells). Its setup repair ended at +0.6 ps on 1,368 endpoints that the new tree had taken below zero (from -215.6 ps). Its hold repair then started from -75.9 ps at FF on the error queue's scan inputs, resized 52 cells, inserted no buffer and stopped at -31.1 ps with::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The stage's report, taken after that and after legalization, reads -82.6 ps. Which of the two moved setup from +0.6 ps to -82.6 ps was not traced. The global route stage's own repair took the layout to -17.8 ps, on a context cache entry into a hint with 105 ps of clock skew against the path (launch clock 462.6 ps, capture 357.5 ps), and the ECO stage's swaps and hold buffers took it to +3.1 ps and +5.1 ps. The layout is judged on its final figures and its sign-off, and the clock tree stage is left as it is.

Second fix pass
~~~~~~~~~~~~~~~

The late-clock step swapped 25 clock cells to LVT and returned 15 of them to RVT while hold was under its 5 ps floor, most of them gate clones of post ingress's queue entries, whose worst hold paths are scan shift paths (``QN`` to ``SI``)::

    fix2: 10 clock cells to LVT, 15 back to RVT; latest register 52.0 ps after the mean before, 42.6 after; worst hold 7.1 ps before, 5.1 after
    fix2: 4 early leaf drivers to RVT; earliest register 47.5 ps before the mean, latest 42.4 after; worst hold 5.1 ps
    fix2: 4 drivers to LVT, 0 left, worst data slew 307.6 ps at SS, 0 pins over 320 ps

Sign-off
~~~~~~~~

``make signoff-slice RECORD=1 SIGNOFF_CORES=3 RUN_NAME=rb-5`` at 88b955e on this layout gave::

    SIGNOFF OPEN qpe_slice (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

- setup +11.1 ps at SS (``core_rst_n`` into the free list), hold +5.1 ps at FF (a scan shift path in post ingress's queue, in both modes)
- port skew 42.4 ps at SS (limit 59.9 ps), clock slew 46.6 ps at TT
- IR drop 0.63% on VDD and 0.62% on VSS, power 47.7 mW at TT, die area 24,745 um2
- clocks 10 of 10, DRC, LVS, equivalence, 24 gate-level runs, the bench (15 of 15) and coverage (100% of lines and branches) pass
- mutants 25 of 30 and 20 of 20, survivors 2, 13, 14, 15 and 26 (``signoff/pending``)

The record run rewrote the slice's rows of ``runs/signoff.csv``, in 69 min at three cores beside the top's back end. The own checks of the slice's half ran after it in the same make call and passed: scan shift (62 s), the floorplan at placement (utilization 53.5% of a 440.6 x 53.7 um core) and at final (55.6%, routing up to M6).

Top
---

``make top-final`` at 12 threads took the top from synthesis on the views of slice-rb-5. It was stopped in the ECO stage, when 2731182 changed the pending map, so top-rb-5 has no routed layout of record and no sign-off run.

====================  ==========  ===========  ==========  ========  ==========================================
stage                 WNS at SS   TNS at SS    hold at FF  cells     note
====================  ==========  ===========  ==========  ========  ==========================================
placement             +9.7 ps     0            -           -         error record's clearing flag into its data
clock tree            -1.5 ps     -1.5 ps      +9.6 ps     9,846
global route          +21.3 ps    0            +20.4 ps    11,787    overflow 0
detailed route        -82.5 ps    -1,263 ps    +16.0 ps    11,787    0 violations
ECO, before routing   +36.6 ps    -            +16.0 ps    -         103 cells new or changed, 204 nets
====================  ==========  ===========  ==========  ========  ==========================================

The detailed route's worst path runs from an error queue's ``out_valid`` to the error record's write data, with 95 ps of clock skew against it (launch 794.9 ps, capture 699.6 ps). On an idle machine the detailed route took 48 min, against about two hours in rb-3, and the whole run from synthesis to the start of the ECO about an hour.

What was not run
----------------

- The top's sign-off, flat timing of both levels and the drop budget on slice-rb-5.
