The slice reset budget
======================

This round rebuilds the slice with a budget of 270 ps for ``core_rst_n`` (run slice-rt-8), to close the slice reset that flat timing at SS missed on slice-rt-7 and top-rt-10 (``runs/top_rt10.rst``, *The slice reset window*). The layout is the one that commit 23a9c6e builds. The stages up to the fix stage were built with the same scripts before that commit, and the second fix pass, fill and views by ``make slice-final slice-views`` at 23a9c6e (8 threads).

Slice
-----

The functional SDC of the slice now gives ``core_rst_n`` its own ``set_input_delay -max`` of 270 ps after the slice's mean clock arrival, against 150 ps for every other input. The slice was rebuilt from its global placement, which does not read the SDC's input delays. Stage figures, each from the stage's own report (the SS view's setup time for ``core_rst_n`` went from 585.5 to 435.5 ps):

==================  ==============  ==============  ========
stage (slice-rt-8)  WNS at SS       hold at FF      cells
==================  ==============  ==============  ========
placement           +1.7 ps         -               -
clock tree          -3.5 ps         -3.1 ps         38,353
global route        -3.4 ps         +9.5 ps         38,760
detailed route      -40.4 ps        +3.6 ps         38,760
ECO                 +5.6 ps         +7.6 ps         39,203
fix                 +9.8 ps         +8.2 ps         39,213
second fix pass     +9.8 ps         +8.2 ps         39,213
==================  ==============  ==============  ========

A full sign-off run on the fix stage's layout, before the second pass existed (run slice-rt-8a, not recorded), passed every check but electrical and mutants:

::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 4 pins over; worst u_post_ingress.u_queue.entry[182]$_DFF_P_/D 0.3234 ns (at most 0.32), u_post_ingress.u_queue.entry[287]$_DFF_P_/D 0.3234 ns (at most 0.32)

The four pins are the loads of ``net5785``, which ``input5786`` (a BUFx4 behind the input port) drives into four entries of the post queue. The fix stage buffers every net over 300 ps as its session reads them before its route, and then routes every signal net again along the kept guides. That route moved ``net5785`` over the limit. The stage's own extraction read it at 323.4 ps, as sign-off did. The new stage ``8_fix2`` (``flow/fix2.tcl``) changes no wire: it moves the driver of every signal net with a pin over 290 ps at SS to its LVT twin, unless its outputs, or as a register its data inputs, keep less than 25 ps of hold. On slice-rt-8 it swapped ``input5786`` alone, and the worst data slew fell to 304.5 ps.

Sign-off of slice-rt-8
----------------------

``signoff run signoff/qpe_slice.toml --record`` on the layout of 23a9c6e gives SIGNOFF OPEN with 26 checks passing and only mutants open, as on slice-rt-7:

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   OPEN  mutants      1 of 2 items passed
   SIGNOFF OPEN qpe_slice (not signed off): 26 passed; open: mutants

===============================  =======================  =======================
item                             slice-rt-7               slice-rt-8
===============================  =======================  =======================
setup, func, SS                  +8.7 ps                  +9.8 ps
setup, func, TT and FF           +188.9, +287.0 ps        +234.7, +335.9 ps
hold, worst of both modes        +8.2 ps (FF)             +8.2 ps (FF)
port skew, SS                    58.2 ps                  50.1 ps
clock slew, TT                   45.4 ps                  56.3 ps
data slew, worst at SS           under 320 ps             304.5 ps
IR drop, VDD and VSS             0.96%, 0.73%             0.52%, 0.59%
power at TT                      47.3 mW                  47.3 mW
placed cells                     39,133                   39,213
utilization                      54.5%                    54.5%
mutants                          25 of 30, 18 of 20       25 of 30, 18 of 20
===============================  =======================  =======================

The worst setup path at TT and FF now starts at ``core_rst_n``, since the SDC gives its budget at every corner. DRC gives 0 markers beyond the stock blocks' rules on 54 of 270 windows, LVS is clean, and coverage is 735 of 735 lines and 348 of 348 branches. The own checks of the slice pass on its hand-off netlist and database: scan shift, X check, SLVT, Vt mix (RVT 94.8% of 39,213 cells) and floorplan.

Not run
-------

- The top on slice-rt-8's views, its sign-off run and flat timing of both levels are not part of this record.
- Run slice-rt-8a was a sign-off run without ``--record``, so its figures are in this record only.
