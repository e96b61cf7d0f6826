Slice, first clock tree
=======================

The first tree was built on the placed slice (RTL of commit 2555a31, placement with a worst setup slack of +0.26 ps at SS, clocks ideal). The tree starts at the ``core_clk`` pin at mid-length on the south edge, uses RVT BUFx4, BUFx8 and BUFx12, and is estimated with M5 wire RC. The SDC is read again once the tree stands, so that the port budgets count from the mean arrival. Setup was then repaired at SS and hold at FF with both corners loaded, with a hold margin of 10 ps.

What the tree builder did
-------------------------

The builder split the sinks into a register tree and a second tree that carried the 58 clock gates.

::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 58 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 2794 sinks.
   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 34 delay buffers

The gated branches run three buffer levels below each clock gate, and the balancing put five delay buffers (about 200 ps) at the root of the register tree to match them. Placement had left most clock gates beside their enable logic, 40 to 160 um from the flops that they clock. We tried moving each gate onto the flop nearest the middle of its own flops before the tree was built. The latest flop stayed at 607 ps and the enable wires grew, so that step was dropped.

SRAM clock pins
---------------

The SRAM clock pins were taken off the net before the tree was built and joined to the register tree afterwards, so that the SRAMs do not sit on the early tree of the clock gates. Note that the SRAM clock pin is 25 fF, as much as 40 flops. Three ways of joining them were run:

=========================================================  ============================  ===========================================
joined to                                                  latest SRAM clock at SS (ps)  result
=========================================================  ============================  ===========================================
nearest ungated leaf net                                   695                           six SRAMs on one leaf, up to 127 um of wire
copy of the nearest leaf buffer, fed from the leaf input   664                           hold repair stopped at RSZ-0060 with 7,943 buffers
BUFx16f per SRAM, east group on one branch buffer          below the latest flop (636)   kept
=========================================================  ============================  ===========================================

The five banks at the east end (wr_id 0 to 3 and link 3) have only gated flops around them, and the nearest ungated leaf lies 29 to 129 um away. They now share one BUFx16f branch buffer fed from ``clknet_2_3_0_core_clk_regs``, two levels above the leaves, and each has its own BUFx16f beside its clock pin. The other five take their buffer from the input net of a leaf 6 to 13 um away.

Shift enable
------------

With the shift enable free, a first repair on the previous placement reported a worst setup slack of -58,845 ps at the ``SE`` pins. The functional SDC holds ``scan_en`` at 0, so placement had left that net with all its scan flops on one driver. The tree stage now runs ``repair_design`` with the enable free before the tree is built.

::

   [INFO RSZ-0038] Inserted 305 buffers in 1 nets.

Even buffered, the enable reaches the last ``SE`` pin about 2 ns after the clock (-2,086 ps of setup at the functional period). That is within the 10 ns shift period with its 3 ns port budget, but it was not timed in shift mode.

The placement stage should do this itself: in ``flow/place.tcl``, ``unset_case_analysis [get_ports scan_en]`` before ``repair_design`` and ``set_case_analysis 0 [get_ports scan_en]`` after it. Setup is repaired in functional mode, and hold with the enable free, so that the paths through ``SI`` get hold buffers too.

Results
-------

=======================================  ===============  ================
figure                                   tree, no repair  after repair
=======================================  ===============  ================
WNS at SS (ps)                           -313.5           -126.0
TNS at SS (ps)                           -56,003          -429
worst hold at FF (ps)                    -112.3           -72.4
standard cells (no taps)                 35,800           42,760
cell area (um2, no taps)                 5,475            5,990
=======================================  ===============  ================

::

   mean_arrival_SS 514.1
   mean_arrival_FF 276.8
   224.71         network latency u_formatter.u_queue.entry[227]$_DFF_P_/CLK
           636.44 network latency link_done[3]$_SDFF_PN0_/CLK
    407.66 setup skew
    268.60 hold skew

The insertion delay is 514 ps at SS and 277 ps at FF (mean over the registers). Register clock pins at SS spread from 225 to 636 ps. The remaining setup misses are nine clock-gate enables, the worst at ``u_walker.u_completion.u_gate.u_icg/ENA``. A gate's clock arrives about 300 ps before the register tree that launches its enable, and the ICG setup is 113 ps at SS. Hold repair added about 6,600 buffers, most of them for that skew, and stopped with RSZ-0064 at -72.4 ps on the wr_id address inputs.

Open
----

- The skew of about 400 ps costs the hold buffers and the clock-gate enables. Shallower gated branches, or gates placed with their flops at placement, are the next things to try.
- The FF corner reads a newer SIMPLE RVT library (``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407``) whose XOR, XNOR and HA arcs do not map onto the SS cells (STA-1111), so FF hold through those cells is not trusted.
- Clock slew at the pins, shift mode and sign-off timing were not run on this database.
