Run rb-2: the full build and sign-off from an empty build folder
================================================================

Run rb-2 is ``make signoff`` on a fresh clone with an empty build folder, at the default thread counts (8, and 12 for the top's back end). Its levels are slice-rb-2 and top-rb-2. It gave SIGNOFF PASS with the release bars at both levels, and every own check passed. Every database is byte-identical to the layout of record that it replaces (slice-rt-8 and top-rt-12), and every figure of both sign-off runs equals that of slice-rt-8c and top-rt-12d.

How it ran
----------

The run was made in one build folder, in four parts, each resumed by make from the last finished stage. Every stage key is a hash of its inputs' content, and the stage scripts, constraints and RTL did not change between the commits involved, so a resumed stage is the one that the last commit builds.

- The slice, synthesis to hand-off views, at 0c9bc82 (run slice-rb-1, ``runs/slice_rb1.rst``). Its ECO stage was killed for memory once, beside a top route and a sign-off run, and make resumed from the route stage.
- The top's synthesis to global route, at 0c9bc82, beside the slice's back end. These stages were started before the slice's own views existed, over a copy of the views of slice-rt-8. The views that the slice then wrote are byte-identical to that copy, and a rebuild of the same stages over the run's own views, in a scratch folder at 316709c, gave byte-identical databases from ``1_synth.v`` to ``7_grt.odb``.
- The top's detailed route to GDS, at 4f4ccf5, whose stage scripts are those of 0c9bc82.
- ``make signoff-slice`` beside the top's detailed route, at 316709c, and ``make signoff-top`` and ``make signoff-report`` after the top's GDS, at 4c7eea2. Between 0c9bc82 and 4c7eea2 only the sign-off and hand-off targets, the own checks and documents changed.

The first start of ``make signoff-top`` began to rebuild the top from its floorplan. make's timestamps put the slice's views, written at the end of the slice's back end, after the top's early databases, which had been made over the identical copy; the top's back end had run with the views marked old (``make -o``), which ``make signoff-top`` does not pass to its own ``make top-handoff``. The run was stopped in the power grid stage, before that stage wrote a database. The rebuilt ``2_floorplan.odb`` is byte-identical to the one it replaced. The top's keys and databases were then touched in stage order, so that make's timestamps agree with their keys, and no content changed. The floorplan log and an incomplete power grid log of that restart replace the first ones.

``make signoff`` is ``make signoff-slice``, ``make signoff-top`` and ``make signoff-report`` in that order. The slice's half needs no top database, so it ran as a command of its own beside the top's back end. The command refuses ``--record`` in a release run ("CI and releases compare figures with the record; write it in a run of your own"), so both runs used ``--release`` alone. Their record check compares every main figure with ``runs/signoff.csv`` and passed, so the recorded figures stand.

Result
------

============================  =========================  ==========================
item                          slice-rb-2                 top-rb-2
============================  =========================  ==========================
verdict, ``--release``        SIGNOFF PASS, 29 checks    SIGNOFF PASS, 30 checks
setup, func SS / TT / FF      +9.8 / +234.7 / +335.9 ps  +38.3 / +241.4 / +335.6 ps
setup, shift SS               +6,051.2 ps                +985.1 ps
hold, func SS / TT / FF       +19.6 / +15.7 / +8.2 ps    +36.7 / +26.9 / +12.7 ps
hold, shift SS / TT / FF      +9.2 / +11.8 / +8.2 ps     +36.7 / +26.9 / +12.7 ps
DRC beyond the stock markers  0                          0
LVS                           clean                      clean
static IR drop, VDD / VSS     0.52% / 0.59%              1.20% / 1.62%
power at TT                   47.3 mW                    207.8 mW
mutants, all / control        26 of 30 / 18 of 20        28 of 30 / 17 of 20
coverage, lines / branches    100% / 100%                100% / 100%
figures equal to the record   130 of 131 (slice-rt-8c)   132 of 133 (top-rt-12d)
============================  =========================  ==========================

Checks with nothing to judge: frozen, antenna, rebuilt and faults at both levels, and levels at the slice.

The one figure of each run that differs is the bench's simulation time (``rtl_simulation_s``: 27.9 s against 21.6 s in the slice, 24.7 s against 18.5 s at the top). The checks ``goals`` (the locked die areas, 24,745 and 125,789 um2) and ``record`` (every main figure within 2% of ``runs/signoff.csv``) pass at both levels.

Every own check of ``make signoff`` passed (``make signoff-report``):

======================  =========================================================================
check                   result
======================  =========================================================================
scan-slice, scan-top    all 18 chains shift, reset pins held low and high
floorplan-slice-place   utilization 52.2% at placement, within 2 points of 53%
floorplan-slice         54.5% routed, pins, macros, keep-outs, 4 chains
floorplan-top           84.5% routed, 7 macros, 4 slices, 18 chains
top-views               the top's abstract and Liberty load, link and time at SS, TT and FF
xcheck                  no control output of ``qpe_top`` unknown after reset
flat-timing             func SS +9.8 / +5.7 ps (setup / hold), FF +335.6 / +8.2 ps; shift SS +985.1 / +9.9 ps, FF +1,098.0 / +8.2 ps
clock-report            clock insertion at SS, TT and FF, equal to the figures in the integration notes
slvt                    no SLVT cell or library in either level's database or netlist
vt-mix                  RVT 94.8% of 39,213 (slice) and 85.7% of 12,145 (top)
ir-budget               VDD 1.722%, VSS 2.212% of 3%
======================  =========================================================================

Flat timing reproduces the margins of top-rt-12 exactly: hold +5.7 ps at SS from ``u_slice3``'s error queue (``entry[141]``) into the top's (``u_error.g_queue[3].u_queue.second_data[45]``), and setup +9.8 ps at SS inside each slice, into ``po_apply_record[3]``. The report files of all four mode and corner sessions are byte-identical to those of top-rt-12.

Identity with the layouts of record
-----------------------------------

Compared file by file with the build folder of slice-rt-8 and top-rt-12 (a scratch script, not kept). GDS files are compared with the dates of their library and structure headers zeroed, and SPEF files without their ``*DATE`` line.

====================================================  ==============================================
files                                                 against slice-rt-8 and top-rt-12
====================================================  ==============================================
slice, ``1_synth.v`` to ``9_final.odb`` and ``.def``  identical (run slice-rb-1)
slice, ``9_final.gds`` and ``9_final.spef``           identical but for their dates (run slice-rb-1)
slice, views and twins                                identical
top, ``1_synth.v`` to ``7_grt.odb``                   identical
top, ``8_route.odb`` to ``8_fix4.odb``                identical, each
top, SPEF of each stage                               identical but for ``*DATE``
top, ``9_final.odb``, ``.def``                        identical
top, ``9_final.spef``, ``9_final.gds``                identical but for their dates
====================================================  ==============================================

Stage times
-----------

Wall time of each stage from its key to its database, at its thread count, and of each sign-off run and own check as ``make signoff`` records it in ``build/checks/signoff/NAME.seconds``.

===================================  ========  =======  =========================================================================
step                                 threads   minutes  beside it
===================================  ========  =======  =========================================================================
slice: synthesis to placement        8         6.7      nothing
slice: clock tree                    8         16.4     nothing
slice: global route                  8         12.1     CI
slice: detailed route                8         33.5     CI, then the top's synthesis to global route
slice: ECO                           8         34       nothing (second attempt)
slice: fix stage                     8         30.5     nothing
slice: second fix pass               8         1.3      nothing
slice: fill, final report and GDS    8         4.8      nothing
slice: hand-off views                8         2.3      nothing
top: synthesis to placement          8         3.7      the slice's back end
top: clock tree                      12        1.3      the slice's back end
top: global route                    12        14.8     the slice's back end
top: detailed route                  12        91.6     slice sign-off run (3 cores), a scratch rebuild of the top's first stages
top: ECO with extraction             12        80.3     CI at the lowest priority for 25 minutes
top: fix stage                       12        50.1     nothing
top: second fix pass                 12        72.7     nothing
top: third fix pass                  12        51.8     nothing
top: swap pass                       12        0.5      nothing
top: fill and final report           12        2.5      nothing
top: GDS                             1         0.5      nothing
top: hand-off views and manifests    8         1.5      nothing
sign-off run, slice (``--release``)  3 cores   76.4     the top's detailed route
own checks, slice half               1 to 2    0.5      nothing
sign-off run, top (``--release``)    14 cores  25.0     nothing
own checks, top half                 1 to 2    22.5     nothing
===================================  ========  =======  =========================================================================

The slice's times are those of run slice-rb-1, whose first ECO attempt was killed for memory after about 50 minutes, beside a top route and two sign-off runs, and is left out. The top's detailed route, ECO and second fix pass took 24, 18 and 17 minutes longer than in top-rt-11 and top-rt-12, with other runs beside them for part of each. In all, the slice took 2.4 hours, the top's back end 5.8 hours and the sign-off runs with the own checks 2.1 hours. Run as one ``make signoff`` on an idle machine, with the slice's sign-off beside the top's back end, the run would take about 8 hours.

The top's detailed route and its ECO, three fix passes and their routes take about 5.8 hours of the run, the slice about 2.4 hours, and the two sign-off runs with the own checks about 2.1 hours. What would shorten each, without moving a layout in this run:

- The top's ECO and first two fix passes each destroy every signal wire, keep the guides and route all signal nets again (50 to 80 minutes each in this run). Routing only the nets whose pins changed, as the third fix pass does, took 43 minutes there for 87 nets and would take less for the smaller passes. Merging the passes into one repair before one route would remove two routes.
- The top's first detailed route leaves 9,423 violations after its first pass and 92 after its sixth, and needs four more passes to reach none, with the same counts as top-rt-11. Its time follows that count, which the global route's layer adjustments and the crowding of the west column set, so a wider west column at the next outline change is the first thing to try.
- The slice's ECO and fix stage route every signal net again too (about 30 minutes each). The same change applies.
- The slice's sign-off run is led by the bench (the ``rtl`` check, about 40 minutes at 8 to 12 cores) and the mutants. With more cores the bench runs side by side. The top's is led by DRC.

Read-back of the top's views
----------------------------

``make signoff-top`` reads the top's hand-off abstract and its Liberty at SS, TT and FF in an OpenROAD session of its own (``flow/views_readback.tcl``), links a one-instance wrapper, sets both clocks with zero port budgets, and times it at each corner. Its log:

::

    views_readback: qpe_top is 501.576 x 250.788 um, class BLOCK
    views_readback: linked qpe_top_chip with 25 ports of 757 pin bits
    views_readback: SS max worst slack 922.2 ps at evt_ready
    views_readback: SS min worst slack 209.0 ps at u_block/evt_data[63]
    views_readback: TT max worst slack 926.0 ps at u_block/db_rst_n
    views_readback: TT min worst slack 328.4 ps at cpl2_data[31]
    views_readback: FF max worst slack 917.7 ps at u_block/db_rst_n
    views_readback: FF min worst slack 188.6 ps at cpl2_data[31]
    PASS views_readback: qpe_top abstract and Liberty at SS, TT and FF load, link and time (6 path searches)

The slacks measure the views against zero budgets only; the chip's budgets come from its own constraints.

What was not run
----------------

- A second ``make signoff`` from a fresh clone of the release commit. The release commit differs from 4c7eea2 in documents only.
- The slice half's scan shift check reused the Verilator build of a first attempt of ``make signoff-slice`` in the same folder, which had stopped at once because the command refuses ``--record`` with ``--release``. Verilator rebuilds only on changed inputs, and the netlist was the same.
