Top on the slice of slice-rt-4: reset registers, clock pin and ECO guides
==========================================================================

Run top-rt-5b left the top unrouted on the slice of slice-rt-4, with the slice reset 108.7 ps short at SS after global route. This round gives each slice a reset register of its own, finds why the router had no access to the slices' clock pins, and takes the top to GDS and a full sign-off run.

Reset register per slice
------------------------

The top now has four reset registers, ``g_slice_reset[0..3]``, each with the slice's ``core_rst_n`` as its only load, and kept apart in synthesis by a ``keep`` on the register (commit 83deaf8). Yosys merged four plain copies into one, so the attribute is needed. The first pass with them (top-rt-6a) stopped at detailed routing on the clock pin (next section). Its global route ended at -21.5 ps at SS on ``u_slice3/core_rst_n``:

::

    850.9  850.9   clock network delay (propagated)
    113.5  964.4 v g_slice_reset[3].reset_n$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
     28.6  993.0 ^ _6440_/Y (INVx2_ASAP7_75t_L)
     ...
   -565.9  972.9   library setup time
            -21.5   slack (VIOLATED)

The slice asks for 566 ps of setup at ``core_rst_n`` at SS, so a column register reaches the pin with no margin, while hold at FF kept 18.6 to 62.5 ps on the four nets. Each reset register now leads its column by 40 ps at SS on a clock buffer of its own (commit e90e3bd). The early-register patterns allow for the escapes that the database keeps before brackets, after a first try stopped at the tree with ``cts: 0 west registers match``.

Slice clock pin
---------------

Detailed routing of top-rt-6a stopped at pin access:

::

   [ERROR DRT-0073] No access point for u_slice0/core_clk (qpe_slice).
   [ERROR DRT-0073] No access point for u_slice1/core_clk (qpe_slice).

The error is reported once for each class of identical copies, so all four slices were affected. ``pin_access`` on the bare floorplan failed in the same way, with the top's grid absent, at other slice x origins on the 0.432 um step, and with the abstract's M5 and M6 obstructions cut back around the pin. Only the width of the pin mattered. The floorplan draws ``core_clk`` 48 nm wide on M5, and M5's widths are 24, 120 and 216 nm. With the same abstract and the pin given as the 24 nm wire centred on its track, ``pin_access`` completed for every pin. The slice's hand-off abstract now narrows any vertical pin wider than its layer's wire in this way (commit c2a6565). The drawn metal is unchanged, so the slice's layout and its sign-off run stand, and the top's wire lands inside the real pin.

Global and detailed route
-------------------------

With both changes (top-rt-6, commit e90e3bd over the views of slice-rt-4 with the narrowed pin), the tree ended at WNS +7.0 ps and global route at +11.1 ps with no overflow. Hold at FF was -12.3 ps on ``scan_in`` into the slices, which the resizer could not mend (RSZ-0064). The detailed router converged from 1,372 to 0 violations in 29 minutes. On the route stage's extraction the worst setup was -35.4 ps on the lane credit inputs, whose paths carry 16 hold buffers because the credit registers are clocked 85 ps ahead of the reference of the port budgets, and the worst hold -1.6 ps at FF on ``scan_in[0]``.

ECO
---

The ECO's repair met setup (+14.4 ps) and hold (+6.5 ps at FF) with 71 new or changed cells on 139 nets. Its detailed route then did not converge:

::

    Completing 70% with 2314 violations.
    [ERROR DRT-1231] Pin u_doorbell.u_read.g_skid\[0\].data\[19\]$_DFF_P_/SE does not have access point
    ...
    [INFO DRT-0199]   Number of violations = 5791.
    ...
    [INFO DRT-0199]   Number of violations = 2644.

The ECO and fix stages gave the touched nets new guides from a full global route at a layer adjustment of 0.25, while the global route stage has used 0.20 since a321180. Every net then got new guides off its wires. The run was stopped after 45 minutes, in its third attempt. Both stages now use 0.20.

Sign-off of the route stage's layout
------------------------------------

With the ECO stopped, the route stage's database was taken through ``flow/final_top.tcl`` (fill, extraction, reports) and the GDS merge by hand, with the commands of ``flow/backend_top.mk``, into ``build/qpe_top``. The fix stage did not run. ``signoff run signoff/qpe_top.toml --record`` on it (top-rt-6) said ``SIGNOFF FAIL``: 24 checks pass, and ``drc``, ``slack``, ``clocks`` and ``electrical`` fail, with ``levels`` open.

::

   FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.11912 ns (at least 0), cpl1_credit to u_lanes.credit_in[1]$_DFF_P_/D; 4 of 5820 endpoints miss
   FAIL  clocks       15 of 16 items passed
        fail port_skew/func/SS/core_clk: 0.095547 ns (at most 0.05988), cpl1_data[62]$_DFF_P_/CLK at 0.6256, mean 0.7212; 516 of 568 port registers over
   FAIL  electrical   9 of 13 items passed
        fail slew/func/SS: 122 pins over; worst _6151_/Y 0.4185 ns (at most 0.32)
   FAIL  drc          3 of 4 items passed
        fail rule/M5.AUX.3: 2 of 'M5 may not bend' at (261.55, 65.28) in qpe_top, (261.58, 65.28) in qpe_top

The worst path, from sign-off's ``setup.rpt`` (16 hold buffers left out). The input delay counts from the reference register at 772.3 ps, and the credit register is clocked at 603.7 ps (1,801.3 less the period):

::

     9   10.9822    0.0326    0.0713    0.7712 ^ clkbuf_leaf_5_net_clock_west_regs/Y (BUFx8_ASAP7_75t_R)
                    0.0327    0.0011    0.7723 ^ u_error.memory_pair[10]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                              0.6000    1.3723 v input external delay
                    0.0110    0.0001    1.8693 v u_lanes.credit_in[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
     ...
                    0.0347    0.0067    1.8013 ^ u_lanes.credit_in[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

- The column branches were balanced at global route on estimated wires, and the extracted east column comes 115.6 ps before the west at SS (631.9 against 747.5 ps). The ECO's balance step measures this on extracted wires and puts four delay cells on the east branch, which is why sign-off needs the ECO. The credit inputs miss setup for the same reason, since their registers sit in the early east column behind 16 hold buffers each.
- The 122 slew pins at SS are the nets that the ECO and fix stages buffer.
- The two DRC markers lie where the top's 24 nm M5 wire meets the 48 nm clock pin of slice 1. The narrowed abstract lets the router in, but the merged metal bends. The deck ran on 266 of the die's 1,326 windows, so the other three slices' pins were probably not sampled. The cure is a slice floorplan that draws the pin at 24 nm, which needs a new slice layout.
- ``levels`` is open because the slice's own run is OPEN, and its record predates the top RTL change.

======================  ==========================  ==============================
figure                  top-rt-4 (slice-rt-3)       top-rt-6 (slice-rt-4)
======================  ==========================  ==============================
verdict                 OPEN, 27 checks pass         FAIL, 24 checks pass
setup, func SS          +8.9 ps                     -119.1 ps (4 credit inputs)
setup, shift SS         +989.4 ps                   +935.1 ps
hold, worst             +6.7 ps (SS)                +0.4 ps (FF); +25.4 SS, +14.6 TT
port skew, SS           31.5 ps                     95.5 ps
clock slew, TT          43.6 ps                     35.7 ps
slew pins over, SS      0                           122
IR drop VDD / VSS       1.07% / 1.66%               1.14% / 1.65%
DRC                     0                           2 (M5.AUX.3 at a slice clock pin)
macros                  open (494 pin patches)      pass
LVS                     clean                       clean
power at TT             207.7 mW                    208.2 mW
cells, RVT share        11,956, 87.4%               12,258, 88.5%
======================  ==========================  ==============================

The own checks on this data pass: scan shift of both levels (SCAN SHIFT PASS on the slice's four chains and the top's eighteen), the X check, no SLVT cell or library, the Vt mix (slice 96.0%, top 88.5% RVT) and both floorplan checks (top utilization 84.5%, widest channel 8.28 um).

A second ECO trial, on a scratch copy of the route stage's database with 8 threads, also routed again the nets of every cell within 1 um of a changed one (1,026 cells, 1,970 nets). It did worse, 9,127 violations at 80% of the first pass, and stopped on the same pin, ``u_doorbell.u_read.g_skid[0].data[19]/SE``. That change was not kept. The cause of the lost access at that flop is not found yet, so the ECO stage stays open.

Slice run slice-rt-4b and flat timing
-------------------------------------

The slice's record named the top RTL of before the reset registers, so ``levels`` read it as stale. ``signoff run signoff/qpe_slice.toml --record`` on the same slice layout (slice-rt-4b, with the bench of 0509641 and the narrowed abstract) said ``SIGNOFF OPEN`` with 23 checks passing and the same timing, clock and slew figures as slice-rt-4. Its mutant draw caught 24 of 30 (16 now caught) and 17 of 20 in control logic.

``make flat-timing`` on slice-rt-4b and top-rt-6 (``scripts/flat_timing.tcl``, both levels' final netlists and SPEF, each slice copy by ``-path``) fails in every mode and corner:

=========  ============  ====================================================================
session    worst         path
=========  ============  ====================================================================
func SS    -119.1 setup  ``cpl1_credit`` into ``u_lanes.credit_in[1]`` (as in sign-off)
func SS    -97.6 setup   ``rsp_valid`` into ``u_slice0/rsp_ready``, which the view gives 98 ps more slack
func SS    -2.9 hold     ``u_slice3/drop_count[0]`` into ``counter_word[64]``
func FF    -6.9 hold     inside each slice, the SRAM address pin of the slice's own run
shift SS   -2.9 hold     as in func
shift FF   -6.9 hold     as in func
=========  ============  ====================================================================

The ``rsp_valid`` gap between the view and flat timing is the known one (the view has no variation on the slice's input path and takes its checks at ideal slew). ``rsp_valid`` leads its column by 70 ps, which is not enough once the view is left.

The drop budget sum (``scripts/ir_budget.py``) passes at 1.78% on VDD and 2.32% on VSS against 3%.

ECO with every signal net routed again (top-rt-7 trial)
--------------------------------------------------------

Pin access on the ECO's database just before routing found every pin, so the access was lost in the middle of the detailed route and not by the placement. The ECO stage now destroys the wires of every signal net and routes them all again from a full global route, as the slice's ECO does. A scratch run of that stage on the route stage's database of top-rt-6 (12 threads) converged:

::

   [INFO DRT-0199]   Number of violations = 6172.
   [INFO DRT-0199]   Number of violations = 947.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   eco: 0 violations left by the detailed router

Its detailed route took 27 minutes. The stage's report after its own extraction gives WNS +6.4 ps at SS, hold -0.8 ps at FF and -4.8 ps at SS, with 18 LVT swaps, 62 slew buffers, 5 hold buffers and 4 delay cells on the east branch. The final stage, run on it without the fix stage, reports -49.7 ps at SS on the credit inputs, so the credit paths are still short after fill and the final extraction. This layout has no sign-off run, and the fix stage has not run on it.
