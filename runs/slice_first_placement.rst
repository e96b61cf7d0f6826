Slice, first placements
=======================

The first full-size slice (RECORDS = 1,024, 29,535 cells after synthesis) placed with a worst setup slack of -787 ps at SS with the 5% derates and the setup uncertainty, clocks ideal.

::

   worst slack max -787.20
   tns max -1109006.75

The worst paths ran from the event apply stage of the context cache into the write-back data of the cache entries, 51 logic levels. The slice RTL was restructured on that path before its first commit, and the following runs took the rest of the slack with the floorplan regions and placement settings. The exact RTL change was not recorded separately, since it landed in the same commit as the rest of the slice.

=========================  ==========  ===========
slice run                  WNS (ps)    TNS (ps)
=========================  ==========  ===========
first placement            -787.2      -1,109,007
cache apply split          -11.7       -199
floorplan regions          -10.4       -43
settings of 0b87cb4        +0.3        0
=========================  ==========  ===========

These runs were made on the RTL and flow as they stood between the commits 5d528f9 and 87f9f9c, before either was committed, so only the last row names a commit. The worst paths of the last run were the cache entry loads from ``ev_apply_way`` (19 to 20 levels, +0.3 to +0.9 ps).
