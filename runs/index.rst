Runs
====

Placement runs are timed at SS with the 5% derates and the setup uncertainty, with ideal clocks. Hold, overflow and DRC are not m  easured before the clock tree and routing, shown as "-". A commit of "work tree" marks a run on changes that were committed later, so its figures name no commit.

===========  =========  =====  ============  ========  ==========  ======  ========  ===  =========================  =========================
run          commit     level  stage         WNS (ps)  TNS (ps)    hold    overflow  DRC  area                       record
===========  =========  =====  ============  ========  ==========  ======  ========  ===  =========================  =========================
slice-1      work tree  slice  placement     -787.2    -1,109,007  -       -         -    29,535 cells synthesized   slice_first_placement.rst
slice-2      work tree  slice  placement     -11.7     -199        -       -         -                               slice_first_placement.rst
slice-3      work tree  slice  placement     -10.4     -43         -       -         -                               slice_first_placement.rst
slice-4      0b87cb4    slice  placement     +0.3      0           -       -         -    52.0% of 440 x 53.7 um     slice_first_placement.rst
top-1        work tree  top    placement     -227.3    -105,172    -       -         -                               top_first_placement.rst
top-2        87f9f9c    top    placement     -107.3    -42,533     -       -         -    84% of 499 x 248 um        top_first_placement.rst
top-3        work tree  top    placement     -47.2     -146        -       -         -                               top_first_placement.rst
sizing       44898ee    slice  synthesis     -         -           -       -         -    26,465 (512), 31,763       records_sizing.rst
slice-5      76db8ae    slice  placement     +0.26     0           -       -         -    51.8% of 440.8 x 53.7 um
top-4        76db8ae    top    placement     +5.7      0           -       -         -    84.2% of 499.4 x 248.4 um
slice-cts-1  work tree  slice  clock tree    -126.0    -429        -72.4   -         -    5,990 um2 of cells         slice_cts.rst
slice-grt-2  work tree  slice  global route  -293.5    -45,233     -168.6  0         -    6,245 um2 of cells         slice_route.rst
slice-grt-3  work tree  slice  global route  -205.7    -14,793     -118.1  0         -    6,215 um2 of cells         slice_route.rst
slice-cts-2  a39e971    slice  clock tree    -1.4      -3          +9.8    -         -    38,015 cells, 5,619 um2    slice_cts_clones.rst
slice-rt-1   8f039e5    slice  route, ECO    +14.2     0           -26.5   0         0    54.0% util, 38,577 cells   slice_route_eco.rst
top-rt-1     2afbabd    top    route         -56.1     -677        -21.5   0         0    10,348 cells               -
slice-rt-2   508e123    slice  route, ECO    +2.5      0           +0.6    0         0    54.2% util, 38,364 cells   slice_route_2.rst
top-rt-2a    124e5d6    top    route, ECO    +24.6     0           +9.2    0         0    12,013 cells, 86.5% RVT    top_route_eco.rst
top-rt-2     fc286ec    top    route, ECO    +24.9     0           +8.6    0         0    12,013 cells, 86.5% RVT    top_route_eco.rst
slice-rt-3   25ffdb3    slice  ECO           +2.5      0           +4.6    0         0    54.3% util, 38,950 cells   top_route_3.rst
top-rt-3     6b762ad    top    route, ECO    +9.9      0           -7.8    0         0    11,948 cells, 87.4% RVT    top_route_3.rst
top-rt-4     ff7d03d    top    fix           +8.9      0           +6.7    0         0    11,956 cells, 87.4% RVT    top_route_3.rst
slice-rt-4   6e23b28    slice  ECO           -16.2     -117        -8.1    0         0    54.4% util, 38,860 cells   slice_rt4_top_rt5.rst
top-x        work tree  top    global route  -112.6    -1,822      +3.0    0         -    16,229 cells               slice_rt4_top_rt5.rst
top-rt-5     c9f0489    top    global route  -         -           -       97        -    tree: WNS +6.7 ps          slice_rt4_top_rt5.rst
top-rt-5b    work tree  top    global route  -108.7    -109        -10.3   0         -    12,105 cells               slice_rt4_top_rt5.rst
top-rt-6a    83deaf8    top    global route  -21.5     -24         +1.8    0         -    stopped on DRT-0073        top_rt6.rst
top-rt-6     e90e3bd    top    route         -119.1    -469        +0.4    0         2    12,258 cells, 88.5% RVT    top_rt6.rst
slice-rt-4b  c184aee    slice  ECO           -16.2     -117        -8.1    0         0    54.4% util, 38,860 cells   top_rt6.rst
top-eco-7    8a2a02c    top    ECO, trial    +14.4     0           +6.5    -         -    13 hold buffers removed    slice_rt5.rst
slice-rt-5   a19f4d0    slice  fix           -13.5     -14         -1.2    0         0    54.3% util, 38,994 cells   slice_rt5.rst
top-rt-7     a19f4d0    top    global route  -         -           -       1,498     -    stopped, overflow          slice_rt5.rst
slice-grt-6  8000fbc    slice  global route  -8.3      -37         +10.0   0         -    38,812 cells, 442.75 um    slice_rt5.rst
top-grt-8    work tree  top    global route  +22.7     0           -23.1   0         -    M3 0.10, M5 and M7 0.05    slice_rt6_top_rt8.rst
slice-rt-6   cfbf475    slice  fix           +8.6      0           -10.2   0         0    54.5% util, 39,134 cells   slice_rt6_top_rt8.rst
slice-fix-7  work tree  slice  fix, trial    +16.3     0           +6.0    -         0    guides kept                slice_rt6_top_rt8.rst
slice-eco-7  work tree  slice  ECO, trial    -8.5      -26         +6.8    -         0    guides kept                slice_rt6_top_rt8.rst
top-rt-8     c23a3e0    top    fix           +29.1     0           +4.9    0         0    12,215 cells, 86.2% RVT    slice_rt6_top_rt8.rst
slice-rt-7   c8f0ca0    slice  fix           +8.7      0           +8.2    0         0    54.5% util, 39,133 cells   slice_rt7_top_rt9.rst
top-grt-9    work tree  top    global route  -         -           -       0         -    60 iterations              slice_rt7_top_rt9.rst
top-fix-9a   work tree  top    fix, trial    +22.7     0           +7.7    -         0    guides kept, 37 buffers    slice_rt7_top_rt9.rst
top-fix-9b   work tree  top    fix, trial    -         -           -       -         -    stopped, 1,724 violations  slice_rt7_top_rt9.rst
top-fix-9c   work tree  top    fix, trial    -         -           -       -         -    stopped, 2,941 violations  slice_rt7_top_rt9.rst
top-rt-9     e401ca3    top    fix           +11.7     0           +7.3    0         0    11,958 cells, 86.9% RVT    slice_rt7_top_rt9.rst
top-rt-10a   work tree  top    fix, trial    +16.9     0           -1.5    -         0    2 slew pins, 337.5 ps      top_rt10.rst
top-rt-10b   f808da2    top    fix, trial    +14.0     0           +14.7   -         0    9 slew pins, 382.9 ps      top_rt10.rst
slice-rst-p  work tree  slice  placement     +0.1      0           -       -         -    core_rst_n at 270 ps       top_rt10.rst
top-rt-10    023b479    top    fix           +18.0     0           +13.1   0         0    12,042 cells, 86.6% RVT    top_rt10.rst
slice-rt-8a  work tree  slice  fix           +9.8      0           +8.2    0         0    4 slew pins, 323.4 ps      slice_rt8.rst
slice-rt-8   23a9c6e    slice  fix           +9.8      0           +8.2    0         0    54.5% util, 39,213 cells   slice_rt8.rst
top-rt-11    23a9c6e    top    fix           +35.9     0           +0.4    0         0    12,110 cells, 85.8% RVT    top_rt11.rst
top-rt-12a   work tree  top    fix, trial    +38.3     0           -1.8    -         0    108 swaps for SRAM pins    top_rt12.rst
top-rt-12b   fe2c084    top    fix           -         -           -       0         0    flat setup -8.8 ps         top_rt12.rst
top-rt-12    d441775    top    fix           +38.3     0           +12.7   0         0    12,145 cells, 85.7% RVT    top_rt12.rst
slice-rt-8b  0c4c7b9    slice  sign-off      +9.8      0           +8.2    0         0    mutants 26 of 30           slice_rt8b_top_rt12c.rst
top-rt-12c   0c4c7b9    top    sign-off      +38.3     0           +12.7   0         0    SIGNOFF PASS               slice_rt8b_top_rt12c.rst
slice-rt-8c  f73cf31    slice  sign-off      +9.8      0           +8.2    0         0    mutants 26 of 30           slice_rt8b_top_rt12c.rst
top-rt-12d   f73cf31    top    sign-off      +38.3     0           +12.7   0         0    SIGNOFF PASS               slice_rt8b_top_rt12c.rst
slice-rb-1   0c9bc82    slice  views         +9.8      0           +8.2    0         0    identical to slice-rt-8    slice_rb1.rst
slice-rb-2   316709c    slice  sign-off      +9.8      0           +8.2    0         0    release, SIGNOFF PASS      rb2.rst
top-rb-2     4c7eea2    top    sign-off      +38.3     0           +12.7   0         0    release, SIGNOFF PASS      rb2.rst
slice-rb-3a  4702d92    slice  global route  -39.9     -2,367      +10.1   0         -    stopped, route entry       rb3.rst
slice-rb-3   4359aa0    slice  final         +0.7      0           +7.1    0         0    40,828 cells               rb3.rst
top-grt-13   0c562c7    top    global route  +30.5     0           +21.2   0         -    M8 empty over M7, scratch  rb3.rst
top-rb-3     4de51f5    top    sign-off      +42.8     0           +12.0   0         0    12,232 cells, levels open  rb3.rst
slice-rb-4   ab6875b    slice  sign-off      +8.5      0           +5.0    0         0    41,795 cells, mutants 25   rb4.rst
slice-rb-5   88b955e    slice  sign-off      +11.1     0           +5.1    0         0    40,928 cells, mutants 25   rb5.rst
top-rb-5     88b955e    top    route         -82.5     -1,263      +16.0   0         0    stopped in the ECO         rb5.rst
slice-rb-6   399f293    slice  sign-off      +9.6      0           +5.1    0         0    40,941 cells, mutants 25   rb6.rst
top-rb-6     da9f413    top    sign-off      +33.2     0           +13.9   0         0    12,053 cells, flat -19.2   rb6.rst
===========  =========  =====  ============  ========  ==========  ======  ========  ===  =========================  =========================

The slice of run slice-5 places 34,193 standard cells (33,746 RVT, 447 LVT), 3,699 taps and 10 macros. Its worst paths are the co  ntext cache entry loads from ``ev_apply_way`` (22 levels, +0.3 ps) and the pending map's picker (20 levels, +1.0 ps). The top of run top-4 places 7,849 standard cells of its own (6,986 RVT, 863 LVT), 4,446 taps, 3 SRAMs and the 4 slices, and its worst paths are the slice reset register to the four ``core_rst_n`` pins (+5.7 to +54.8 ps).

Commit eb9726d, which changed the chain stitching, repeated runs slice-5 and top-4 with the same figures, and its scan shift simulation passed on both levels. The first scan shift run of the top, on the placement of top-4, failed with ``FAIL: qpe_top chain 17: ends on the synchronizer first stage \u_doorbell.u_read_sync.stage1[1]$_DFF_P_``, because two first stages had sorted to the end of the db_clk chain and the stitching moved only one.

The back-end runs slice-cts-1 to slice-grt-3 start from the placement of run slice-5 and use the stage scripts committed with them (flow/backend.mk); their scripts changed between the runs, so they name no commit. The route stage stops before detailed routing while the global-route WNS is below -150 ps, and it stopped there, so no slice is routed yet.

Run slice-rt-1 gives sign-off's figures (``signoff run signoff/qpe_slice.toml``; hold is the worst of all modes and corners, shift at SS). Run top-rt-1 gives the route stage's own extraction on the slice views of slice-rt-1, with no sign-off run and no ECO yet.

Run slice-rt-2 gives sign-off's figures on the layout that commit 508e123 builds (worst hold of all modes and corners, shift at FF). The later change to ``flow/place.tcl``, which keeps the slew margin to the slice, leaves the slice's placement byte-identical.

Runs top-rt-2a and top-rt-2 give sign-off's figures on the top routed over the views of slice-rt-2: top-rt-2a is the full run on the first ECO layout (one short, 1,154 open slice pins in the GDS), and top-rt-2 the run of every layout check but DRC after the ECO and final stages were fixed (one open net left).

Run slice-rt-3 gives sign-off's figures on the slice that commit 25ffdb3 builds from the routed database of slice-rt-2 (the ECO stage and the views again), with the bench of 6e1e38d. Run slice-rt-3b is the same layout with the bench of d315460, whose ``rates_walker`` run fails and stops the coverage and mutant checks; its other figures equal slice-rt-3's. Runs top-rt-3 and top-rt-4 are full sign-off runs of the top from its floorplan up, over the views of slice-rt-3: top-rt-3 on the ECO's layout, top-rt-4 after the fix stage (``SIGNOFF OPEN``, with ``macros`` and ``levels`` open).

Run slice-rt-4 gives sign-off's figures on the slice that commit 6e23b28 builds from the RTL of c2a9b9a, with its signal pins on M4 and an ECO that routes every signal net again (``SIGNOFF OPEN``). Its hold figure is the worst of all modes and corners (shift, FF). Run top-x is a trial top on margined slice views of slice-rt-3 (floorplan to global route, 4 threads), which decided to keep the release views plain. Run top-rt-5 takes the top from synthesis over the views of slice-rt-4; its global route ended with overflow, so it has no routed layout and no sign-off run. Run top-rt-5b repeats its global route on the same tree with the layer adjustment of 0.20 that the flow now uses.

Run top-rt-6a is the top from synthesis over the views of slice-rt-4 with a reset register for each slice and no lead; it stopped at detailed routing on the slices' clock pins (DRT-0073), and its figures are those of its global route. Run top-rt-6 is the top of commit e90e3bd with the narrowed clock pin of c2a6565, through the route stage; its ECO did not converge, so the route stage's database was taken through the final stage by hand and signed off (``SIGNOFF FAIL``, 24 checks passing). Run slice-rt-4b signs off the layout of slice-rt-4 (built by 6e23b28) again at commit c184aee, with the bench of 0509641 and the narrowed abstract (``SIGNOFF OPEN``).

Run top-eco-7 is the ECO of 8a2a02c on top-rt-6's route database in scratch, stopped before its route; its figures are its own estimate. Run slice-rt-5 is the slice of a19f4d0 from synthesis, with the fill arbiter change and the fix stage (``SIGNOFF OPEN``, 23 checks passing). Run top-rt-7 is the top on slice-rt-5; global route kept overflow at layer adjustments of 0.20 and 0.15 and was stopped, and its overflow figure is that of a scratch global route at 0.15 with two extra iterations. Run slice-grt-6 is the slice of 8000fbc, at the frozen core width, from synthesis to global route in a build folder of its own.

Run top-grt-8 is a trial top from floorplan to global route on slice-grt-6's abstract and slice-rt-5's timing views (4 to 5 threads), with the layer adjustments that the top's stages now use. Run slice-rt-6 routes slice-grt-6 through the ECO and fix stages and signs it off (``SIGNOFF OPEN``, 25 checks passing); its hold figure is the worst of all modes and corners (FF). Runs slice-fix-7 and slice-eco-7 repeat its fix stage and its ECO in scratch with the untouched nets' guides kept, on the same input databases. Run top-rt-8 is the top of c23a3e0 over the views of slice-rt-6, built by the same ``make top-handoff`` and signed off (``SIGNOFF OPEN``, 27 checks passing); its hold figure is the worst of all modes and corners (SS).

Run slice-rt-7 is the slice of c8f0ca0, whose ECO and fix stages keep the untouched nets' guides, built from the route database of slice-rt-6 and signed off with the bench of 0f471e7 (``SIGNOFF OPEN``, 26 checks passing, mutants open). Run top-grt-9 is a scratch global route of the top's tree on its views with 60 extra iterations, which cleared the overflow that stopped the first route. Runs top-fix-9a to top-fix-9c repeat the top's fix stage on the ECO database of top-rt-8 in scratch (4 to 6 threads): with the guides kept, with the slew bar at 285 ps, and with only the new cells' nets routed. Run top-rt-9 is the top of e401ca3 over the views of slice-rt-7, built by the same ``make top-handoff`` and signed off (``SIGNOFF OPEN``, 27 checks passing); its hold figure is the worst of all modes and corners (FF).

Run slice-rt-8a is the slice rebuilt from its global placement with a budget of 270 ps for ``core_rst_n``, through the first fix pass, and signed off without ``--record``; four loads of one net were over the slew limit. Its WNS and hold are the fix stage's own figures. Run slice-rt-8 is the same layout after the second fix pass of 23a9c6e, signed off with ``--record`` (``SIGNOFF OPEN``, 26 checks passing); its hold figure is the worst of all modes and corners (FF). Run top-rt-11 is the top of 23a9c6e on the views of slice-rt-8, built by ``make top-final`` and signed off with ``--record`` (``SIGNOFF FAIL`` on data slew, 27 checks passing); its hold figure is the worst of all modes and corners (FF).

Run top-rt-12a is the first version of the top's third fix pass and swap pass on the second fix pass's database of top-rt-11; its figures are the stages' own, and it was not signed off. Run top-rt-12b is the same database through 8_fix3 and 8_fix4 of fe2c084 (slew swaps only), signed off with ``--record`` (``SIGNOFF FAIL`` only on the stale ``qpe_top:electrical`` row, 27 checks passing) and timed flat; its recorded figures were replaced by top-rt-12's and are not kept. Run top-rt-12 is top-rt-12b's 8_fix3 database through the 8_fix4 of d441775, which also swaps for setup into the slices on the views' setup twins, signed off with ``--record`` (``SIGNOFF OPEN``, 28 checks passing, levels open); its hold figure is the worst of all modes and corners (FF).

Runs slice-rt-8b and top-rt-12c sign off the layouts of slice-rt-8 and top-rt-12 again, unchanged, with the bench of 0c4c7b9, whose ``rates`` run checks the walker's share of a shared context bank (``SIGNOFF PASS`` at both levels, 27 and 29 checks passing). Their figures are those of the earlier runs, and the commit column names the bench. Runs slice-rt-8c and top-rt-12d repeat them with the bench of f73cf31, whose shared-bank check allows the cache's eight ways (``SIGNOFF PASS`` at both levels, same figures); they are the sign-off runs of record.

Run slice-rb-1 is ``make slice-views`` from an empty build folder on a fresh clone of 0c9bc82, whose flow equals that of the later commits. Its databases are byte-identical to slice-rt-8's, and its GDS and SPEF differ only in their dates, so its figures are slice-rt-8's.

Run top-rb-3 is the top of 4de51f5 on the views of slice-rb-3, from placement to GDS in one ``make top-final`` at 12 threads, signed off with ``--record`` (``SIGNOFF OPEN``, 28 checks passing, only levels open, since the slice is open on its mutant draw). Its WNS and hold are sign-off's, and its overflow is that of its global routes.

Run slice-rb-4 is the slice of ff2547f from synthesis, with the second fix pass of ab6875b, signed off with ``--record`` (``SIGNOFF OPEN``, 27 checks passing, only the mutant draw open). Run slice-rb-5 is the slice of 62b4288 from synthesis at 8 threads, signed off with ``--record`` at 88b955e (``SIGNOFF OPEN``, 27 checks passing, only the mutant draw open). Their WNS and hold are sign-off's, and their hold figures are the worst of all modes and corners (FF).

Run top-rb-5 is the top from synthesis on the views of slice-rb-5, stopped in its ECO when 2731182 changed the pending map; its figures are those of the route stage. Run slice-rb-6 is the slice of 2731182 from synthesis at 8 threads, signed off with ``--record`` at 399f293 with the bench of 22df02f (``SIGNOFF OPEN``, 27 checks passing, only the mutant draw open); its WNS and hold are sign-off's, and its hold figure is the worst of all modes and corners (FF). Run top-rb-6 is the top of da9f413 on the views of slice-rb-6, resumed once in its detailed route, with the input slew swaps of ``8_fix5``, signed off with ``--record`` (``SIGNOFF OPEN``, 28 checks passing, only levels open); its own flat timing check fails at SS in the functional mode by 19.2 ps, on ``rsp_valid`` into ``u_slice0``.
