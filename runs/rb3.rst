Run rb-3: both levels on the repaired slice RTL
===============================================

Run rb-3 builds both levels from an empty build folder on the RTL of 896642f, which repairs the walker's pick and the response merge and keeps eight link words in post ingress. Its slice is slice-rb-3 and its top is top-rb-3. Both levels are routed and signed off with ``--record`` in this record. Each reads SIGNOFF OPEN: the slice on its mutant draw, and the top on *levels*, since the slice is open.

Slice
-----

The slice was built at 8 threads by ``make slice-views slice-final``. Its stages are those of 4702d92 up to the first fix pass, and the second fix pass is that of 4359aa0.

====================  ==========  ===========  ==========  ========  ==================================
stage                 WNS at SS   TNS at SS    hold at FF  cells     note
====================  ==========  ===========  ==========  ========  ==================================
placement             -3.0 ps     -6.7 ps      -           -         reset input into the free list
clock tree            -5.7 ps     -41.9 ps     -10.4 ps    40,179
global route          -39.9 ps    -2,367 ps    +10.1 ps    40,586    overflow 0
detailed route        -47.2 ps    -1,360 ps    +4.8 ps     40,586    0 violations
ECO                   -12.4 ps    -87.1 ps     +7.8 ps     40,826    239 hold buffers
fix                   +10.2 ps    0            +7.1 ps     40,828    600 LVT swaps, 2 slew buffers
second fix pass       +10.2 ps    0            +7.1 ps     40,828    125 clock cells to LVT
final                 +0.7 ps     0            +7.1 ps     40,828    re-extracted, filled
====================  ==========  ===========  ==========  ========  ==================================

The figures are the stages' own (OpenROAD at SS with the 5% derates, hold at FF). Every miss from the global route to the ECO sits on the reset input, ``core_rst_n`` with its 270 ps budget, into the free list and the formatter. A hold buffer that the global route's repair put on that input took the repaired WNS of +0.2 ps to -39.9 ps.

The first start of the route stage stopped at its entry check::

    Error: route.tcl, 20 route: setup at global route is -32.82885088013364 ps (TNS -1260.5534444452637 ps), below -150.0 ps or -1000.0 ps

The WNS was well inside its floor and only the reset fanout was short, which the ECO stage repaired in slice-rt-8 from -40.4 ps after detailed route to +5.6 ps. 4702d92 lowers the TNS floor to -3,000 ps for that reason, and the ECO took this layout's reset misses to -12.4 ps and the fix stage to +10.2 ps.

Port skew
~~~~~~~~~

The first sign-off run of this layout, with the second fix pass of 4702d92, failed one clock item::

    fail port_skew/func/SS/core_clk: 0.076126 ns (at most 0.05988), u_record_pool.g_bank[3].u_wrid_buffer.entry[53]$_DFF_P_/CLK at 0.4104, mean 0.3343; 2 of 3321 port registers over

The register's clock passes ``clkbuf_leaf_228_core_clk`` (BUFx8, 88.6 ps at SS) and gate clone 10 of the wrid buffer's gate (36.5 ps). That leaf feeds the gate clones of the wrid buffers of banks 2 and 3, whose registers were the latest of the slice, up to 90.3 ps after the mean clock arrival of all 6,796 registers. The run was stopped after its mutant check.

Making those registers' clocks earlier takes hold from the paths that they launch. The first version of the fix swapped each cell alone and kept it RVT where hold at its registers' outputs would fall under 10 ps. It kept the leaf buffers RVT and moved the latest register by only 9 ps, so it was not kept. Swapping all cells up to three levels above the registers that are more than 45 ps late left the worst hold where it was, 7.1 ps at FF, because none of those registers launch the worst hold paths. Two levels gave 64.9 ps and three 53.1 ps after the mean (scratch OpenROAD runs on the fix database).

4359aa0 adds that swap to the second fix pass, which changes no wire, with a stop if hold falls under 5 ps. It moved 125 clock cells to LVT. The final stage's own WNS then reads +0.7 ps, on the reset input into the free list, where the fix stage read +10.2 ps before extraction and fill.

Sign-off
~~~~~~~~

``make signoff-slice RECORD=1 SIGNOFF_CORES=10 RUN_NAME=rb-3`` at 4359aa0 on this layout gave::

    SIGNOFF OPEN qpe_slice (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

- setup +10.2 ps at SS, hold +7.1 ps (worst of all modes and corners), power 47.7 mW at TT, die area 24,745 um2
- clocks 10 of 10, port skew included; DRC, LVS, IR, equivalence, 24 gate-level runs and the RTL runs pass
- coverage 100% of lines and branches of the slice's list
- mutants 23 of 30 and 18 of 20, survivors 2, 13, 14, 15, 24, 26 and 27, and 100 and 101 in control logic (``signoff/pending``)

The record run rewrote the slice's rows of ``runs/signoff.csv``. The own checks of the slice's half of ``make signoff`` ran after it in the same make call and passed:

- scan shift (``scripts/scan/scan_shift.py``, 99 s): all four chains of 1,699 flops, ``scan_out[3]`` carries ``scan_in[3]`` after 1,699 cycles, inverted
- floorplan at placement: utilization 53.3% of a 440.6 x 53.7 um core, 10 macros, pins W 359, E 134, S 1
- floorplan routed: utilization 55.5%, routing up to M6 on 41,310 routed nets

Top
---

The top was built at 12 threads by ``make top-final`` at 4de51f5 on the views of slice-rb-3, from the floorplan of the first attempt (its floorplan and power grid stages had the same inputs and were kept). It took 4 h 45 min from placement to GDS, of which the detailed route took about two hours and the ECO and the first two fix passes, which route every signal net again, another 2 h 20 min.

The first attempt's global route, on the views of the first slice layout (4702d92), stopped with GRT-0116, 98 gcells over on M3 and one on M5, all on ``net2984``. That net is one hop of the repeater chain of the top's ``core_clk`` scan chain, from ``counter_word[57]`` in the west column to ``slice_cpl_credit[1]`` in the east column, and it crossed ``u_slice1`` at x = 285.6 um. The global router closes its top routing layer over a macro that is obstructed on the layer below, so with M2 to M7 every slice's full M6 obstruction closed M7 over it as well. GRT-0053 gave M7 605,837 original resources with M7 on top, against 1,646,283 with M8 above it. No layer then crossed a slice, and the net took M3 over ``u_slice1`` at capacity 0.

0c562c7 gives the global route stage M2 to M8 with no capacity on M8, and 4de51f5 does the same for the ECO stage's global route of every net and for the fix passes' incremental routes. Each hands the detailed router M2 to M7. A scratch route of the ECO stage's kind with M2 to M7 had left the same 98 gcells over. In this build every global route had no overflow and no signal took M8.

====================  ==========  ===========  ==========  ========  ==========================================
stage                 WNS at SS   TNS at SS    hold at FF  cells     note
====================  ==========  ===========  ==========  ========  ==========================================
placement             +10.4 ps    0            -           -
clock tree            +12.6 ps    0            +10.1 ps    9,904
global route          +29.4 ps    0            +15.6 ps    11,848    overflow 0
detailed route        -3.7 ps     -4.3 ps      +7.5 ps     11,848    2 violations
ECO                   -5.9 ps     -5.9 ps      -6.8 ps     11,936    85 slew buffers, 13 LVT swaps, 0 violations
fix                   +28.5 ps    0            +6.4 ps     11,989    39 slew and 14 hold buffers
second fix pass       +34.9 ps    0            +15.1 ps    12,062    66 hold and 7 slew buffers, 44 slew swaps
third fix pass        +42.8 ps    0            +12.2 ps    12,232    174 hold buffers, 337 nets routed again
swap pass (8_fix4)    +12.6 ps    0            +12.0 ps    12,232    read on the setup twins, 73 clock cells
final                 +42.8 ps    0            +12.0 ps    12,232    filled
====================  ==========  ===========  ==========  ========  ==========================================

The figures are the stages' own (OpenROAD at SS with the 5% derates, hold at FF, and from the third fix pass on with the slices' min twins). The swap pass reads WNS on the slices' setup twins, which the other stages do not read. Its clock swap moved the latest port register of the top to 53.8 ps after its mean. The cell counts are the top's own cells, without the four slices, taps and fill.

Sign-off
~~~~~~~~

``make signoff-top RECORD=1 SIGNOFF_CORES=12 RUN_NAME=rb-3`` at 4de51f5 on this layout and slice-rb-3 gave::

    SIGNOFF OPEN qpe_top (not signed off): 28 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults, record
    fail qpe_slice: build/signoff/qpe_slice/report.json says OPEN [open: listed at the block's level]

- setup +42.8 ps at SS (``u_slice0/rsp_ready`` into a response entry's clock gate), hold +12.0 ps at FF (``u_event.in_pair[3]`` to ``slice_evt_data[37]``)
- port skew 44.4 ps on ``core_clk`` and 7.8 ps on ``db_clk`` at SS, clock slew 43.6 ps at TT
- IR drop 1.05% on VDD and 1.62% on VSS, power 209.6 mW at TT with the four slices
- DRC, LVS, equivalence, 24 gate-level runs, the bench and the draw of 28 of 30 and 17 of 20 pass

The record run rewrote the top's rows of ``runs/signoff.csv``. The own checks of the top's half ran after it:

- hand-off views read back at SS, TT and FF, scan shift through every chain of the top and its slices (243 s), and no unknown control output after reset (``xcheck``)
- flat timing of both levels at SS and FF in both modes (table below)
- no SLVT cell or library, RVT 92.8% of the slice's 40,828 cells and 85.8% of the top's 12,232
- the floorplan at final: utilization 84.5% of a 499.4 x 248.4 um core, widest channel 8.28 um, routing up to M7
- the drop budget: 1.801% on VDD and 2.134% on VSS, slice and top together, against 3%
- the clock report: the mean arrival at SS is 712.5 ps at the top's registers and 636.9 ps at the slices' registers

``make signoff-report`` then lists every check of both halves as passing except the two sign-off runs, which read SIGNOFF OPEN.

Flat timing of both levels (``scripts/flat_timing.tcl``, both netlists with each slice's SPEF):

======  ======  ===========  =========  ==================================================================
mode    corner  setup        hold       worst setup path
======  ======  ===========  =========  ==================================================================
func    SS      +9.8 ps      +17.2 ps   the top's slice reset register into ``u_slice0``'s free list
func    FF      +346.1 ps    +7.1 ps    ``cpl2_credit`` into the lane's credit register
shift   SS      +948.8 ps    +17.2 ps   the doorbell FIFO's read pointer into its synchronizer
shift   FF      +1,081.8 ps  +9.8 ps    as at SS
======  ======  ===========  =========  ==================================================================

What was not run
----------------

- A second build of the slice from an empty folder at the final commit. The slice's stages before the second fix pass are those of 4702d92.
