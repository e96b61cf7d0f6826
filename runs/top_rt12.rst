Third fix pass of the top: what flat timing sees
=================================================

Run top-rt-12 is the routed top of top-rt-11 (``runs/top_rt11.rst``, layout of 23a9c6e on the views of slice-rt-8) taken through two new scripted stages of commit d441775, 8_fix3 and 8_fix4, then fill and GDS, in the same build folder at 12 threads. The stages before them were not run again; the slice was not touched. The slice's hand-off views are byte-identical to slice-rt-8's; the hand-off now writes two twins beside each of them.

Why
---

top-rt-11 failed sign-off on three slew pins of one net, and flat timing of both levels (own check) failed at SS in func on three paths that the top's own timing passed (``runs/top_rt11.rst``). An own probe of the top on its views (the sign-off's own SDC, libraries and parasitics of top-rt-11, one corner a session) against flat timing showed why each one passed at the top:

- Hold through slice outputs. ``write_timing_model`` gives each output one clock-to-output arc, taken from the latest arrival, and the top takes that arc for hold too. At the top's load the SS view gives ``err_data[1]`` of ``u_slice2`` about 913 ps, while its earliest arrival in the slice is 491 ps (rise, with the slice's 5% derate). The top's run read hold into ``u_error.g_queue[2].u_queue.second_data[1]`` at +378.5 ps at SS; flat timing read -4.2 ps.
- The reset paths into the slices. On the paths into ``u_slice0`` and ``u_slice2``, four hold buffers of the top's own repair sit between the reset register and the slice pin, while the top's hold at those pins kept +84 and +90 ps at FF. On the path into ``u_slice2`` the hold-critical load was the scan input of ``u_error.g_queue[2].u_queue.second_data[7]``, which shares the last buffer with the slice pin.
- ``rsp_valid`` into ``u_slice0``. The views' setup checks leave out the slice's 5% derate on about 870 ps of path and clock inside the slice. The top read +35.9 ps at SS, flat timing -37.1 ps.

The view gap on outputs was known (``doc/plan.rst``, *Clock*): the second fix pass gave paths that leave a slice 40 ps of hold at SS, but in the top's own timing, which read hold through the latest arrival, so the margin measured nothing.

What changed
------------

- ``flow/views.tcl`` writes the earliest and latest arrival of each output, rise and fall, without derate, since the model leaves the derate out. ``scripts/min_view.py`` shifts each clock-to-output table of the view by the difference into a min twin (``qpe_slice_CORNER.min.lib``). ``scripts/view_margins.py --derate 0.05`` writes a setup twin (``qpe_slice_CORNER.setup.lib``) whose checks carry the 5% derate. The hand-off writes both beside each view for both levels; the views themselves are unchanged. The top reads them only in the new stages (``SLICE_MIN_VIEWS``, ``SLICE_SETUP_VIEWS`` in ``flow/corners_top.tcl``), with ``read_liberty -min`` and ``-max``.
- 8_fix3 (``flow/fix3_top.tcl``), on the second fix pass's routed layout and SPEF, with the min twins read:

  - on the worst path from each early register (the four reset registers and ``rsp_valid``) to each slice pin, every hold buffer is bypassed for the path's own load, from the slice end back, where hold beyond the moved pin keeps 45 ps at both corners with the shift enable free. The buffer keeps its other loads, and one left without loads is removed;
  - hold buffers (BUFx2) at endpoints under 15 ps at SS on paths that leave a slice and under 10 ps at FF, and under 10 ps at both corners elsewhere;
  - only the nets whose pins changed lose their wires, and are routed again along the kept guides.

- 8_fix4 (``flow/fix2.tcl``, the slice's second fix pass, run on the top): drivers of nets over 290 ps at SS move to LVT without a wire change, and, with the setup twins read, each cell on a path under 10 ps at SS moves to LVT where hold after the swap keeps 10 ps.

Trials
------

Run top-rt-12a was the first version of 8_fix3, with hold buffers only on paths that leave a slice (15 ps at SS, 10 ps at FF; 35 buffers). Its route took ``record_pair[9]`` from +0.4 to -1.8 ps at FF, a path inside the top. Its 8_fix4 then read the doorbell FIFO's ``wdata_in`` pins at 14 ns from the raw timing property and moved 108 drivers to LVT; the limit check, like sign-off, has no limit on those SRAM pins (report_check_types listed three pins, those of ``_2067_``). Both were changed: every endpoint now gets 10 ps, and macro pins are left out of the swap pass's slew reading.

Run top-rt-12b is 8_fix3 as it stands, with 8_fix4 doing slew swaps only, signed off with ``--record``. Its sign-off run gave SIGNOFF FAIL, with 27 checks passing, only because the ``qpe_top:electrical`` row in ``signoff/pending`` no longer had anything under it: every data pin was under the slew limit. Its recorded figures were replaced by top-rt-12's run and are not kept. Flat timing of that layout:

=============  ========================  ========================
mode, corner   top-rt-11 (setup, hold)   top-rt-12b (setup, hold)
=============  ========================  ========================
func, SS       -37.1, -4.2 ps            -8.8, +5.7 ps
func, FF       +337.0, +0.4 ps           +335.6, +8.2 ps
shift, SS      +985.1, +8.8 ps           +985.1, +9.9 ps
shift, FF      +1,098.0, +8.2 ps         +1,098.0, +8.2 ps
=============  ========================  ========================

The slice reset and the hold through slice outputs passed; six paths from ``rsp_valid`` into the clock-gate enables of ``u_slice0``'s formatter queue still missed, by up to 8.8 ps, where the top read +64.4 ps. That is the setup twins' case: with them, the top read the path at +8.5 ps, and 8_fix4 moved the ``rsp_valid`` register to LVT (hold at its outputs 24.6 ps before the swap and 15.5 ps after, into the scan input of ``u_response.entry[261]``). Run top-rt-12 is that layout.

Stages
------

Stage figures, each from the stage's own report. Hold from 8_fix3 on is read with the min twins, and 8_fix4's WNS with the setup twins; the second fix pass's row gives both readings.

=====================================  ==============  ==============  ==============
stage (top-rt-12)                      WNS at SS       hold at FF      hold at SS
=====================================  ==============  ==============  ==============
second fix pass (top-rt-11)            +35.9 ps        +0.4 ps         +32.2 ps
the same, min twins read               +35.9 ps        +0.4 ps         +1.5 ps
third fix pass (8_fix3)                +37.4 ps        +12.7 ps        +11.8 ps
swap pass (8_fix4), setup twins read   +13.8 ps        +12.7 ps        +11.8 ps
=====================================  ==============  ==============  ==============

8_fix3 moved 8 loads ahead of hold buffers and removed the 4 buffers that were left without loads. On the reset path into ``u_slice0`` it bypassed two of four buffers (both removed), into ``u_slice2`` two of four (both kept for the scan input that they also drive), into ``u_slice1`` and ``u_slice3`` one each (one removed), and on ``rsp_valid`` both (one removed); each path stopped at the first buffer whose bypass would leave under 45 ps of hold. It added 39 hold buffers, 33 of them into the top's error queues from the slices' error queues, two at ``counter_word`` bits, two at ``record_pair[9]`` and two at a scan input of ``u_response``, and routed 87 nets again (11 passes, 43 minutes, 0 violations). 8_fix4 moved 9 drivers to LVT for slew and kept 4 RVT for hold (worst data slew 313.9 ps at SS), among them the driver of ``_2067_``, and moved the ``rsp_valid`` register for setup.

Sign-off of top-rt-12
---------------------

``signoff run signoff/qpe_top.toml --record`` at d441775 gives SIGNOFF OPEN with 28 checks passing:

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed, 1746 s
   OPEN  levels       0 of 1 items passed, 0 s
   SIGNOFF OPEN qpe_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record

Levels is open only because the slice's own run (slice-rt-8) is OPEN on its mutant draw.

===============================  =======================  =======================
item                             top-rt-11                top-rt-12
===============================  =======================  =======================
setup, func, SS                  +35.9 ps                 +38.3 ps
setup, func, TT and FF           +242.9, +337.0 ps        +241.4, +335.6 ps
setup, shift, SS                 +985.1 ps                +985.1 ps
hold, SS, TT and FF              +32.2, +16.5, +0.4 ps    +36.7, +26.9, +12.7 ps
port skew, core_clk              43.4, 37.3, 37.1 ps      41.8, 39.1, 38.8 ps
port skew, db_clk, SS            7.1 ps                   7.1 ps
clock slew, TT                   42.7 ps                  42.6 ps
slew pins over, SS               3 (340.1 ps)             0 (worst 313.9 ps)
IR drop, VDD and VSS             1.20%, 1.62%             1.20%, 1.62%
power at TT                      207.8 mW                 207.8 mW
cells                            12,110                   12,145
mutants                          28 of 30, 17 of 20       28 of 30, 17 of 20
===============================  =======================  =======================

The worst setup at SS is ``u_event.in_type[3]`` into ``u_response.entry[279]``, and the worst hold is at FF, ``slice_evt_valid[1]`` into the scan input of ``u_response.entry[339]`` (+12.7 ps). DRC gives 0 markers beyond the stock blocks' 19 rules on 266 of 1,326 windows, LVS is clean, gate-level simulation passes, and coverage is 961 of 961 lines and 424 of 424 branches. The kit has no antenna rules.

Own checks
----------

Flat timing (``make flat-timing`` on the sign-off folders of slice-rt-8 and top-rt-12) passes in both modes at both corners:

=============  ========================  ========================
mode, corner   top-rt-11 (setup, hold)   top-rt-12 (setup, hold)
=============  ========================  ========================
func, SS       -37.1, -4.2 ps            +9.8, +5.7 ps
func, FF       +337.0, +0.4 ps           +335.6, +8.2 ps
shift, SS      +985.1, +8.8 ps           +985.1, +9.9 ps
shift, FF      +1,098.0, +8.2 ps         +1,098.0, +8.2 ps
=============  ========================  ========================

The worst setup at SS is now inside the slices (``po_apply_record[3]``, +9.8 ps, the slice's own WNS), and the worst hold at SS is ``u_slice3``'s error queue into the top's (``second_data[45]``, +5.7 ps). Own probe of the flat netlists, func mode, one query per register:

=====================  ===============  ===============  ===============
register               setup SS,        setup SS,        hold FF,
                       top-rt-11        top-rt-12        top-rt-12
=====================  ===============  ===============  ===============
``g_slice_reset[0]``   -6.1 ps          +36.8 ps         +55.4 ps
``g_slice_reset[1]``   +4.1 ps          +57.8 ps         +42.5 ps
``g_slice_reset[2]``   -17.3 ps         +48.5 ps         +21.9 ps
``g_slice_reset[3]``   +46.6 ps         +68.7 ps         +46.7 ps
``rsp_valid``          -37.1 ps         +25.3 ps         -
=====================  ===============  ===============  ===============

Each reset's setup end is ``u_free_list.free_bits[2][107]`` inside its slice. The hold figure of ``g_slice_reset[2]`` is the scan input of ``u_error.g_queue[2].u_queue.second_data[7]``, behind the buffers that 8_fix3 left on that branch.

On slice-rt-8 and top-rt-12, scan shift of both levels, the X check, SLVT, Vt mix (top RVT 85.7% of 12,145) and the floorplan checks of both levels pass, and so does the drop budget split (VDD 1.722%, VSS 2.212%, against 3%).

Not run
-------

- The top's earlier stages were not run again with the twins, so the tree and route stages still repair hold on the plain views; a top built from its tree with the twins read throughout was not tried.
- The slice's stages were not run again; the slice's figures are slice-rt-8's.
