Integration notes for pecan-qpe
===============================

pecan-qpe is delivered as one hard block, ``qpe_top``, with four hardened ``qpe_slice`` instances inside. The NIC places one block per 800G scale-up port. Events from the receive transport and doorbell posts from the host enter at the west edge, and the four completion lanes leave at the east edge toward the completion writer. The block uses one supply and two asynchronous clocks.

Ports, word formats, credit rules and the outcome of every request are specified in *Interface of pecan-qpe*. These notes cover what the block needs from its neighbours and from the chip.

Clocks
------

=============  =========  ==========  ==================================================
clock          frequency  period      source
=============  =========  ==========  ==================================================
``core_clk``   835 MHz    1,197.6 ps  chip core clock, at the west edge
``db_clk``     625 MHz    1,600 ps    host fabric clock, at the west edge
=============  =========  ==========  ==================================================

The two clocks are asynchronous to each other and cross only inside the block. The block's constraints carry 36 ps (``core_clk``) and 48 ps (``db_clk``) of setup uncertainty and 8 ps of hold uncertainty. The jitter of the clocks at the block's pins must fit within these. In scan shift both clocks run at 100 MHz.

On the routed block the mean clock arrival at the port registers is 718 ps at SS, 517 ps at TT and 400 ps at FF for ``core_clk``, and 136, 96 and 73 ps for ``db_clk``. The block's Liberty (``make top-handoff``) carries these delays in its arcs.

Resets
------

``core_rst_n`` and ``db_rst_n`` are asynchronous and active low. Each must be held low for at least 8 ``core_clk`` cycles and 6 ``db_clk`` cycles (9.6 ns), with both clocks running. At power-up both resets should be asserted together.

- After a core reset the block clears its memories for 2,048 ``core_clk`` cycles, and ``evt_ready`` stays low until that is done.
- After a doorbell reset the block returns 128 credits on ``db_credit``. The host must drop its own credit count when it asserts ``db_rst_n``, because posts still in the FIFO are discarded.
- A core reset alone leaves the FIFO contents and the doorbell credits as they are. Posts already in the FIFO are delivered after the memory clear.

Flow control
------------

**Events.** ``evt_ready`` is a plain ready and a register output. An event transfers at an edge where ``evt_valid`` and ``evt_ready`` are both high. The transport must hold its event until then. ``evt_ready`` falls during a core reset, during the memory clear, and when a slice falls behind, for example on a run of events to different pairs of one context bank.

**Posts.** The host sends a post only while it holds a credit. It starts with none, receives 128 pulses on ``db_credit`` after a doorbell reset, one per ``db_clk`` cycle, and then one pulse for each entry that leaves the FIFO. A post sent without a credit is dropped when the FIFO is full.

**Lanes.** Every lane has zero credits after a core reset and holds at most 63. The completion writer announces each free slot with one pulse on ``cplN_credit``, and the first pulse must come no earlier than the 4th ``core_clk`` edge after ``core_rst_n`` rises. Pulses before that edge may be lost. The edge count is one edge for the phase of the pin, two for the reset synchronizer and one for the credit input register. A lane sends one word per cycle only if the writer returns each credit within as many cycles as it has announced slots. Lane 0 also carries the configuration responses.

Port timing
-----------

Every signal port is registered next to its pin. The block assumes these delays outside it:

==============================================  ==================  ==============  =============
ports                                           clock               external delay  minimum delay
==============================================  ==================  ==============  =============
``evt_valid``, ``evt_data``, ``evt_ready``      ``core_clk``        540 ps          0 ps
``db_valid``, ``db_data``, ``db_credit``        ``db_clk``          640 ps          0 ps
``cplN_valid``, ``cplN_data``, ``cplN_credit``  ``core_clk``        600 ps          0 ps
``scan_in``, ``scan_out``, ``scan_en``          both, in ``shift``  3 ns            0 ps
==============================================  ==================  ==============  =============

Inputs are taken as driven by a ``BUFx4_ASAP7_75t_R`` and outputs as loaded with 10 fF. Inside the block, the clock arrivals at the port registers of both columns lie within 60 ps (5% of the ``core_clk`` period) of their mean.

Outline and pins
----------------

The outline is a 2:1 rectangle, long east-west, of 501.58 x 250.79 um. The floorplan script derives it from the size of the synthesized slice, and it is fixed with the RTL at the freeze.

=====  =============================================================================  ====
edge   signals                                                                        pins
=====  =============================================================================  ====
west   ``core_clk``, ``db_clk``, resets, ``evt_``, ``db_``, ``scan_en``, ``scan_in``  219
east   ``cpl0_`` to ``cpl3_``, ``scan_out``                                           538
north  none                                                                           0
south  none                                                                           0
=====  =============================================================================  ====

Signal pins are on M4 and M6. The 538 east pins take one position every 0.47 um of the edge. Their order along each edge is set by the pin placement script and will be given in the LEF. The block uses M1 to M7 for signals and M8 and M9 for its supply mesh, so no chip signal should be routed over it.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its grid ends in an M8 and M9 mesh of 2 um straps, each rail every 10.8 um, and the block's supply pins are the M9 straps. The chip grid connects to those pins.

The block's static IR budget is 3% of the supply (1% inside the slices and 2% in the top's grid). The top's share is computed with the supply fed at bump sites 50 um apart in both directions for each rail, centred on the die: VDD at x = 12.5 + 50k um and VSS at x = 37.5 + 50k um, both at y = 25 + 50k um, each site feeding the nearest M9 strap of its rail under a 16 um pad (``scripts/bump_sources.tcl``). The chip must feed the block's M9 pins at least this densely, and the drop of the chip grid down to them is outside the block's budget. The SRAM macros are estimated at 60.8 mW in all. With the cell power of the workload run the block draws about 208 mW at TT.

Scan
----

The block has 18 scan chains on ``scan_in`` and ``scan_out``. Chains 0 to 15 belong to the slices, chain 16 to the top's ``core_clk`` logic and chain 17 to its ``db_clk`` logic. ``scan_en`` is the shift enable and the test enable of every clock gate, and it must be held low in functional mode. Each slice carries four chains of 1,640 to 1,643 flops, and the top's longest chain holds 2,280 flops.

Hand-off views
--------------

``make top-handoff`` builds the views from the routed database. The views of record are those of slice-rt-8 and top-rt-12, whose layouts give SIGNOFF PASS at both levels (runs slice-rt-8c and top-rt-12d).

=============  =========================================================================
view           content
=============  =========================================================================
GDS            routed layout of ``qpe_top`` with the slices
LEF            abstract with pins, obstructions and supply pins
Liberty        timing model at SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V, 0 C)
Liberty twins  per corner, a min twin (``*.min.lib``, earliest clock-to-output) for hold and
               a setup twin (``*.setup.lib``, checks with the 5% derate) for setup
netlist        gate-level Verilog of both levels
SPEF           extracted parasitics
SDC            constraints for ``func`` and ``shift``
Vt-mix report  LVT and RVT counts per level, no SLVT
=============  =========================================================================

Timing in the Liberty rests on SRAM views that are typical only, so its SRAM arcs remain estimates. The block's views, like the slice's inside it, are written without on-chip variation of the paths inside the block, and each output has one clock-to-output arc, its latest. A chip that reads a view alone reads hold through the block's outputs as late as they can change, and setup into long paths without their derate. The twins close both: read the min twin with ``read_liberty -min`` and the setup twin with ``read_liberty -max`` of the same corner. Inside this block the top's last two repair stages read the slice's twins so, and flat timing of both levels on run top-rt-12 is in ``runs/top_rt12.rst``. Timing the block flat remains the closest reading.
