Run rb-2: the full build and sign-off from an empty build folder
================================================================

Run rb-2 is ``make signoff`` on a fresh clone with an empty build folder, at the default thread counts (8, and 12 for the top's back end). Its levels are slice-rb-2 and top-rb-2. The slice's half gave SIGNOFF PASS with the release bars, and its own checks passed. Every database made so far is byte-identical to the layout of record that it replaces (slice-rt-8 and top-rt-12), and every figure of the slice's sign-off run equals that of slice-rt-8c. The top's third fix pass, swap pass, GDS and sign-off are not recorded here yet.

How it ran
----------

The run was made in one build folder, in four parts, each resumed by make from the last finished stage. Every stage key is a hash of its inputs' content, and the stage scripts, constraints and RTL did not change between the commits involved, so a resumed stage is the one that the last commit builds.

- The slice, synthesis to hand-off views, at 0c9bc82 (run slice-rb-1, ``runs/slice_rb1.rst``). Its ECO stage was killed for memory once, beside a top route and a sign-off run, and make resumed from the route stage.
- The top's synthesis to global route, at 0c9bc82, beside the slice's back end. These stages were started before the slice's own views existed, over a copy of the views of slice-rt-8. The views that the slice then wrote are byte-identical to that copy, and a rebuild of the same stages over the run's own views, in a scratch folder at 316709c, gave byte-identical databases from ``1_synth.v`` to ``7_grt.odb``.
- The top's detailed route to GDS, at 4f4ccf5, whose stage scripts are those of 0c9bc82.
- ``make signoff-slice`` beside the top's detailed route, at 316709c, and ``make signoff-top`` and ``make signoff-report`` after the top's GDS, at 4c7eea2. Between 0c9bc82 and 4c7eea2 only the sign-off and hand-off targets, the own checks and documents changed.

``make signoff`` is ``make signoff-slice``, ``make signoff-top`` and ``make signoff-report`` in that order. The slice's half needs no top database, so it ran as a command of its own beside the top's back end. The command refuses ``--record`` in a release run ("CI and releases compare figures with the record; write it in a run of your own"), so both runs used ``--release`` alone. Their record check compares every main figure with ``runs/signoff.csv`` and passed, so the recorded figures stand.

Result
------

``signoff run signoff/qpe_slice.toml --release`` (slice-rb-2): SIGNOFF PASS, 29 checks passed, not applicable: frozen, antenna, rebuilt, levels, faults. Of its 131 figures, 130 equal those of slice-rt-8c; the other is the bench's simulation time (27.9 s against 21.6 s). The checks ``goals`` (die area) and ``record`` now apply and pass. Own checks of the slice's half: scan shift, the floorplan at placement (52.2%) and at the final layout, all PASS.

Identity with the layouts of record
-----------------------------------

Compared file by file with the build folder of slice-rt-8 and top-rt-12 (a scratch script, not kept). GDS files are compared with the dates of their library and structure headers zeroed, and SPEF files without their ``*DATE`` line.

==============================================  ================================
files                                           against slice-rt-8 and top-rt-12
==============================================  ================================
slice, ``1_synth.v`` to ``9_final.odb``, views  identical (run slice-rb-1)
top, ``1_synth.v`` to ``7_grt.odb``             identical
top, ``8_route.odb`` and its SPEF files         identical
top, ECO, fix and second fix pass               identical, with their SPEF files
==============================================  ================================

What was not run
----------------

- The top's third fix pass, swap pass and GDS, and ``make signoff-top``, are not recorded here yet.
