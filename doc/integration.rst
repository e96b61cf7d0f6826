Integration notes for pecan-qpe
===============================

pecan-qpe is delivered as one hard block, ``qpe_top``, with four hardened ``qpe_slice`` instances inside. The NIC places one block per 800G scale-up port. Events from the receive transport and doorbell posts from the host enter at the west edge, and the four completion lanes leave at the east edge toward the completion writer. The block has one supply pair and two asynchronous clocks.

Ports, word formats, credit rules and the outcome of every request are specified in *Interface of pecan-qpe*. These notes give what the block needs from the chip and what the chip can take from it. Unless a figure names another source, it comes from the layouts of record (slice-rt-8 and top-rt-12), from their sign-off runs slice-rt-8c and top-rt-12d, or from the hand-off views that ``make top-handoff`` wrote from those layouts. Run rb-2 (``runs/rb2.rst``), the release build, made the same layouts and views byte for byte, its sign-off runs gave the same figures, and its ``make clock-report`` gave the same insertion tables.

Clocks
------

============  =========  ==========  =================  ================  ==========================
clock         frequency  period      setup uncertainty  hold uncertainty  pin
============  =========  ==========  =================  ================  ==========================
``core_clk``  835 MHz    1,197.6 ps  36 ps              8 ps              west edge, y = 247.45 um
``db_clk``    625 MHz    1,600 ps    48 ps              8 ps              west edge, y = 68.70 um
============  =========  ==========  =================  ================  ==========================

The two clocks are asynchronous to each other and cross only inside the block, in the doorbell FIFO. The jitter of each clock at its pin must fit within the uncertainty above. In scan shift both clocks run at 100 MHz. Each clock pin presents 5.6 to 6.1 fF to the chip's tree (the views' pin capacitance, SS to FF).

Insertion delay
~~~~~~~~~~~~~~~

We measured the arrival of both clocks at every register, SRAM clock pin and clock gate of the final layout with ``make clock-report`` (``scripts/clock_report.tcl``). It links the final netlists of runs top-rt-12d and slice-rt-8c flat, reads the top's extracted parasitics and the slice's under each of its four instances, and applies the functional SDC with its 5% derates and the ``BUFx4_ASAP7_75t_R`` that it puts on the clock ports. Each corner is timed in a separate sta run, because with several corners loaded the fast corner is timed with the slow delays. As in sign-off, the arrival at a pin is taken midway between its early and late arrival. The tables give the smallest, mean and largest of these over each group of pins, in ps from the clock edge at the driving cell's input. They include the driving cell's delay, 13.4 ps (SS), 9.4 ps (TT) and 7.7 ps (FF) on ``core_clk`` and 13.7, 9.5 and 7.6 ps on ``db_clk``.

``core_clk``, min / mean / max in ps:

===================================  ======  =======================  =======================  =======================
sinks                                pins    SS                       TT                       FF
===================================  ======  =======================  =======================  =======================
top registers                        2,283   668.0 / 747.0 / 788.7    484.0 / 542.8 / 565.3    372.1 / 422.5 / 435.5
top SRAMs                            3       729.6 / 741.1 / 752.6    524.4 / 535.0 / 545.6    403.9 / 414.2 / 424.3
slice clock pins                     4       341.2 / 352.0 / 362.9    266.3 / 276.2 / 286.1    220.6 / 229.5 / 238.4
slice registers                      26,276  600.2 / 661.2 / 715.9    461.0 / 505.8 / 548.0    377.6 / 413.4 / 449.8
slice SRAMs                          40      581.3 / 624.3 / 659.4    447.2 / 480.6 / 511.8    367.6 / 395.0 / 423.8
slice registers, from the slice pin  26,276  259.0 / 309.2 / 353.0    194.7 / 229.6 / 261.9    156.9 / 183.9 / 211.4
===================================  ======  =======================  =======================  =======================

``db_clk``, min / mean / max in ps:

===================================  ======  =======================  =======================  =======================
sinks                                pins    SS                       TT                       FF
===================================  ======  =======================  =======================  =======================
top registers                        150     130.6 / 134.5 / 141.6    91.8 / 94.8 / 100.3      69.9 / 72.6 / 77.2
FIFO write clocks                    2       143.8 / 144.4 / 145.1    101.2 / 102.0 / 102.8    77.6 / 78.5 / 79.4
===================================  ======  =======================  =======================  =======================

A slice clock pin is read at the first cell input behind it. Slices 0 and 1 are clocked about 22 ps later than slices 2 and 3 at SS. With the derates applied, the earliest ``core_clk`` sink (a slice SRAM) sees the edge at 542.5 ps and the latest (a top register) at 842.3 ps at SS, 416.9 and 604.0 ps at TT, and 342.5 and 482.5 ps at FF. The SRAM clock pins load the tree as their typical-only views give it, so the SRAM rows are estimates.

The means over the top registers equal the sign-off's clock arrival figures of top-rt-12d, which time the top with the slice views, to within 0.1 ps at every corner. The flat reading and the top's own reading therefore agree where the port budgets are measured.

The slice's own insertion is in its view as the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of ``core_clk``: 236.3 to 360.9 ps at SS, 179.1 to 268.9 ps at TT and 146.5 to 218.9 ps at FF, taken without derate or driving cell by ``write_timing_model``. The minimum is set by the SRAM clock pins, which the flat reading puts about 240 ps after the slice pin at SS. The top's views carry the same two arcs, and a chip flow that takes the block's insertion from them should note what they hold:

======  ================================  ================================  =========================================
corner  ``core_clk`` view, min / max      ``db_clk`` view, min / max        latest top register, less driving cell
======  ================================  ================================  =========================================
SS      311.9 / 781.6 ps                  107.4 / 124.8 ps                  775.3 ps
TT      246.2 / 563.4 ps                  77.9 / 90.8 ps                    555.9 ps
FF      205.2 / 231.3 ps                  60.7 / 71.3 ps                    427.8 ps
======  ================================  ================================  =========================================

The minimum of ``core_clk`` is the arrival at the slice clock pins, which are no registers. At SS and TT the maximum lies within 8 ps of the latest top register. At FF the view gives 231.3 ps, about 197 ps short of it. The FF view's data arcs do carry the full insertion (``evt_ready`` has 537.9 ps of clock-to-output at its smallest load), so only the clock tree arc is low. We have not found why ``write_timing_model`` wrote it so. The chip should take the block's insertion from the tables of this section rather than from these arcs.

Port budgets and skew
~~~~~~~~~~~~~~~~~~~~~

Every external delay under *Port timing* counts from the mean arrival of its clock at the top's own registers, the row "top registers" above. The SDC takes that reference with ``at_mean_arrival`` from the sign-off's ``sdc.tcl``, which leaves the SRAMs and the slices out of the mean and names the register nearest to it as the reference pin. The budgets therefore hold when the chip clocks the block's neighbours at the block pin's arrival plus 747.0 ps (SS), 542.8 ps (TT) and 422.5 ps (FF) on ``core_clk``, and plus 134.5, 94.8 and 72.6 ps on ``db_clk``. These figures include the delay of the SDC's driving cell on the clock port, which the chip's own driver replaces.

The budgets assume every port register within 5% of the period of that mean (``signoff help timing``), which is 59.9 ps on ``core_clk`` and 80 ps on ``db_clk``. The clocks check of top-rt-12d measured at most:

============  =======  =======  =======  =======  ==============
clock         SS       TT       FF       limit    port registers
============  =======  =======  =======  =======  ==============
``core_clk``  41.8 ps  39.1 ps  38.8 ps  59.9 ps  568
``db_clk``    7.1 ps   5.4 ps   4.6 ps   80 ps    110
============  =======  =======  =======  =======  ==============

Resets
------

``core_rst_n`` and ``db_rst_n`` are asynchronous and active low. Each enters a two-flop synchronizer in every clock domain it resets. ``core_rst_n`` resets the ``core_clk`` domain only, and ``db_rst_n`` the ``db_clk`` side of the doorbell FIFO and, through a second synchronizer, its ``core_clk`` side. Each reset must be held low for at least 8 ``core_clk`` cycles and 6 ``db_clk`` cycles (9.6 ns), with both clocks running. At power-up both resets are asserted together for at least that long.

The logic behind a synchronizer is reset from the third edge of its clock after the pin falls. Transfers at the pins between the fall of a pin and that edge may be lost, and the host must ignore ``db_credit`` pulses up to the third ``db_clk`` edge after ``db_rst_n`` falls. The reset ends two edges after the pin rises, and the slices leave reset one ``core_clk`` edge after the top. No port accepts a transfer while the logic behind it is in reset.

- **Core reset alone.** Every slice, the lanes and their credits, the response queue, the retry limit (back to 7) and the counters are cleared, and completions not yet sent are lost. When the reset ends, the context banks (256 cycles) and the error record (2,048 cycles) are cleared. ``evt_ready`` stays low and no post leaves the FIFO until both are done. Posts already in the FIFO stay there and are delivered afterwards, so no doorbell credit is returned twice.
- **Doorbell reset alone.** The FIFO pointers and the credit counter are cleared on both sides, which discards the posts still in the FIFO. The host must drop its own credit count when it asserts ``db_rst_n``. After the reset the block returns 128 credits on ``db_credit``, one per ``db_clk`` cycle. Posts already in the slices are unaffected, and events are still accepted during the reset.
- **Both together.** Both effects take place and both clear sequences run. The 128 credits return on ``db_clk`` while the core side is still clearing, and up to 128 posts then wait in the FIFO until the clear is done.

The interface puts no order on the two pins. The testbench applies each reset alone, in mid-traffic and across the crossing of a post, and both together with the same release. A release of one pin while the other is still low was not simulated.

Flow control
------------

**Events.** ``evt_ready`` is a plain ready and a register output. An event transfers at an edge where ``evt_valid`` and ``evt_ready`` are both high. The transport must hold its event until then. ``evt_ready`` falls during a core reset, during the memory clear, and when a slice falls behind, for example on a run of events to different pairs of one context bank.

**Posts.** The host sends a post only while it holds a credit. It starts with none, receives 128 pulses on ``db_credit`` after a doorbell reset, one per ``db_clk`` cycle, and then one pulse for each entry that leaves the FIFO. A post sent without a credit is dropped when the FIFO is full. The first post may be sent in the cycle after the first credit pulse.

**Lanes.** Every lane has zero credits after a core reset and holds at most 63. The completion writer announces each free slot with one pulse on ``cplN_credit``, and the first pulse must come no earlier than the 4th ``core_clk`` edge after ``core_rst_n`` rises. Pulses before that edge may be lost. A lane sends one word per cycle only if the writer returns each credit within as many cycles as it has announced slots. Lane 0 also carries the configuration responses.

Port timing
-----------

Every signal port is registered next to its pin, in the west or the east column. The block's constraints (``constraints/qpe_top.func.sdc`` and ``constraints/qpe_top.shift.sdc``) assume these delays outside it, counted from the mean arrival of the clock as above. All figures are in ps.

=====================================  ===  ============  =========  =========  ===============  ===============
ports                                  dir  clock         func max   func min   func internal    shift max / min
=====================================  ===  ============  =========  =========  ===============  ===============
``evt_valid``, ``evt_data``            in   ``core_clk``  540        0          621.6            3,000 / 0
``evt_ready``                          out  ``core_clk``  540        0          621.6            3,000 / 0
``db_valid``, ``db_data``              in   ``db_clk``    640        0          912              3,000 / 0
``db_credit``                          out  ``db_clk``    640        0          912              3,000 / 0
``cplN_valid``, ``cplN_data``          out  ``core_clk``  600        0          561.6            3,000 / 0
``cplN_credit``                        in   ``core_clk``  600        0          561.6            3,000 / 0
``scan_in[16:0]``                      in   ``core_clk``  540        0          621.6            3,000 / 0
``scan_out[16:0]``                     out  ``core_clk``  600        0          561.6            3,000 / 0
``scan_in[17]``                        in   ``db_clk``    540        0          1,012            3,000 / 0
``scan_out[17]``                       out  ``db_clk``    600        0          952              3,000 / 0
=====================================  ===  ============  =========  =========  ===============  ===============

The internal budget is the period less the external delay and the setup uncertainty. In shift it is 6,964 ps on ``core_clk`` and 6,952 ps on ``db_clk``. Inputs are taken as driven by a ``BUFx4_ASAP7_75t_R`` and outputs as loaded with 10 fF, in both modes.

``scan_en`` is held by case analysis, at 0 in ``func`` and at 1 in ``shift``, so it is not timed in either mode. The reset pins get a zero input delay on each clock they reset and a ``set_max_delay`` of 1,197.6 ps from the pin with clock latency ignored, without a hold check, in both modes. The chip needs no timing on them beyond the minimum length.

Timing views for the chip
~~~~~~~~~~~~~~~~~~~~~~~~~

Each Liberty view of the hand-off has two twins at every corner (``flow/handoff.mk``). For a chip timing run at one corner we read the setup twin with ``read_liberty -max`` and the min twin with ``read_liberty -min``, each corner in its own run:

- ``qpe_top_CORNER.setup.lib`` for setup. ``write_timing_model`` leaves out the block's 5% derate, so the plain view's checks are optimistic. ``scripts/view_margins.py --derate 0.05`` adds 5% of the input delay and of the insertion to every check.
- ``qpe_top_CORNER.min.lib`` for hold. The plain view gives each output one clock-to-output arc, its latest, so a chip reading it for hold assumes that outputs change later than they can. ``scripts/min_view.py`` shifts each output's arcs to its earliest arrival, measured without derate on the same layout, and leaves every other arc as in the plain view.

Against the plain views, the min twin moves clock-to-output earlier by 31.0 to 42.6 ps on the lanes and ``evt_ready`` at SS (17.5 to 22.5 ps at FF), and by 11.3 to 11.5 ps (5.4 to 5.5 ps at FF) on ``db_credit``. The setup twin adds 18.6 to 27.4 ps to the setup checks of the ``core_clk`` data inputs at SS and 44.7 to 47.1 ps to those of the ``db_clk`` inputs. These figures compare the arcs of the three files of each corner. ``view_margins.py`` takes one insertion for all pins, midway between the smallest and the largest clock tree arc of the view over both clocks (444.5 ps at SS, 146.0 ps at FF). Its margins are therefore generous on the ``db_clk`` inputs, and at FF, where the low clock tree arc sets that figure, they come to at most 2.2 ps on the ``core_clk`` inputs. Setup is signed off at SS.

Hold into the block's inputs is read from the min twin, whose checks are the plain view's, without the block's derate. Sign-off holds those inputs to the minimum external delay of 0 ps at the mean arrival, so a chip that meets the minimum in the table stays within what the block was signed off for. Timing the block flat, with the netlists and parasitics of the hand-off, remains the closest reading (``make flat-timing`` does it inside the block).

Outline and pins
----------------

The outline is a 2:1 rectangle, long east-west, of 501.576 x 250.788 um (the abstract's size). The floorplan script derives it from the size of the synthesized slice, and it was fixed with the RTL at the freeze.

We counted the signal pins by edge and layer in the abstract of top-rt-12 (``qpe_top.lef``):

=====  =====  ====  ==============================================================================================================================
edge   layer  pins  signals
=====  =====  ====  ==============================================================================================================================
west   M4     182   ``core_clk``, ``db_clk``, ``core_rst_n``, ``db_rst_n``, ``scan_en``, ``evt_ready``, ``db_valid``, ``db_credit``, ``db_data`` (114), ``evt_data`` (50), ``scan_in`` (10)
west   M6     37    ``evt_valid``, ``db_data`` (14), ``evt_data`` (14), ``scan_in`` (8)
east   M4     378   ``cpl1_valid``, ``cpl0_credit``, ``cpl1_credit``, ``cpl3_credit``, ``cpl0_data`` (84), ``cpl1_data`` (118), ``cpl2_data`` (76), ``cpl3_data`` (86), ``scan_out`` (10)
east   M6     160   ``cpl0_valid``, ``cpl2_valid``, ``cpl3_valid``, ``cpl2_credit``, ``cpl0_data`` (44), ``cpl1_data`` (10), ``cpl2_data`` (52), ``cpl3_data`` (42), ``scan_out`` (8)
north         0     none
south         0     none
=====  =====  ====  ==============================================================================================================================

The west edge carries 219 pins and the east edge 538. An M4 pin is 84 x 24 nm and an M6 pin 69 x 32 nm, both at the block edge. ``flow/floorplan_top.tcl`` places them with ``place_pins`` at least two tracks apart, so neighbouring pins on one layer are at least 0.096 um (M4) and 0.128 um (M6) apart. The pin placer orders the buses along each edge. Measured from the south edge, the groups lie as follows:

=================================================================  =====  ==========================================================
pins                                                               edge   y (um)
=================================================================  =====  ==========================================================
``db_valid``, ``db_credit``, ``db_data`` bits 0 to 106             west   8.3 to 55.1
``db_rst_n``                                                       west   47.77
``db_clk``                                                         west   68.70
``evt_valid``, ``evt_ready``, ``evt_data`` bits read by the block  west   100.0 to 129.1
``core_rst_n``                                                     west   127.26
``scan_en``                                                        west   244.67
``core_clk``                                                       west   247.45
reserved bits of ``evt_data`` and ``db_data``                      west   246.1 to 250.0
``scan_in``                                                        west   [3:0] at 2.0, [7:4] at 120.0, [11:8] at 130.3 to 130.6, [17:12] at 246.5 to 248.5
completion bits tied high                                          east   23.0 to 23.3
``cpl0_``                                                          east   30.1 to 55.2
``cpl1_``                                                          east   67.0 to 92.1
``cpl2_``                                                          east   158.5 to 183.3
``cpl3_``                                                          east   182.4 (``cpl3_credit``), 195.5 to 220.3
``scan_out``                                                       east   [17:16] at 2.0, [3:0] at 12.8 to 13.1, [7:4] at 109.2 to 109.5, [11:8] at 141.0 to 141.4, [15:12] at 237.5 to 237.8
=================================================================  =====  ==========================================================

The reserved bits are ``evt_data`` bits 3 to 15 and 59 and ``db_data`` bits 107 to 127, which the block does not read. The completion bits tied high are ``cpl1_data[113]``, ``cpl2_data[114]``, ``cpl3_data[113]`` and ``cpl3_data[114]``, which carry the lane number and stay high.

Keep-outs and routing over the block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The abstract obstructs every metal layer from M1 to M9, and the Vt implant layers, over the full width of the block from y = 1.057 to 250.056 um. Only a band of 1.057 um along the south edge and one of 0.732 um along the north edge are left open. The chip can therefore route no signal over the block on any layer up to M9. Inside, the slices route signals on M2 to M6 and the top on M2 to M7 (the wire lengths of slice-rt-8c and top-rt-12d show none on M1, M8 or M9). M8 and M9 carry the block's supply mesh. The M8 straps lie under the obstruction and have no pin, and the M9 straps are the block's supply pins. The layer above M9 (``Pad`` in the kit's technology LEF) is not obstructed, so the chip's supply can reach the M9 pins only from above.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. The top's grid (``flow/pdn_top.tcl``) ends in a mesh of 2 um straps, each rail every 10.8 um, with the two rails 0.8 um apart:

=====  ==========  ===============  ====================================================================================
layer  direction   in the abstract  straps
=====  ==========  ===============  ====================================================================================
M9     vertical    pins             VSS at x = 2.08 + 10.8k um (47), VDD at x = 4.88 + 10.8k um (46), y = 1.071 to 249.489 um
M8     horizontal  obstruction      VSS at y = 2.08 + 10.8k um, VDD at y = 4.88 + 10.8k um (23 each)
=====  ==========  ===============  ====================================================================================

The chip's grid joins the block only at the M9 pins. The top's drop analysis feeds each rail at bump sites 50 um apart in both directions, about centred on the die: VDD at x = 12.5 + 50k um and VSS at x = 37.5 + 50k um, both at y = 25 + 50k um, 50 sites for each rail. Each site feeds the M9 strap of its rail nearest to it at four points 4 um apart under a 16 um pad (``scripts/bump_sources.tcl``, which writes ``signoff/qpe_top.bumps.toml`` from the straps). The chip must feed the M9 pins at least this densely. A sparser feed adds drop inside the block that its figures below do not contain.

Static drop
~~~~~~~~~~~

The block's static drop budget is 3% of the supply per rail, from the bump points that the top's analysis assumes down to the cells. The drops of the levels add, so the budget gives 1% to the slice (from its M6 pins) and 2% to the top (from the bump points down to the slice pins). Measured at TT (0.7 V) on the workload's power:

=====  ========================  ==========================  ================================  ======
rail   slice (slice-rt-8c)       top (top-rt-12d)            sum (``scripts/ir_budget.py``)    budget
=====  ========================  ==========================  ================================  ======
VDD    0.518% (3.62 mV)          1.204% (8.43 mV)            1.722%                            3%
VSS    0.590% (4.13 mV)          1.622% (11.35 mV)           2.212%                            3%
=====  ========================  ==========================  ================================  ======

The top's worst point is on ``VSS`` at the lower doorbell FIFO memory in the south-west corner. The two levels together use 1.722% and 2.212%, which leaves 1.278% (8.9 mV) on ``VDD`` and 0.788% (5.5 mV) on ``VSS`` of the block's budget at 0.7 V. The chip's own drop, from its supply down to the bump points, is outside this budget. These drops rest on estimated SRAM power (below) and are estimates.

Power at TT
~~~~~~~~~~~

Sign-off computes power at TT from the activity of the testbench's ``workload`` run, counted from 3,665.5 to 18,041.5 ns (14,376 ns). The activity comes from a run without cell delays, so glitch power is left out.

==============================  =========  =============================================================================
level (run)                     total      parts
==============================  =========  =============================================================================
``qpe_slice`` (slice-rt-8c)     47.3 mW    SRAMs 37.9 mW, standard cells 9.4 mW (clock 4.2 mW)
``qpe_top`` (top-rt-12d)        207.8 mW   four slices at 47.3 mW each (189.2 mW), top SRAMs 15.3 mW, top cells 3.3 mW
==============================  =========  =============================================================================

Sign-off counts each SRAM with what its typical-only Liberty gives at the workload's activity plus the stated macro power (1.4 mW per 256x64, 1.1 mW per 128x64 two-clock memory, 2.6 mW for the 2048x39). In the slice that is 23.9 mW from the Liberty and 14.0 mW stated, in the top 10.5 and 4.8 mW. Both SRAM figures, and so both totals, are estimates.

Scan
----

The block has 18 scan chains on ``scan_in`` and ``scan_out``. Chains ``4s`` to ``4s+3`` belong to slice ``s``, chain 16 to the top's ``core_clk`` logic and chain 17 to its ``db_clk`` logic. ``scan_en`` is the shift enable of every scan flop and the test enable of every clock gate, and it must be held low in functional mode.

We counted the chains along the scan path of the hand-off netlists of slice-rt-8 and top-rt-12 (``qpe_slice.v``, ``qpe_top.v``), through the buffers that repair inserted on it:

=======================================  ========  ============  ======  ==========
chains                                   clock     flops each    total   at the end
=======================================  ========  ============  ======  ==========
``4s``, ``4s+1``, ``4s+2`` of slice s    core_clk  1,643         4,929   inverted
``4s+3`` of slice s                      core_clk  1,640         1,640   true
16 (top)                                 core_clk  2,283         2,283   inverted
17 (top)                                 db_clk    150           150     true
=======================================  ========  ============  ======  ==========

The four slices hold 26,276 scan flops and the top 2,433, every register of both levels. The kit's scan flop (``SDFHx1``) has only QN, so every flop inverts and a chain of odd length delivers its input inverted. The scan shift simulation of ``make signoff`` (``scripts/scan/scan_shift.py``) shifted all 18 chains of the same netlists with these lengths and polarities, with the reset pins held low and held high, and passed. No chain crosses between the two clocks. Each slice splits its flops into four bands by height, one chain each, and every chain is stitched in order of x position.

For a test:

1. Both clocks run at the shift rate and ``scan_en`` is set high, which also opens every clock gate.
2. A load takes 2,283 ``core_clk`` cycles for the longest chain (chain 16) and 150 ``db_clk`` cycles for chain 17.
3. ``scan_en`` is set low for capture, and high again to unload while the next pattern loads.

The top's shift constraints (``constraints/qpe_top.shift.sdc``) set both clocks to 10 ns with the functional uncertainties and derates, hold ``scan_en`` at 1 by case analysis, and give every port 3,000 ps of external delay (0 ps minimum) on its own clock. ``db_valid``, ``db_data``, ``db_credit``, ``scan_in[17]`` and ``scan_out[17]`` are on ``db_clk``, the other ports on ``core_clk``. The reset pins and the FIFO crossings keep their functional bounds. The slice's shift constraints set the same for its one clock. Shift setup at SS is +985.1 ps at the top and +6,051.2 ps in the slice, and shift hold at FF +12.7 ps and +8.2 ps (top-rt-12d, slice-rt-8c). No capture mode is constrained apart from ``func``, so capture is timed at speed only. ``scan_en`` is a constant in both modes, so its own paths to the scan flops and clock gates are not timed, and the time that it takes to settle after a change was not measured.

Hand-off views
--------------

``make top-handoff`` builds the views from the routed database, one corner at a time. The views of record are those of release 1.0 (run rb-2), byte-identical to those of slice-rt-8 and top-rt-12. Each hand-off folder carries a ``MANIFEST`` with the size and SHA-256 of each file, the commit and the run.

==============  ==========================================================================================
view            content
==============  ==========================================================================================
GDS             routed layout of ``qpe_top`` with the slices
LEF             abstract with signal pins on M4 and M6, supply pins on M9, obstructions on M1 to M9
Liberty         timing model at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C)
Liberty twins   per corner, a min twin (``*.min.lib``) for hold and a setup twin (``*.setup.lib``) for setup
netlist         gate-level Verilog of each level in its own hand-off folder, with and without supply pins
SPEF            extracted parasitics (the kit has one set of RC rules for all corners)
SDC             constraints for ``func`` and ``shift``
Vt-mix report   LVT and RVT counts per level, no SLVT
==============  ==========================================================================================

Estimates and what sign-off does not judge
------------------------------------------

- The kit's SRAM views are typical only and serve all three corners. Every SRAM arc in the constraints carries 10% of derate on top of the 5% (early 0.85, late 1.15), so every timing figure through an SRAM, the views' SRAM arcs among them, is an estimate.
- SRAM power, and with it both power totals and every static drop figure above, rests on the typical-only Liberty and the stated macro powers, and is an estimate.
- The kit has no antenna rules, so sign-off's antenna check has nothing to judge at either level, and the abstract carries no antenna data on its pins. The chip's antenna check cannot see inside the block.
- Not measured: the settling time of ``scan_en``, a staggered release of the two resets, and the chip-side drop from the supply to the bump points.
- The top views' clock tree arcs at FF are low (*Insertion delay*), and the views' hold checks at the block's inputs carry no derate (*Timing views for the chip*).
