Slice rebuilt from an empty build folder
=========================================

Run slice-rb-1 is ``make slice-views`` on a fresh clone of 0c9bc82, with an empty build folder and the default thread count (8). It is the slice's part of ``make signoff``. The stage scripts, constraints and RTL of 0c9bc82 are those of 631d8f3, since the later commits changed only the bench and documents. The run was to show whether the committed scripts give the layout of record (slice-rt-8), which was built stage by stage and partly before 23a9c6e.

Result
------

Every database of the run is byte-identical to the one of slice-rt-8, from the synthesized netlist to the final layout. The GDS and the SPEF files differ only in their date fields: the GDS is identical once the dates of its library and structure headers are zeroed, and each SPEF once its ``*DATE`` line is left out. The hand-off views (LEF, the three Liberty views and their four twins) are byte-identical, and so is ``views/.done``, so the top's stage keys over them are unchanged.

==============================  ==========================================================
file                            against slice-rt-8
==============================  ==========================================================
``1_synth.v``                   identical
``2_floorplan.odb`` to          identical, each
``8_fix2.odb``
``9_final.odb``, ``.def``       identical
``9_final.gds``                 identical but for the dates of 167 headers
``9_final.spef``                identical but for ``*DATE``
``reports/9_final_clock.txt``   identical
views and twins                 identical
``qpe_slice_vt_mix.txt``        identical but for the database path in its first line
==============================  ==========================================================

The second fix pass of the run (``flow/fix2.tcl`` as shared with the top since ae9ebed) therefore made the same single swap as the pass of 23a9c6e.

The first attempt stopped in the ECO stage, when the kernel killed its ``openroad`` (18.4 GB resident) for memory while a route of the top and a sign-off run shared the 48 GB machine. make resumed from the route stage, whose results were kept.

Times, at 8 threads with other runs beside it: synthesis to placement 7 minutes, clock tree 16, global route 12, detailed route 35, ECO 34 (second attempt), fix stage 31, second fix pass 2, fill and GDS 3, views 4.

What was not run
----------------

- The top's part of ``make signoff`` from the same folder. Its stages up to global route, built in the same folder over these views, are byte-identical to those of top-rt-12; its detailed route and later stages were not finished.
- No sign-off run was made on this folder. Since the layout is identical to slice-rt-8's, slice-rt-8c stands for it.
