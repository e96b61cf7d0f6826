Run rb-4: the slice on the walker's direct-pair limit
=====================================================

Run rb-4 lays out the slice again on the RTL of ff2547f, which limits the walker to one event's pair taken straight in between two picks of the pending map. Its slice is slice-rb-4. The top is not yet laid out on it, so top-rb-3 (``runs/rb3.rst``) stands on the slice of 896642f.

Slice
-----

The slice was built at 8 threads by ``make slice-views slice-final`` from an empty build folder, at ff2547f up to the first fix pass and at ab6875b for the second. Its routed picture is ``doc/images/qpe_slice_route.png``, made before the second fix pass's leaf step, which changes no wire.

====================  ==========  ===========  ==========  ========  ==========================================
stage                 WNS at SS   TNS at SS    hold at FF  cells     note
====================  ==========  ===========  ==========  ========  ==========================================
placement             -1.7 ps     -5.8 ps      -           -         event drop counter
clock tree            -1.9 ps     -9.2 ps      -24.0 ps    40,848
global route          -0.7 ps     -1.4 ps      +9.9 ps     41,512    overflow 0
detailed route        -37.5 ps    -512.1 ps    +3.0 ps     41,512    0 violations
ECO                   -1.8 ps     -1.8 ps      +6.8 ps     41,795    283 hold buffers, 509 nets routed again
fix                   +4.1 ps     0            +6.8 ps     41,795    160 LVT swaps
second fix pass       +8.5 ps     0            +5.0 ps     41,795    176 clock cells to LVT, 9 leaves to RVT
final                 +8.5 ps     0            +5.0 ps     41,795    filled
====================  ==========  ===========  ==========  ========  ==========================================

The figures are the stages' own (OpenROAD at SS with the 5% derates, hold at FF). The pending map's busy flag of 97259ff first took it through the stage-1 group multiplexer, and placement read -59.3 ps on ``u_pending_map.pending[381]`` into ``map_busy`` (21 levels). That build was stopped at the clock tree, and ff2547f takes the flag from the plain OR of the bitmap into one flop.

Late clock branches
~~~~~~~~~~~~~~~~~~~

The second fix pass of 4359aa0 stopped on this layout::

    fix2: 194 clock cells to LVT; latest register 88.9 ps after the mean before, 56.6 after; worst hold 6.8 ps before, 1.4 after
    Error: fix2.tcl, 250 fix2: the clock swaps take hold to 1.4004630844337624 ps

A swapped branch makes its registers launch earlier, so hold into the registers that they feed shrinks. 8e80887 returns swaps to RVT while hold is under the 5 ps floor, each time the swapped cell nearest to the launching register of the worst hold path at SS or FF. Here 18 cells went back, 14 of them gate clones of the event queue's and error queue's entries, whose worst hold paths are scan shift paths (``QN`` to ``SI``), and the stage ended with::

    fix2: 176 clock cells to LVT, 18 back to RVT; latest register 88.9 ps after the mean before, 56.3 after; worst hold 6.8 ps before, 5.0 after

Early clock leaves
~~~~~~~~~~~~~~~~~~

``make signoff-slice RECORD=1 SIGNOFF_CORES=4 RUN_NAME=rb-4`` at 9e97c2a on that layout gave::

    fail port_skew/func/SS/core_clk: 0.064519 ns (at most 0.05988), _60149_/CLK at 0.2572, mean 0.3217; 7 of 3323 port registers over
    SIGNOFF FAIL qpe_slice (not signed off): 26 passed; failed: clocks; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The seven registers are early, not late. They sit on ``clknet_leaf_119`` and ``clknet_leaf_26``, whose drivers and every buffer above them up to the root are LVT, with no clock gate below, so their registers were clocked about 70 ps before the mean of all 6,798 registers. No swap of the second fix pass lies within three levels of them. ab6875b adds a step to that pass which moves the leaf driver of every register more than 45 ps before the mean to its RVT twin, again with no wire changed::

    fix2: 9 early leaf drivers to RVT; earliest register 63.5 ps before the mean, latest 56.1 after; worst hold 5.0 ps

The mean here is that of all registers, and sign-off's limit applies to its 3,323 port registers and their own mean. The record run of that first layout rewrote the slice's rows of ``runs/signoff.csv``.

Sign-off
~~~~~~~~

``make signoff-slice RECORD=1 SIGNOFF_CORES=10 RUN_NAME=rb-4`` at ab6875b on the layout with that step gave::

    SIGNOFF OPEN qpe_slice (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

- setup +8.5 ps at SS, hold +5.0 ps at FF, port skew 55.3 ps (limit 59.9 ps), IR drop 0.72% on VDD, power 47.7 mW at TT, die area 24,745 um2
- clocks 10 of 10, DRC, LVS, equivalence, 24 gate-level runs, the bench (15 of 15) and coverage pass
- mutants 25 of 30 and 20 of 20, survivors 2, 13, 14, 15 and 26 (``signoff/pending``)

The record run rewrote the slice's rows of ``runs/signoff.csv`` again. The own checks of the slice's half ran after it in the same make call and passed: scan shift (63 s), the floorplan at placement (utilization 53.3% of a 440.6 x 53.7 um core) and at final (55.7%, routing up to M6).

Rebuild on another machine
~~~~~~~~~~~~~~~~~~~~~~~~~~

The same ``make slice-views slice-final`` at 8 threads, from an empty build folder on another machine of the same kind at a8251a2, gave the figures of the table above exactly, stage by stage, for the clock tree (40,848 cells), global route (41,512 cells), detailed route and the ECO (41,795 cells). It was stopped in the fix stage, when 62b4288 changed the pending map, and the slice is laid out again on that RTL in run rb-5 (``runs/rb5.rst``).

What was not run
----------------

- The top on slice-rb-4, and therefore the top's sign-off, flat timing of both levels and the drop budget on this slice.
