Slice, second route: clone spread, port buffers and shift-mode hold
===================================================================

The first routed slice (run slice-rt-1) failed sign-off on clock slew, port skew, data slew, port buffers and hold in shift mode. The second run starts again from placement with four changes, and its sign-off passes every check except mutants.

Clock slew and port skew
------------------------

The clock pins over the 60 ps limit at TT all sat below clock-gate clones. Grouped by the driver of their net, on the first final layout:

=========================  ======  =========  ================  =============
driver                     over    pins       mean fanout       mean span (um)
=========================  ======  =========  ================  =============
BUFx8 (register leaves)    no      2,794      12.4              10.9
ICGx2 clone                no      2,316      13.2              8.5
ICGx2 clone                yes     1,459      14.7              34.9
=========================  ======  =========  ================  =============

Even a compact group of 12 to 13 registers reached 56 to 69 ps behind an ICGx2. Liberty gives the reason: into 23 fF at TT, ICGx2 has a 104 ps output slew and ICGx5 46 ps, with the same 2.19 fF clock pin and 16% more area. The tree stage now clones into ICGx5 and bisects a group until it holds at most 16 registers within 20 um either way. The 58 gates became 457 clones, all under 20 um across. The late gated registers had also set the port skew (121.6 ps), and with the slew fixed it passes.

Ports, data slew and hold
-------------------------

- Placement buffers every port with a BUFx4 (129 inputs, 201 outputs). The shift enable is freed for this, since ``buffer_ports`` skips an input under case analysis.
- The 43 data pins over 320 ps were the loads of one scan flop placed 63 um from them. ``repair_design`` now keeps a 20% slew margin in the slice, and the ECO puts a BUFx4 on any routed net still over the limit (one this time, the input of an output port buffer at 351 ps).
- The shift SDC gives the inputs an early delay of 0, where the functional one gives 20 ps. Hold repair at the tree, at global route and in the ECO now uses 0 for every input.

The same slew margin at the top put 1,721 buffers on 654 long nets there and global routing overflowed on M3 over a slice, so the margin applies to the slice only (``flow/place.tcl``). The slice's placement with that script is byte-identical to the one routed here.

Stages
------

==============  ========  ==========  ========  ========  ==================================
stage           WNS (ps)  TNS (ps)    hold FF   hold SS   note
==============  ========  ==========  ========  ========  ==================================
placement       +0.26     0           -         -         34,535 standard cells, 98.7% RVT
clock tree      -37.4     -378        +10.0     +24.4     457 ICGx5 clones, 1,751 hold buffers
global route    +0.1      0           +9.9      +11.8     no overflow
detailed route  -50.5     -2,264      +2.1      +0.8      0 violations, 34 minutes at 8 threads
ECO             +2.5      0           +0.3      +6.9      986 cells to LVT, 25 hold buffers
==============  ========  ==========  ========  ========  ==================================

Stage figures are the flow's own (hold with ``scan_en`` free and the inputs' early delay at 0 from the ECO on). The ECO rerouted 29 nets and the router ended with 0 violations.

Sign-off
--------

``signoff run signoff/qpe_slice.toml`` on the final layout passes every check but ``mutants`` (open, 22 of 30 caught, see ``doc/plan.rst``) and ``record``, whose file held the first run's hold figure. The record was then renewed with ``--only parasitics,slack,bench --record``.

=================  ========  ========  ========
mode and corner    SS (ps)   TT (ps)   FF (ps)
=================  ========  ========  ========
setup, func        +2.5      +236.3    +346.9
hold, func         +16.4     +12.9     +2.0
setup, shift       +6,005.7  +6,258.4  +6,395.6
hold, shift        +6.5      +4.6      +0.6
=================  ========  ========  ========

===============================  ======================  =====================
item                             first run (slice-rt-1)  this run (slice-rt-2)
===============================  ======================  =====================
clock slew at TT (limit 60 ps)   229 ps, 1,459 pins      44.8 ps, 0 pins
port skew at SS (limit 59.9 ps)  121.6 ps, 93 registers  53.2 ps, 0 registers
data slew at SS (limit 320 ps)   352.6 ps, 43 pins       305.2 ps, 0 pins
ports without a buffer           68                      0
worst hold, any mode and corner  -26.5 ps                +0.6 ps
setup at SS                      +14.2 ps                +2.5 ps
power at TT (workload run)       46.7 mW                 47.2 mW
static IR drop, VSS              0.65%                   0.65%
DRC beyond the stock markers     0                       0
===============================  ======================  =====================

The mean register clock arrival is 337.9 ps at SS and 196.3 ps at FF (``reports/9_final_clock.txt``), against 352.6 and 204.6 before.

Not done or weak
----------------

- The ECO's hold margin does not work as written: it passes ``[sta::time_ui_sta $hold_margin]`` to ``find_timing_paths -slack_max``, which already takes picoseconds, so the 10 ps margin became about zero. The ECO therefore stopped at -2.0 ps at FF on its own extraction, and sign-off's worst hold is +0.59 ps. Flat timing of the top is expected to read hold inside a slice 4 to 6 ps worse than the slice alone, so the slice should be rerouted with the margin fixed.
- The slice is 94.6% RVT (2,077 LVT cells, 986 of them from the ECO).
