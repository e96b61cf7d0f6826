Sign-off with the walker's share of a shared context bank
==========================================================

Runs slice-rt-8b and top-rt-12c sign off the layouts of slice-rt-8 (``runs/slice_rt8.rst``) and top-rt-12 (``runs/top_rt12.rst``) again, with the bench of 0c4c7b9 and an empty ``signoff/pending``. Runs slice-rt-8c and top-rt-12d repeat both with the bench of f73cf31, whose allowance in the new check is wider (see *Second bench*). No stage of either level was run again, and the GDS, netlists and parasitics are those of the earlier runs. Both runs used ``signoff run ... --record`` in a clean clone of the repository whose build folder is the one that holds both layouts.

Why
---

slice-rt-8 was open only on its mutant bar: the draw caught 25 of 30 against 26. Survivor 25 makes the walker's context fill age after 4 cycles instead of 8:

::

    survivor 25 (all): rtl/slice/qpe_context_cache.sv:277: bit 2 of 'wk_aged ? wk_age : wk_age + 4'd1'
    stuck at 1, in the logic of u_context_cache.wk_age (Yosys's $mux, pin Y, bit 2 of 4)

The bench saw the change only as a lower event rate in the second backlog of ``rates``, where the walker's pairs and the events' misses share context bank 1 and every miss writes a context back. There the design itself accepted 0.4365 to 0.4480 events per cycle, under the one every two cycles that the interface gave for misses of one bank without a condition, so that check could not be applied and ``rates`` checked only completion. The fill order of the plan (a walker fill that has waited 8 cycles goes ahead of the events) rules the interface's figure out in that traffic, and the interface said nothing else about what the walker and the events each get from a shared bank.

What changed
------------

- ``doc/interface.rst`` now gives the outcome where the walker's fills and the events' misses meet on one bank. The one event every two cycles holds while the walker takes its contexts from the other bank. In a shared bank the walker takes at most one fill in 9 cycles while an event miss waits in every cycle, so a walk over pairs of that bank with one record each completes at most one record every 9 cycles, apart from pairs whose contexts the cache holds when the misses begin. With every miss written back, each event and each walker fill takes the bank for two cycles, and the events are accepted at 7 in 18 cycles (0.389) or more.
- The second backlog of ``rates`` checks both figures. It fails when its 129 records clear in fewer than 9 x (129 - 4) = 1,125 cycles, or when the events fall below 0.389 per cycle. The four pairs that 0c4c7b9 allows are the walker's current pair, its two next slots and a fill in flight. A later commit widens the allowance to the cache's eight ways (1,089 cycles), since a context still cached for a later pair of the walk also saves a fill (see the end of this record). The run prints ``walker_cycles_per_record_shared_bank``.

Scratch runs of the mutated netlist of the slice's draw, ``rates`` alone:

===============  ======  ========================  ===================  =========
design           seeds   cycles a record           events per cycle     ``rates``
===============  ======  ========================  ===================  =========
design           1 to 6  10.37 to 10.62            0.4365 to 0.4480     pass
mutant 25        1 to 3  7.29 to 7.34              0.3904 to 0.4101     fail
mutant 100       1 to 3  8.84 to 9.09              0.4254 to 0.4356     pass
===============  ======  ========================  ===================  =========

Mutant 100 is a control survivor of the same age update and stays a survivor. The check was seen to fail on mutant 25 before the sign-off run.

Slice, run slice-rt-8b
----------------------

``signoff run signoff/qpe_slice.toml -j 12 --record``:

::

    PASS  mutants      2 of 2 items passed, 689 s
    PASS  rtl          6 of 6 items passed, 2210 s
    SIGNOFF PASS qpe_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=====================  ===========================  ===========================
item                   slice-rt-8                   slice-rt-8b
=====================  ===========================  ===========================
verdict                SIGNOFF OPEN (26 passed)     SIGNOFF PASS (27 passed)
mutants, all modules   25 of 30                     26 of 30
mutants, control       18 of 20                     18 of 20
coverage               735 of 735 lines,            735 of 735 lines,
                       348 of 348 branches          348 of 348 branches
setup, func SS         +9.8 ps                      +9.8 ps
hold, worst (FF)       +8.2 ps                      +8.2 ps
=====================  ===========================  ===========================

Every other figure of the run equals slice-rt-8's. The surviving mutants are 1, 13, 14 and 15 over all modules and 100 and 101 in control logic, with the findings of ``doc/plan.rst`` (*Coverage and mutants*).

Top, run top-rt-12c
-------------------

``signoff run signoff/qpe_top.toml -j 14 --record``, after the slice's run:

::

    PASS  drc          3 of 3 items passed, 1755 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF PASS qpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=====================  ===========================  ===========================
item                   top-rt-12                    top-rt-12c
=====================  ===========================  ===========================
verdict                SIGNOFF OPEN (28 passed)     SIGNOFF PASS (29 passed)
levels                 open (slice-rt-8 OPEN)       pass (slice-rt-8b PASS)
mutants, all modules   28 of 30                     28 of 30
mutants, control       17 of 20                     17 of 20
setup, func SS         +38.3 ps                     +38.3 ps
hold, worst (FF)       +12.7 ps                     +12.7 ps
DRC                    0 on 266 of 1,326 windows    0 on 266 of 1,326 windows
=====================  ===========================  ===========================

Every other figure equals top-rt-12's: power 207.8 mW, IR drop 1.62% (VSS), port skew 41.8 ps at SS, clock slew 42.6 ps, 12,145 placed cells of the top's own and 135,482 cells over both levels (``all_levels_cells``).

Second bench, runs slice-rt-8c and top-rt-12d
---------------------------------------------

The four pairs that the first version allows are those that the walker holds itself. A context that the cache still holds for a later pair of the walk also saves a fill, so that bound was not one the interface could state. f73cf31 allows the cache's eight ways instead, and the interface says so: the limit for 129 records is 9 x 121 = 1,089 cycles. The design takes 1,333 to 1,370 cycles over seeds 1 to 6, and mutant 25 still fails at 940 to 947. The check only widened, so nothing that passed could fail.

::

    PASS  mutants      2 of 2 items passed, 1099 s
    SIGNOFF PASS qpe_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

::

    PASS  mutants      2 of 2 items passed, 887 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS qpe_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both runs give the figures of slice-rt-8b and top-rt-12c, mutants included (slice 26 of 30 and 18 of 20, top 28 of 30 and 17 of 20). They are the sign-off runs of record.

What was not run
----------------

- Neither layout was rebuilt. A ``make signoff`` from an empty build folder at this commit was not part of these runs.
- Flat timing and the other own checks were not repeated, because no layout, netlist or parasitic changed. Their figures are those of slice-rt-8 and top-rt-12.
- The new check covers only the second backlog of ``rates`` (slice 2, bank 1). Other mixes of walker and event traffic in one bank are not checked against the 9-cycle share.
