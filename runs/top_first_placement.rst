Top, first placements
=====================

The top placed with its four slices read through the slice's timing model, at SS with the 5% derates, clocks ideal. The first runs missed by about 107 ps.

::

   -107.3  19  core_reset_n$_DFF_P_/QN -> u_response.entry[445]$_SDFF_PP0_/D  u_response
   -107.1  19  core_reset_n$_DFF_P_/QN -> u_response.entry[437]$_SDFF_PP0_/D  u_response

The path left the core reset register in the west column, entered slice 0 at ``core_rst_n``, came back out at ``rsp_ready`` (777 ps in the slice's timing model, since ``rsp_ready`` was combinational from the reset and the credit count at the east end of the slice) and ended in the response queue entries. ``rsp_ready`` was made a register in the completion formatter (commit ac2d7d0). The next run moved the worst path to the reset itself:

::

   -47.2   5  core_reset_n$_DFF_P_/QN -> u_slice3/core_rst_n  (top)
   -33.9   6  core_reset_n$_DFF_P_/QN -> u_slice0/core_rst_n  (top)

One register fed the reset of the top's own logic and of all four slices, whose west edges span 250 um of height, and the slice asks for its inputs within 150 ps of the edge. The slices now take their reset from a register of their own, one edge after the top (commit 33d5d16; synthesis merges the four copies written there into one register, which the RTL now states).

==========================  ==========  ==========
top run                     WNS (ps)    TNS (ps)
==========================  ==========  ==========
first placement             -227.3      -105,172
column and pin settings     -107.3      -42,533
registered rsp_ready        -47.2       -146
==========================  ==========  ==========

The second row is the flow at commit 87f9f9c. The third was made on the working tree between 0b87cb4 and 4b1d88b, with part of the post prefetch change in the slice, so it names no commit. The run of the current RTL is in the table of runs.
