Top, ECO on the routed database
===============================

The routed top (``flow/route_top.tcl``) had no routing or antenna violations but missed setup at SS and hold at both corners on its own extraction:

::

   184.0  969.5 v u_error.clearing$_SDFF_PN1_/QN (SDFHx1_ASAP7_75t_R)
   ...
     0.3 1940.2 ^ u_error.request_wdata[9]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
   691.8 1889.4   clock network delay (propagated)
   -56.1   slack (VIOLATED)

Setup failed on 28 endpoints: 25 bits of ``u_error.request_wdata`` and the ``core_rst_n`` pins of three slices. The request registers sit behind ``u_error.u_request_gate`` and are clocked 94 ps before ``u_error.clearing`` at SS. With ``scan_en`` free, 76 endpoints were under 10 ps of hold at FF (the error record's ``wd_in`` and ``addr_in``, scan inputs, event input registers) and 17 at SS (``counter_word``). The east column's port registers were also 65.2 ps from the mean ``core_clk`` arrival at SS, against 59.9 ps.

Resizer
-------

``repair_timing`` stopped on this database as it did on the slice:

::

   [INFO RSZ-0094] Found 28 endpoints with setup violations.
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
    6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin

The ECO stage (``flow/eco_top.tcl``) therefore makes its own moves, in the order below, with the resizer's timer on the extracted wires:

- The earlier column is delayed at its branch buffer by BUFx2 cells until both columns meet, as in the tree stage.
- Every net over the 320 ps slew limit at SS gets a BUFx4 beside its driver. These come first because they cost setup.
- RVT cells on paths under 10 ps of setup move to their LVT twin, and buffers and inverters still on such paths step up one drive strength. Registers and clock cells keep their masters.
- With ``scan_en`` free, every endpoint under 15 ps of hold at FF or SS gets an HB1xp67 at its pin, where setup keeps at least 30 ps.
- New and resized cells are legalized with the others locked. The nets of every new, resized or moved cell lose their wires, and a full global route and ``detailed_route`` follow.

Clock balance
-------------

The whole balance of the tree stage was also tried on the extracted wires (every gated group in each column brought to the latest, the columns, the early reset register and the slice legs). It added 47 delay cells and made timing worse before any repair, because the legs were balanced in one round on nets without parasitics and ended up to 107 ps off:

==========================  ========  ========  ===========  ===========
balance                     WNS (ps)  TNS (ps)  hold FF      hold SS
==========================  ========  ========  ===========  ===========
none                        -56.1     -677      -8.8         -21.5
full, as in the tree stage  -82.1     -1,148    -14.3        -53.4
columns only                -56.1     -671      -8.8         -19.3
==========================  ========  ========  ===========  ===========

The stage keeps the column step only. It adds two BUFx2 at ``clock_east``, and the east port registers come to 23.9 ps of the mean at SS.

Result
------

The stage was run once on a copy of the routed database, at 4 threads:

::

   balance: east column     90.1 ps short,  2 delay cells,   10.1 ps left
   eco: 130 slew buffers
   eco: round 1, 135 cells to LVT, WNS -16.9 ps
   eco: round 1, 4 buffers upsized, WNS 13.7 ps
   eco: round 3, 223 hold buffers in all, worst hold 15.0 ps at FF and 15.1 ps at SS
   eco: 359 new or changed cells, 696 nets touched

Legalization moved no cell more than 5.8 um and ``check_placement`` passed. The detailed router then took 18, 17 and 5 minutes for its first three iterations (3,192, 385 and 285 violations) and stopped in the fourth, after 46 minutes in all:

::

   [ERROR DRT-1231] Pin u_slice1/rsp_data[28] does not have access point

That pin is on ``_5256_``, the 448-pin tie net of the response inputs of slices 1 to 3. The net was not touched, and no new cell lies within 3 um of the pin. The router had ripped it up while it repaired violations elsewhere. The cause was not found, so the stage wrote no database, and its extraction and final reports were not reached.

=====================================  ===============  ========================
figure                                 routed database  ECO, before routing
=====================================  ===============  ========================
WNS at SS (ps)                         -56.1            +13.7
TNS at SS (ps)                         -677.3           0
hold at FF, ``scan_en`` free (ps)      -8.8             +15.0
hold at SS, ``scan_en`` free (ps)      -21.5            +15.1
east port registers from mean, SS      65.2             23.9
west port registers from mean, SS      31.9             19.7
cells of the top                       10,348           10,703
routing violations                     0                not reached
antenna violations                     0                not reached
=====================================  ===============  ========================

The figures after the ECO come from the resizer's timer before routing, on the extracted wires of the routed database. The nets of the 355 new cells had no parasitics there, so these figures are not results on the stage's own extraction. Still unchecked:

- whether the detailed router can finish on this database, and how setup and hold come out on the new extraction
- the 130 slew buffers against the slew limit after routing
- the share of RVT cells after the 135 swaps to LVT
- sign-off timing, clocks and electrical checks on any layout from this stage

Second top run
--------------

The top was placed, routed and repaired again on the views of the second routed slice (run slice-rt-2). Three changes came from the first attempt:

- The global route stage repairs with 20 ps of setup margin, 25 ps of hold margin and a 15% slew margin, to cover what the detailed route lost against it.
- The ECO closes a column gap only above 30 ps over both corners, upsizes only on failing paths and buffers hold only under 5 ps, and it skips the route when no wire changes.
- The fillers of both Vts go into the final stage, which first stopped with ``DPL-0050 No fillers found for LVTN``.

Placement first kept the slice's 20% slew margin, which put 1,721 buffers on 654 long nets, and global routing then overflowed on M3 over a slice (``GRT-0116``, 98 gcells in one column). Without the margin the top routed globally as before.

::

   balance: east column                                    95.7 ps short,  2 delay cells,   16.0 ps left
   eco: 44 slew buffers
   eco: round 1, 85 cells to LVT, WNS 24.4 ps
   eco: round 3, 3 hold buffers in all, worst hold 16.0 ps at FF and 8.4 ps at SS
   eco: 49 new or changed cells, 95 nets touched
   [INFO DRT-0199]   Number of violations = 0.

This time the detailed router finished the ECO in about 15 minutes without ``DRT-1231``.

=================  ========  ========  ========  ========  =======================
stage              WNS (ps)  TNS (ps)  hold FF   hold SS   note
=================  ========  ========  ========  ========  =======================
placement          +6.0      0         -         -         716 port buffers
global route       +15.1     0         -36.5     +25.1     no overflow
detailed route     -51.5     -277      -8.5      +6.3      0 violations
ECO                +24.6     0         +16.8     +9.2      0 violations, 12,013 cells
=================  ========  ========  ========  ========  =======================

Hold at global route is held at -36.5 ps at FF by the slice reset. The top's ``slice_reset_n`` register launches 100 ps early at SS for setup into the four slices, while the slice's timing view asks for 126 ps of hold on ``core_rst_n`` at FF, so the resizer could not add delay there without breaking setup. On the extracted wires of the detailed route it read -8.5 ps, and the ECO buffered it. The worst setup after the detailed route was on the lane credit inputs (``cpl2_credit``), whose path carries 13 hold buffers from the global route stage and whose register is clocked 180 ps before the reference of the port budgets.

Sign-off of the second top run
------------------------------

The first full ``signoff run signoff/qpe_top.toml`` on this route (with a BUFx4 as the ECO's slew cell) passed setup, hold, clocks, power, bench, coverage, mutants, gatesim and crossings, and failed on these:

- ``routing`` and ``lvs``: a short between ``eco_hold_net_35912`` and ``slice_reset_n`` on M4 at the west edge of slice 1. The hold buffer in front of ``u_slice1/core_rst_n`` moved the pin to a new net, and the route stage's pin patch stayed on the old one. The ECO now moves the patch with the pin.
- ``lvs`` and ``drc``: 1,154 nets open at the slice pins and 2,704 shapes missing from the GDS. The pin patches are special wires of signal nets, which the DEF leaves out, so the GDS lost them. The final stage now marks those nets special while it writes the DEF. The same run found 2 M4 width markers at the east slice edge (483.1 um).
- ``electrical``: 12 pins over 320 ps at SS, at the outputs of BUFx4 slew buffers that drive whole long nets. The ECO now uses BUFx12f.
- ``macros``, ``ir``, ``levels`` and ``record``, as below.

The ECO and final stages were then run again with these three fixes. ``signoff run --only`` with every layout check but ``drc``:

=================  ========  ========  ========
mode and corner    SS (ps)   TT (ps)   FF (ps)
=================  ========  ========  ========
setup, func        +24.9     +225.9    +326.8
hold, func         +8.6      +21.5     +16.8
setup, shift       +938.0    +1,027.6  +1,076.5
hold, shift        +8.6      +21.5     +16.8
=================  ========  ========  ========

Clock slew is 32.3 ps at TT, and the port registers lie within 24.8 ps of their mean at SS (limit 59.9 ps). Power at TT in the workload run is 207.5 mW, 204.2 mW of it in the four slices and the SRAMs. The top is 86.5% RVT (12,013 cells).

Still failing:

- One net is open. The ECO's route of ``eco_hold_net_35912`` ends on the moved patch short of ``u_slice1/core_rst_n`` (``routing``, ``lvs``, ``parasitics``). The other 1,153 patched pins connect.
- The slice abstract in the layout differs from the hand-off LEF at all 494 pins, because of the extension (``macros``).
- Static IR drop is 8.12% on VDD and 11.88% on VSS against 2%, at the centre of slices 0 and 1 (``ir``). The own budget sum with the slice's drop is 8.68% and 12.53% against 3%.
- One pin is 0.2 ps over the slew limit (``electrical``).
- ``levels`` wants a passing run of the slice, whose mutant draw is open, and ``record`` has no row for the top.

``signoff run signoff/qpe_top.toml --only drc`` on the same final layout passed in 43 minutes: every database shape is in the GDS, and the deck found nothing beyond the 139,999 markers in the 20 rules that stock blocks break too. It ran on 266 of the die's 1,326 windows, and the two SRAM types without a layout were taken as their LEF pins.
