Third top route: supply pin pieces, a denser top mesh and the slice ECO margin
==============================================================================

Run top-rt-2 failed sign-off on static IR drop (11.88% on VSS and 8.12% on VDD against 2%), on one open net behind an ECO hold buffer, and on the slice abstract that the route stage extends. The slice had also kept only +0.6 ps of hold, because its ECO lost its margin. This round reruns the slice from its ECO stage (run slice-rt-3) and the top from its floorplan (run top-rt-3).

Slice ECO margin
----------------

``flow/eco.tcl`` passed its 10 ps hold margin to ``find_timing_paths -slack_max`` through ``sta::time_ui_sta``, which turned it into about 1e-11 ps, so the ECO only buffered endpoints already failing. With the margin in ps the ECO of the same routed slice reads:

::

   eco: round 1, 369 hold buffers in all, worst hold -21.1 ps at FF and -4.8 ps at SS
   eco: round 2, 509 hold buffers in all, worst hold -17.2 ps at FF and -1.0 ps at SS
   eco: round 3, 611 hold buffers in all, worst hold -6.0 ps at FF and 16.1 ps at SS
   eco: 852 nets touched

The stage's own timer holds the shift SDC's input delay of 0 and loads both corners in one session. Sign-off of the new layout (``signoff run signoff/qpe_slice.toml``, run slice-rt-3):

=====================  ============  ============
figure                 slice-rt-2    slice-rt-3
=====================  ============  ============
setup, SS func         +2.5 ps       +2.5 ps
hold, worst            +0.6 ps       +4.6 ps (shift, SS)
hold, func FF          +2.0 ps       +9.7 ps
cells                  38,364        38,950
utilization            54.2%         54.3%
power (TT, workload)   47.2 mW       47.3 mW
IR drop, VSS           0.649%        0.649%
=====================  ============  ============

Every other check passed as before, and the mutant draw stayed at 22 of 30.

Where the top's drop came from
------------------------------

The drop analysis joins each instance's current to the centres of its supply pin shapes. The slice abstract gave each M6 supply strap as one shape, so the four slices drew their 189 mW at their centres, and 24 mA of VSS current crossed one M9 segment next to a bump. The abstract now gives the straps as 10.8 um pieces that end halfway between the top's M7 straps (``flow/views.tcl``). The metal, the Liberty and the pin positions are unchanged.

The next analyses ran the sign-off command's own drop script on scratch copies: first on top-rt-2's final layout with the slice master's pins split, then on its placed database (``6_cts.odb``) with the grid ripped up and built again from a changed ``flow/pdn_top.tcl``, and the bump points taken again from the new M9 straps. None of the scratch grids is a committed layout.

================================================================  ========  ========  ==========================================
change (each row adds to the one above)                           VSS       VDD       worst place
================================================================  ========  ========  ==========================================
top-rt-2 sign-off                                                 11.88%    8.12%     centre of slices 0 and 1
slice supply pins in pieces                                       4.54%     2.96%     FIFO memories at the west edge
M8 and M9 at 2 um every 10.8 um (was 1.6 um every 21.6 um)        2.75%     2.02%     port buffers between the FIFO memories
M7 every 5.4 um outside the slices (was 10.8 um)                  2.68%     1.85%     the same
M5 every 1.08 um over the top's SRAMs                             2.69%     2.15%     the same
memories' grid halo of 0.3 um, in place of removing the rows      2.10%     1.47%     FIFO memory, low
bump arrays centred on the die                                    1.67%     1.07%     FIFO memory, low
================================================================  ========  ========  ==========================================

The west column holds the two FIFO memories (5.2 mW each under an 8.4 um wide footprint) and the error record, 17.2 mW in all. Its memories sat 45 um from the nearest ground bump, because the VSS array started half a pitch in from the west edge and ended at the east edge. The cells in the two rows between the FIFO memories were fed only by their rails, since the memories' grid keeps vias out of its halo, and at up to 18.8 mV they set the worst figure once the mesh was denser. A smaller halo cured that in the scratch grid but brings vias to within 0.3 um of the memories' M4 pins, so the committed floorplan removes those rows instead (``flow/floorplan_top.tcl``). The bump arrays are now centred, so that each column has a bump of each rail within 25 um of its edge (``scripts/bump_sources.tcl``).

A macro grid with its own M6 and M7 straps over the memories stopped pdngen with ``PDN-0179 Unable to repair all channels`` and was dropped.

The committed combination (pieces, the denser mesh and M7, M5 over the SRAMs, the rows removed, centred bumps) was not analysed on a scratch grid. Its figure is the sign-off run below.

Slice pin patches and the open net
----------------------------------

Restoring the slice master to the hand-off LEF after routing was tried on top-rt-2's final layout, by reading its DEF back against the unmodified LEF. ``macros`` then passed, and ``routing`` traced every patched pin but the known open one, but the router's checker found 729 new markers on M4 and M5 at the slice edges, 719 of them ``Min_Area`` where a wire ends on a patch (``signoff run --only routing,macros,lvs`` on a scratch tree). The extension therefore stays, and ``macros:lef/qpe_slice`` stays open.

The open net of top-rt-2 was the route of an ECO hold buffer that the ECO had put in front of slice 1's ``core_rst_n``, which moved the pin to a new net. The ECO now puts such a buffer on the driver's side when the slice pin is its net's only load, so that the pin keeps its net and its patch. A slice pin on a net with other loads still gets its buffer in front of the pin, with the patch moved to the new net.

Top stages
----------

The floorplan removed four rows (1.08 to 38.99 um) between the FIFO memories. Global route needed 22 extra iterations to clear its overflow (the denser M7 takes 32% of M7 against 26% before) and ended with none. The detailed route took 60 minutes at 8 threads, from 7,467 violations after the first pass to 0 after the seventeenth.

=================  ========  ========  ========  ========  ==========================================
stage              WNS (ps)  TNS (ps)  hold FF   hold SS   note
=================  ========  ========  ========  ========  ==========================================
clock tree         +1.7      0         +10.1     +10.1     778 hold buffers
global route       +2.9      0         -15.7     +19.6     no overflow, scan paths at FF
detailed route     -83.2     -364      -2.5      -3.5      0 violations
ECO                +9.9      0         -7.8      +3.1      49 slew, 8 hold buffers, 57 cells to LVT
=================  ========  ========  ========  ========  ==========================================

The ECO timer read +9.1 ps of hold at FF before routing. On its own extraction afterwards the record SRAM's ``wd_in[15]`` read -7.8 ps, on a path that one of the ECO's BUFx12f slew buffers had sped up. No hold buffer went in front of a slice pin this time, and no patch moved.

Sign-off of the third top
-------------------------

``signoff run signoff/qpe_top.toml --record`` on this layout (run top-rt-3) passed 20 checks, among them ``ir``, ``drc`` (266 of 1,326 windows, 28 minutes), ``lvs``, ``routing``, ``parasitics``, ``power``, ``bench``, ``coverage`` and ``mutants``. The checks ``routing``, ``lvs``, ``parasitics``, ``ir`` and ``record`` failed only on their pending rows, under which nothing failed any more.

::

   PASS  ir           drop/VDD: 1.072 % (at most 2), 7.5 mV at u_doorbell.u_fifo_low.u_ram
                      drop/VSS: 1.6616 % (at most 2), 11.6 mV at u_doorbell.u_fifo_low.u_ram
   FAIL  slack        hold/func/FF: -0.00783 ns, u_error.request_wdata[15]$_SDFF_PP0_/QN to u_error.u_record.u_ram/wd_in[15]
   FAIL  clocks       slew/func/TT: 61.785 ps (at most 60), u_event.in_pair[0]$_DFF_P_/CLK; 2 of 2430 pins over
   OPEN  electrical   slew/func/SS: 2 pins over; worst _6147_/Y 0.3223 ns (at most 0.32)

==================  ============  ============
figure              top-rt-2      top-rt-3
==================  ============  ============
IR drop, VSS        11.88%        1.66%
IR drop, VDD        8.12%         1.07%
setup, SS func      +24.9 ps      +9.9 ps
hold, worst         +8.6 ps       -7.8 ps (FF)
clock slew, TT      32.3 ps       61.8 ps
port skew, SS       24.8 ps       32.0 ps
open nets           1             0
cells               12,013        11,948
power, TT           207.5 mW      207.7 mW
==================  ============  ============

The two registers over the clock slew limit (``u_event.in_pair[0]`` and ``[1]``) hang on a leaf net whose driver switches in 34 ps at TT, and reach 61.8 ps at the end of a long branch. The other eight registers of that net read 37 to 43 ps.

Flat timing
-----------

``make flat-timing`` read both levels' sign-off netlists and SPEF (slice-rt-3b and top-rt-3), each slice copy by ``-path``. The drivers left without parasitics are the tree's dummy loads, unused SRAM outputs and unused ports, whose nets have no load.

==========  =========  ===========  ========
mode        corner     setup (ps)   hold (ps)
==========  =========  ===========  ========
func        SS         -63.5        -26.5
func        FF         +318.8       -7.8
shift       SS         +989.4       -45.9
==========  =========  ===========  ========

The setup misses at SS are paths from top registers into the slices (``rsp_valid`` to ``u_slice0/rsp_ready``, 930 ps of data with 277 ps of capture clock inside the slice), and the hold misses at SS paths from slice registers to the top (``u_slice3/drop_count[1]`` to ``counter_word[65]``). Sign-off of the top, which times the slices by their views, passes both. The views are written without the 5% derates that flat timing and sign-off apply, so the paths inside a slice lose their on-chip variation in the view. The shift-mode hold miss of -45.9 ps is on a path of the top alone (``scan_in[16]`` to ``u_event.in_valid/SI``), which sign-off passes at +3.1 ps, so there the flat script's constraints of the scan ports must differ from sign-off's. That was not traced.

Fix stage
---------

The last misses of top-rt-3 were fixed by a new scripted stage on the ECO's routed database (``flow/fix_top.tcl``, run top-rt-4). The clock slew limit applies at TT, and with several corners loaded a pin's slew reads as the worst of them, so the far clock pins are read in a TT session of its own (``flow/fix_clock_slew.tcl``). The stage then:

- gives the two far registers of ``clknet_leaf_15_net_clock_west_regs`` a BUFx4 between them,
- puts a BUFx12f beside the drivers of four nets that reach 318 ps at SS,
- puts an HB1xp67 at three hold endpoints under 5 ps (the record SRAM's ``wd_in[15]`` and two ``counter_word`` registers that flat timing had shown at FF),
- legalizes the eight new cells with the others locked and routes their 16 nets again (0 violations).

Its first try with a 305 ps slew threshold found 155 nets, most of them slice input nets between 305 and 320 ps by this session's timer, and was stopped. Slice pins are now left out of the slew search, since sign-off finds none of them over the limit.

=================  ========  ========  ========  ========
stage              WNS (ps)  TNS (ps)  hold FF   hold SS
=================  ========  ========  ========  ========
ECO                +9.9      0         -7.8      +3.1
fix                +8.9      0         +10.1     +6.7
=================  ========  ========  ========  ========

``signoff run signoff/qpe_top.toml --record`` on the fixed layout (run top-rt-4) ends ``SIGNOFF OPEN``: 27 checks pass, and ``macros`` (the extended slice pins) and ``levels`` (the slice's run is not a pass) are open.

=================  ============  ============
figure             top-rt-3      top-rt-4
=================  ============  ============
setup, SS func     +9.9 ps       +8.9 ps
hold, worst        -7.8 ps (FF)  +6.7 ps (SS)
clock slew, TT     61.8 ps       43.6 ps
data slew over     2 pins        0
port skew, SS      32.0 ps       31.5 ps
IR drop, VSS       1.66%         1.66%
=================  ============  ============

Flat timing on top-rt-4 and slice-rt-3b still fails at SS: func setup -63.3 ps and hold -22.0 ps on the same crossing paths, and shift hold -45.3 ps on the scan input path. At FF it passes (hold +2.1 ps, setup +319.9 ps in func). The drop budget sum (``scripts/ir_budget.py``) passes at 2.31% (VSS) and 1.63% (VDD) against 3%. Scan shift, the SLVT, Vt-mix and floorplan checks pass on the final data.
