Second fix pass of the top
==========================

This round adds a second pass of the top's fix stage (``8_fix2``), builds the top with it as run top-rt-10 on the views of slice-rt-7, and reads the paths that cross the slice boundary in flat timing again. The slice is that of slice-rt-7, unchanged. The layout is the one that commit 023b479 builds. It was built by ``make top-final`` at 12 threads from the ECO database of top-rt-9, whose inputs did not change, and the first fix pass repeated top-rt-9's exactly (WNS +11.7 ps, FF hold +7.3 ps, 33 slew and 5 hold buffers, 0 violations after its eighth route pass).

The second pass
---------------

The second pass runs ``flow/fix_top.tcl`` again on the first pass's database with ``STAGE=8_fix2``: setup by LVT swaps, slew at the 318 ps bar, hold at wider margins, legalization and a route of every signal net along its kept guides. Three trials, each a full pass with its route to 0 violations and a sign-off probe of slack, electrical and clocks on its final database:

===========  ==============================  ========  ========  ========  ================  ================
run          second pass                     slew      LVT for   hold      slew pins over    worst hold
                                             buffers   slew      buffers   320 ps at SS      (probe)
===========  ==============================  ========  ========  ========  ================  ================
top-rt-10a   bar 318 ps                      8         -         74        2 (337.5 ps)      -1.5 ps at FF
top-rt-10b   bar 295 ps                      38        -         76        9 (382.9 ps)      +14.7 ps at FF
top-rt-10    bar 318 ps, LVT from 290 ps     8         42        76        0                 +13.1 ps at FF
===========  ==============================  ========  ========  ========  ================  ================

The own slew session of ``flow/fix_top.tcl`` read the same two pins over 320 ps as the sign-off probe on top-rt-10a, at the same slews (337.5 and 323.5 ps), so on driver and load pins outside the slices it agrees with sign-off. Both pins had read 313.7 and 304.8 ps on the first pass's layout: the route along the kept guides moved them up by 24 and 19 ps, and no other pin moved by more than 24 ps. At the 295 ps bar the 38 BUFx12f moved 13 untouched pins up by 20 to 98 ps: the net of ``slice_post_data[98]``'s QN, whose guides did not change, went from 283.1 to 379.1 ps on its driver. The pass therefore keeps the 318 ps bar, and on each net from 290 to 318 ps moves the driver to its LVT twin, which keeps its pin shapes and so every wire. Most such nets hang on a scan flop's QN, so registers are swapped too, where their outputs and data inputs keep 25 ps of hold.

Hold in the second pass takes 15 ps at FF and SS, against 8 ps in the first. On top-rt-10a an SRAM input behind one of the pass's own BUFx12f (``u_error.request_wdata[20]`` into ``u_error.u_record.u_ram/wd_in[20]``) read over 15 ps before the route and -1.5 ps after it, since the new buffer's nets carry no parasitics in the pass's session. Paths through the pass's own slew buffers therefore take 40 ps.

Paths that leave a slice take 40 ps at SS. The slice view gives each clocked output one table, the latest path's delay, and the top reads its hold from it too (``doc/plan.rst``, *Clock plan*). On top-rt-9 the top's run read ``u_slice0/drop_count[5]`` into ``counter_word[21]`` at +14.5 ps of hold at SS and flat timing at -15.3 ps: from the slice's clock pin to ``drop_count[5]`` the view gives 477.0 ps with the early derate, the netlist about 448 ps. The 46 endpoints that flat timing put under 10 ps of hold at SS were all ``counter_word`` bits with over 900 ps of setup. On top-rt-10 the pass put an HB1xp67 (about 70 ps at SS) at 50 ``counter_word`` data pins.

Stage figures of top-rt-10, each from the stage's own report:

=====================  ==============  ==============  ==============
stage (top-rt-10)      WNS at SS       hold at FF      hold at SS
=====================  ==============  ==============  ==============
first fix pass         +11.7 ps        +7.3 ps         +14.5 ps
second pass            +18.0 ps        +13.1 ps        +33.9 ps
=====================  ==============  ==============  ==============

The second pass also swapped 3 cells on slice 0's reset path to LVT for setup, added 8 slew and 76 hold buffers (50 of them at ``counter_word`` data pins, 4 at ``counter_word`` scan inputs behind swapped flops) and moved 42 drivers to LVT for slew; one more stayed RVT for hold. Its route went from 8,504 violations after its first pass to 0 after its seventh.

Sign-off of top-rt-10
---------------------

A probe of slack, electrical and clocks found no slew pin over the limit, so the ``qpe_top:electrical`` row left ``signoff/pending``. ``signoff run signoff/qpe_top.toml --record`` then gives SIGNOFF OPEN with 28 checks passing and only levels open, since the slice's run is OPEN:

::

   PASS  electrical   13 of 13 items passed
   SIGNOFF OPEN qpe_top (not signed off): 28 passed; open: levels

===============================  =======================  =======================
item                             top-rt-9                 top-rt-10
===============================  =======================  =======================
setup, func, SS                  +11.7 ps                 +18.0 ps
setup, func, TT and FF           +278.1, +359.4 ps        +282.3, +381.2 ps
setup, shift, SS                 +972.6 ps                +968.9 ps
hold, SS, TT and FF              +14.5, +18.2, +7.3 ps    +31.0, +28.5, +13.1 ps
port skew, core_clk              26.6, 30.3, 32.4 ps      25.5, 29.3, 31.5 ps
port skew, db_clk, SS            7.9 ps                   7.7 ps
clock slew, TT                   38.0 ps                  39.0 ps
slew pins over, SS               17 (352.0 ps)            0 (worst 309.7 ps)
IR drop, VDD and VSS             1.33%, 1.62%             1.33%, 1.62%
power at TT                      207.8 mW                 207.8 mW
cells, RVT share                 11,958, 86.9%            12,042, 86.6%
mutants                          28 of 30, 17 of 20       28 of 30, 17 of 20
===============================  =======================  =======================

DRC gives 0 markers beyond the stock blocks' 19 rules on 266 of 1,326 windows, LVS is clean, gate-level simulation passes, and coverage is 961 of 961 lines and 424 of 424 branches. Every check of the top's own run passes except levels.

Own checks
----------

On slice-rt-7 and top-rt-10: scan shift of both levels, X check, SLVT, Vt mix (top RVT 86.6% of 12,042) and floorplan of both levels pass, and so does the drop budget split (VDD 2.287%, VSS 2.352%, against 3%). Flat timing (``make flat-timing``):

=============  ========================  ========================
mode, corner   top-rt-9 (setup, hold)    top-rt-10 (setup, hold)
=============  ========================  ========================
func, SS       -52.1, -15.3 ps           -37.6, +10.1 ps
func, FF       +359.3, +7.3 ps           +359.3, +8.2 ps
shift, SS      +972.6, -15.3 ps          +968.9, +11.3 ps
shift, FF      +1,092.5, +4.2 ps         +1,090.9, +3.4 ps
=============  ========================  ========================

Hold now passes in both modes at both corners: the worst hold path at SS is ``u_slice3``'s error queue into the top's error queue (+10.1 ps), and ``drop_count[5]`` into ``counter_word[21]`` reads +11.3 ps behind its HB1xp67. Setup at SS still fails, only on the slice reset: slice 1 at -37.6 ps, slices 2 and 3 at -34.4 and -34.3 ps, and slice 0 at -26.4 ps, whose path the second pass's LVT swaps made 25.7 ps faster.

The slice reset window
----------------------

Flat timing at SS on top-rt-9 missed setup into all four slices' ``core_rst_n`` (own probe of the flat netlists, ``scripts/flat_timing.tcl`` with a query per reset register), while hold at FF into the same slices kept little:

=====================  ===============  ================
reset register         setup, func SS   hold, func FF
=====================  ===============  ================
``g_slice_reset[0]``   -52.1 ps         +29.5 ps
``g_slice_reset[1]``   -37.7 ps         +17.4 ps
``g_slice_reset[2]``   -34.0 ps         +24.8 ps
``g_slice_reset[3]``   -30.7 ps         +28.3 ps
=====================  ===============  ================

Both ends are inside the slice: setup to ``u_free_list.free_bits`` behind a chain of nine ``load_slew`` buffers (about 900 ps of the slice's own path), hold to ``drop_count[11]``. The top's part of the path is its column clock, the SDFHx1's clock-to-QN, an inverter (the flop has no Q) and, for slice 0, two hold buffers on a segment that the scan chain shares. All of it is cell delay, 2.3 times longer at SS than at FF (a BUFx2 of the column trunk takes 24.8 ps against 10.9 ps), so moving the reset earlier by a cell takes away FF hold in that ratio: 48 ps earlier at SS would cost slice 1 21 ps at FF and leave it 3.6 ps short. No placement of the reset registers' clock closes all four.

The cause is the slice's budget. It takes ``core_rst_n`` at 150 ps after its mean clock arrival at SS, like every input, and the views take that check without on-chip variation, so the top's own run passed it at +11.7 ps. In flat timing the reset reaches slice 0's pin about 230 ps after the slice's mean arrival, since its register hangs on the west column, whose clock arrives after the slice's registers at SS (the trunk balance splits the gap between SS and FF: slice pins 47 to 68 ps ahead of their target at SS, up to 18 ps behind it at FF). A probe on the placed slice of slice-rt-7 (scratch run slice-rst-p) set the budget of ``core_rst_n`` alone to 270 ps: 890 endpoints then missed by up to 112.1 ps, and ``repair_timing`` closed them with 59 VT swaps, 7 upsizes, 3 buffers and 5 clones, to +0.1 ps. The next slice build takes that budget, which needs the slice rebuilt from placement and the top rebuilt on its views.

Not run
-------

- The slice was not rebuilt with the 270 ps budget for ``core_rst_n``, so flat timing at SS still fails on the reset. That needs the slice rebuilt from placement and the top rebuilt on its views.
- The top was not built on margined slice views (``VIEW_SLEW``, ``VIEW_DERATE``).
- A route of only the new cells' nets in the second pass, which would keep the other wires as they are, was not tried again.
