Top, first clock tree
=====================

The top's tree is built by ``flow/cts_top.tcl`` on the placement of run top-4. The port drives a BUFx16f beside the ``core_clk`` pin, whose wire runs down the west column to a BUFx24 hub midway between the two slice channels. From the hub one leg runs along each channel (BUFx16f repeaters at most 110 um apart) to a BUFx24 beside each of the two facing slice clock pins, and one buffer feeds both column branches. The west branch is local, and the east branch crosses the die in the plain channel between slices 1 and 2. The column branches, every gated net and ``db_clk`` get their own trees from ``clock_tree_synthesis -clk_nets``, so the builder leaves the trunk alone. The five SRAM clock pins hang on a BUFx16f each, fed from the input of the nearest ungated leaf buffer of their clock.

The builder does not balance the gated nets against the registers, and the branches are of very different length, so the script balances them itself with chains of BUFx2 (``flow/balance_top.tcl``):

- within each column, the ungated registers and every gated group are brought to the latest of them
- the earlier column is delayed at its branch buffer
- the slice pins of each leg are made to lead the column registers by the slice's own mean insertion, read from the slice's figure file

Wire delay does not scale with the corner and cell delay does. Balancing at SS alone left the long east branch 27 ps late at FF, so every offset is taken as the sum over SS and FF, which splits the remainder between the corners.

Placed slice views
------------------

The first run used the slice views of run slice-5, written from the placed slice with ideal clocks. Their ``core_clk`` pin has a capacitance of 1,622 fF, which is the whole unbuffered clock net of the slice, and the views carry no insertion. The last leg buffer then takes most of its delay in the wire into that load, which does not scale between corners:

::

   284.8  449.2 ^ clock_u_slice0/Y (BUFx24_ASAP7_75t_R)
   278.1  727.2 ^ u_slice0/core_clk (qpe_slice)

   SS u_slice0/core_clk 991.5     SS mean 991.3
   FF u_slice0/core_clk 689.2     FF mean 525.7

   [INFO RSZ-0032] Inserted 2593 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Balanced at SS, the slice pins came 163 ps late at FF, and hold repair ran out of buffers on the slice inputs. The placed views cannot be balanced at both corners. Views of the slice were then written from its clock-tree database (run slice-cts-1) in a scratch session, one corner at a time with propagated clocks, with that run's figure file (``mean_arrival_SS 514.1``, ``mean_arrival_FF 276.8``). Their clock pin is 19 fF and their LEF is identical to the placed one. Every figure below rests on these views and on typical-only SRAM views, so all of them are estimates.

Slice reset
-----------

With propagated clocks the worst path was the slice reset register, which drives all four slices from the west column:

::

   1.2  979.8 ^ slice_reset_n$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
 117.3 1097.1 ^ slice_reset_n$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
  39.6 1251.4 v u_slice0/core_rst_n (qpe_slice)
 -450.3 1067.5   library setup time
        -183.8   slack (VIOLATED)

The hop takes about 270 ps against the 150 ps of the slice's input budget. That register now gets a BUFx4 of its own on the west branch and leads the column by 100 ps at SS. The slice view gives ``core_rst_n`` a hold of 195 ps at FF and 379 ps at SS, which the earlier launch still meets. Setup repair then closed the hop.

Results
-------

=================================  ==================  ==================  ==================
figure                             placed views, tree  tree views, tree    tree views, repaired
=================================  ==================  ==================  ==================
WNS at SS (ps)                     -228.4              -147.8              -4.9
TNS at SS (ps)                     -46,143             -24,141             -4.9
worst hold at FF (ps)              -238.7              -90.1               +10.0
hold buffers                       2,593, stopped      -                   1,016
port register skew, west (ps)      -                   -                   13.3 SS, 14.7 FF
port register skew, east (ps)      -                   -                   27.8 SS, 14.3 FF
port register skew, db_clk (ps)    -                   -                   6.2 SS, 3.6 FF
slice pin against target (ps)      -                   -                   -20 SS, +15 FF
standard cells (no taps)           8,498               8,495               9,514
=================================  ==================  ==================  ==================

Port register skew is the widest distance of a register on a port path from the mean arrival of its clock. The balance added 30 delay cells. The last setup miss is ``rsp_valid`` into slice 0 (-4.9 ps), which global routing repairs.

Not run or not checked
----------------------

- The slice views of the deliverable runs come from an older slice placement than the top's own (slice clock tree of 04:30, placement of 05:36). Their pins and outline are the same, and their arcs are not.
- The views keep the driving cell of the slice's clock port in its mean arrival (about 25 ps at SS), so the lead of the slice pins is that much too long.
- Clock slew at the pins, shift mode and every sign-off check were not run. The skew figures are the flow's own measure, not those of the sign-off clocks check.
