The top on the slice with a 270 ps reset budget
===============================================

Run top-rt-11 is the top of commit 23a9c6e on the views of slice-rt-8 (``runs/slice_rt8.rst``), built from synthesis by ``make top-final`` at 12 threads in the same build folder as the slice. The slice's abstract changed only in its obstruction heights, so the top was built again from its floorplan. The reset registers keep their lead of 40 ps at SS, since flat timing is what closes the slice reset and the views do not replace it.

Stages
------

Stage figures, each from the stage's own report:

=====================  ==============  ==============  ==============
stage (top-rt-11)      WNS at SS       hold at FF      hold at SS
=====================  ==============  ==============  ==============
clock tree             +9.6 ps         +9.9 ps         +10.1 ps
global route           +12.3 ps        -2.4 ps         +25.7 ps
detailed route         -77.3 ps        +10.4 ps        +7.1 ps
ECO                    -3.2 ps         +4.3 ps         -6.2 ps
first fix pass         +31.9 ps        +7.6 ps         +8.5 ps
second fix pass        +35.9 ps        +0.4 ps         +32.2 ps
=====================  ==============  ==============  ==============

The ECO's route took 20 passes to reach 0 violations, against 10 on top-rt-10. The worst setup path after it was ``rsp_valid`` into ``u_slice0``, which the first fix pass closed with LVT swaps. The second pass moved 38 drivers to LVT for slew, kept 7 RVT for hold, and added 6 slew and 84 hold buffers. Its route took 10 passes.

Sign-off of top-rt-11
---------------------

``signoff run signoff/qpe_top.toml --record`` gives SIGNOFF FAIL with 27 checks passing:

::

   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 3 pins over; worst cpl1_data[54]$_DFF_P_/SI 0.3401 ns (at most 0.32), _5984_/A 0.3332 ns (at most 0.32)
   SIGNOFF FAIL qpe_top (not signed off): 27 passed; failed: electrical; open: levels

All three pins are on net ``_2067_``, the QN of ``cpl2_data[55]``, which read under 290 ps on the first pass's layout. The second pass's route along the kept guides moved it, as it moved two pins on top-rt-10a. An own session on the final database read the same three pins at the same slews. The row ``qpe_top:electrical`` is back in ``signoff/pending``. Moving the net's driver to its LVT twin without touching a wire, as the slice's second fix pass does, was not tried.

===============================  =======================  =======================
item                             top-rt-10                top-rt-11
===============================  =======================  =======================
setup, func, SS                  +18.0 ps                 +35.9 ps
setup, func, TT and FF           +282.3, +381.2 ps        +242.9, +337.0 ps
setup, shift, SS                 +968.9 ps                +985.1 ps
hold, SS, TT and FF              +31.0, +28.5, +13.1 ps   +32.2, +16.5, +0.4 ps
port skew, core_clk              25.5, 29.3, 31.5 ps      43.4, 37.3, 37.1 ps
port skew, db_clk, SS            7.7 ps                   7.1 ps
clock slew, TT                   39.0 ps                  42.7 ps
slew pins over, SS               0 (worst 309.7 ps)       3 (340.1 ps)
IR drop, VDD and VSS             1.33%, 1.62%             1.20%, 1.62%
power at TT                      207.8 mW                 207.8 mW
cells, RVT share                 12,042, 86.6%            12,110, 85.8%
mutants                          28 of 30, 17 of 20       28 of 30, 17 of 20
===============================  =======================  =======================

The worst hold at FF is ``u_error.memory_pair[9]`` into ``record_pair[9]`` (+0.4 ps). DRC gives 0 markers beyond the stock blocks' 19 rules on 266 of 1,326 windows, LVS is clean, gate-level simulation passes, and coverage is 961 of 961 lines and 424 of 424 branches.

Own checks
----------

On slice-rt-8 and top-rt-11, scan shift of both levels, the X check, SLVT, Vt mix (top RVT 85.8% of 12,110) and the floorplan checks of both levels pass, and so does the drop budget split (VDD 1.722%, VSS 2.212%, against 3%). Flat timing (``make flat-timing``):

=============  ========================  ========================
mode, corner   top-rt-10 (setup, hold)   top-rt-11 (setup, hold)
=============  ========================  ========================
func, SS       -37.6, +10.1 ps           -37.1, -4.2 ps
func, FF       +359.3, +8.2 ps           +337.0, +0.4 ps
shift, SS      +968.9, +11.3 ps          +985.1, +8.8 ps
shift, FF      +1,090.9, +3.4 ps         +1,098.0, +8.2 ps
=============  ========================  ========================

The slice reset gained, but not by the 120 ps that the slice's budget added (own probe of the flat netlists with a query per reset register, func mode):

=====================  ===============  ===============  ===============
reset register         setup SS,        setup SS,        hold FF,
                       top-rt-10        top-rt-11        top-rt-11
=====================  ===============  ===============  ===============
``g_slice_reset[0]``   -26.4 ps         -6.1 ps          +70.6 ps
``g_slice_reset[1]``   -37.6 ps         +4.1 ps          +34.4 ps
``g_slice_reset[2]``   -34.4 ps         -17.3 ps         +21.9 ps
``g_slice_reset[3]``   -34.3 ps         +46.6 ps         +54.7 ps
=====================  ===============  ===============  ===============

Each setup end is ``u_free_list.free_bits[2][107]`` inside the slice. On both failing paths (own ``report_checks`` of the flat netlists at SS), four BUFx2 hold buffers of the top's own repair sit between the reset register and the slice pin, 157 ps of the path into slice 2 and 140 ps into slice 0. They answer the slice view's hold check on ``core_rst_n`` at FF, which the register's 40 ps lead at SS (about 22 ps at FF) makes harder, and each costs about 2.3 times as much at SS. A top without the lead, or with a hold target for these pins taken at SS as well, was not built. Setup at SS also fails from ``rsp_valid`` into the clock-gate enables of slice 0's formatter queue (-37.1 ps), where the top's own run reads +35.9 ps at the slice pin. The path takes about 870 ps inside the slice, and the slice view takes its check without the 5% derate on it. Hold at SS fails by up to 4.2 ps from ``u_slice2``'s error queue into the top's error queue, which the second pass's 40 ps margin on paths that leave a slice did not cover.

Not run
-------

- No third fix pass or driver swap for the slew net, and no change for ``rsp_valid``: the top's lead for its register (70 ps) or margined slice views (``VIEW_SLEW``, ``VIEW_DERATE``) are the candidates.
