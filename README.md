# pecan-qpe

pecan-qpe is the queue-pair error-state and flush unit of one 800G scale-up port of an RDMA NIC. It serves 2,048 queue pairs, tracks their acknowledgements, retries and remote NAKs, moves a failed pair to ERROR and completes every posted work request exactly once, in posting order per pair, flushing a failed pair's list while the other pairs keep running. It is built on ASAP7 with LVT and RVT cells only, at 835 MHz, as four identical hardened slices (`qpe_slice`, 512 pairs and 1,024 records each) under a top (`qpe_top`) with the event decoder, the doorbell crossing FIFO, the error record and four completion lanes. The design holds 43 SRAM macros.

![Routed top with its four slices](doc/images/qpe_top_route.png)

The picture is the routed top (502 x 251 um, `make top-image`): the west and east columns hold the top's own logic and its SRAMs, and the four slices are stacked between them with 8.3 um channels. The routed slice is in `doc/images/qpe_slice_route.png` (`make slice-image`), and the unit maps of the placed levels are in `doc/images/qpe_*_place.png`.

**`signoff run` gives SIGNOFF PASS at both levels.** The slice passes with the release bars in run slice-rb-2, part of one `make signoff` from an empty build folder (run rb-2, `runs/rb2.rst`): its layout is byte-identical to slice-rt-8's, all 29 checks pass and every figure equals slice-rt-8c's. The top passes all 29 of its checks in run top-rt-12d on the layout of top-rt-12. In run rb-2 the top's databases up to the second fix pass are byte-identical to top-rt-12's; its last stages and its sign-off in that run are not yet recorded here. `signoff/pending` is empty.

## Targets and results

Slice figures come from `signoff run signoff/qpe_slice.toml --record` on the layout that commit `23a9c6e` builds (run slice-rt-8, record `runs/slice_rt8.rst`). Top figures come from `signoff run signoff/qpe_top.toml --record` on the layout that commit `d441775` builds over the views of slice-rt-8 (run top-rt-12, record `runs/top_rt12.rst`): the routed top of `23a9c6e` (run top-rt-11, `runs/top_rt11.rst`) through the third fix pass and the swap pass. Both layouts were built in one build folder, the slice's stages up to its first fix pass with the same scripts just before `23a9c6e`, the rest by `make slice-final slice-views top-final` at `23a9c6e`, and the top's last two stages, fill and hand-off at `fe2c084` and `d441775`. Both runs used the bench of `0f471e7`. Runs slice-rt-8b and top-rt-12c signed the same two layouts off again with the bench of `0c4c7b9`, and runs slice-rt-8c and top-rt-12d with that of `f73cf31`. Both pairs gave the same figures, with SIGNOFF PASS at both levels and the slice's mutant figure below (record `runs/slice_rt8b_top_rt12c.rst`). The own checks ran on the same data.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS with OCV, slice | WNS >= 0 | +9.8 ps (func); +6,051.2 ps (shift); TT +234.7, FF +335.9 ps | slice-rt-8 |
| hold, slice, every mode and corner | >= 0 | +8.2 ps worst (FF); +11.8 (TT), +9.2 (SS) | slice-rt-8 |
| clock slew at every tree pin, slice | <= 60 ps at TT | 56.3 ps | slice-rt-8 |
| port registers within 5% of the period of their mean, slice | <= 59.9 ps | 50.1 ps at SS, 34.8 (TT), 26.9 (FF) | slice-rt-8 |
| data slew, slice | <= 320 ps | no pin over; worst 304.5 ps at SS | slice-rt-8 |
| setup at SS with OCV, top | WNS >= 0 | +38.3 ps (func); +985.1 ps (shift); TT +241.4, FF +335.6 ps | top-rt-12 |
| hold, top, every mode and corner | >= 0 | +12.7 ps worst (FF); +26.9 (TT), +36.7 (SS) | top-rt-12 |
| clock slew, top | <= 60 ps at TT | 42.6 ps | top-rt-12 |
| port registers within 5% of the period of their mean, top | <= 59.9 ps | 41.8 ps at SS, 39.1 (TT), 38.8 (FF); db_clk 7.1 ps | top-rt-12 |
| data slew, top | <= 320 ps | no pin over; worst 313.9 ps at SS | top-rt-12 |
| flat timing of both levels (own check) | >= 0 | SS: func +9.8 / +5.7 ps (setup / hold; slice reset +36.8 ps worst, `rsp_valid` +25.3 ps), shift +985.1 / +9.9 ps; FF: func +335.6 / +8.2 ps, shift +1,098.0 / +8.2 ps | `make flat-timing` on slice-rt-8 and top-rt-12 |
| no SLVT cell or library | none | none | `scripts/check_slvt.py` on slice-rt-8 and top-rt-12 |
| RVT share per level | >= 30% | slice 94.8% (slice-rt-8), top 85.7% (top-rt-12) | `scripts/vt_mix.py` |
| ACK west to east | <= 10 cycles | 10 (context cached and context read from its bank) | bench run `latency` |
| events accepted per cycle | 1.0 | 1.0 (spread, one pair, two pairs of one bank) | bench runs `workload`, `rates` |
| events to one bank that miss the cache, walker in the other bank | >= 0.5 | 0.99 with the walker idle, 0.8797 with the walker busy, 0.5318 with the walker busy and a write-back for every miss | bench runs `rates`, `rates_walker` (slice-rt-8c) |
| walker and events in one bank, every miss written back | walker >= 9 cycles a record after 8 pairs, events >= 0.389 | 10.37 to 10.62 cycles a record, 0.4365 to 0.4480 events per cycle (seeds 1 to 6) | bench run `rates` (second backlog) |
| posts accepted per db_clk cycle | 1.0 | 1.0 (spread, one pair); 0.92 credits per cycle for two pairs of one bank | bench runs `workload`, `rates` |
| flush of 1,024 records | <= 1,040 cycles | 1,032 (one pair, also with posts waiting), 1,033 (512 pairs of two) | bench run `flush` |
| slice utilization | 53% | 54.5% routed | slice-rt-8 |
| outline | 2:1, east-west | 501.58 x 250.79 um, slice 442.75 x 55.89 um | `doc/plan.rst`, slice-rt-8 |
| static IR drop per rail | <= 3% (1% slice, 2% top) | slice 0.52% (VDD), 0.59% (VSS); top 1.20% (VDD), 1.62% (VSS); sums 1.72% and 2.21% | slice-rt-8, top-rt-12, `scripts/ir_budget.py` |
| power at TT, workload run | - | slice 47.3 mW (37.9 mW of it in the SRAMs); top 207.8 mW with its four slices | slice-rt-8, top-rt-12 |
| DRC and LVS | clean | slice 0 beyond the stock markers on 54 of 270 windows, top 0 on 266 of 1,326 windows; LVS clean at both levels | slice-rt-8, top-rt-12 |
| coverage | >= 90% | slice 735 of 735 lines and 348 of 348 branches; top 961 of 961 lines and 424 of 424 branches | slice-rt-8, top-rt-12 |
| mutants caught | 85% of 30, 70% of 20 | slice 26 of 30 and 18 of 20; top 28 of 30 and 17 of 20 | slice-rt-8c, top-rt-12d |
| cells per slice | about 22,000 | 32,255 synthesized (+47%), 39,213 placed with buffers and clock gates | slice-rt-8 |

## Closed and open

Closed:

- Specification (`doc/interface.rst`, `doc/plan.rst`), review table (`doc/design_review.rst`), integration notes.
- Murphi models of the pair protocol and of the slice pipeline (`make model`, outside CI), Python reference model with its tests.
- RTL of both levels, frozen at `b036375` and changed since in three places, each for a report: the context cache's victim proposal leaves out the way it proposed in the cycle before (`c2a9b9a`, for the failing `rates_walker`), each slice takes its reset from a register of its own (`83deaf8`, for the slice reset's 108.7 ps miss in top-rt-5b), and the fill arbiter passes over a client whose bank is writing back (`50f327e`, for the failing `rates_writeback`). A self-checking testbench of fifteen runs, twelve of them in each sign-off list; `rates_walker` also checks the event rate with a write-back for every miss, and `rates` the walker's share of a context bank that the events' misses hold, as the interface states it.
- The slice from RTL to GDS at its frozen width (slice-rt-8): signal pins on M4 only, the clock pin drawn as the 24 nm M5 wire, a budget of 270 ps for `core_rst_n`, an ECO stage and a fix stage that keep the untouched nets' guides and route every signal net again along them, a second fix pass that moves the drivers of nets over 290 ps to LVT without touching a wire, and hand-off views written one session a corner. Its sign-off run passes every check (slice-rt-8c), mutants at 26 of 30.
- The top from RTL to GDS on the views of slice-rt-8 (top-rt-12): trunk and column branches balanced against the slice's insertion, a lead of 40 ps for each slice reset register, the M7 to M9 mesh, every slice pin on the top's tracks, an ECO that reads the port budgets again after the column balance, a fix stage of two passes that keeps its guides, a third fix pass and a swap pass. The third pass reads the slice views' min twins for hold, takes the top's own hold buffers off the paths from the early registers into the slices where hold keeps 45 ps, adds hold buffers and routes only the changed nets; the swap pass moves drivers of nets over 290 ps, and cells on paths into the slices that the views' setup twins put under 10 ps, to LVT without touching a wire. Its sign-off run passes every check, levels included (top-rt-12d).
- Hand-off views with two twins each: a min twin with the earliest clock-to-output arcs, and a setup twin whose checks carry the 5% derate (`doc/integration.rst`).
- Flat timing of both levels passes in both modes at SS and FF on slice-rt-8 and top-rt-12, the slice reset and `rsp_valid` among them.
- Scan shift simulation of both levels, the X check, the SLVT and Vt-mix checks, the floorplan checks of both levels and the drop budget split pass on slice-rt-8 and top-rt-12.

Open:

- The top's half of run rb-2 (its third fix pass, swap pass, GDS, `signoff run --release` and the own checks) is not recorded yet. The top's figures below are those of top-rt-12d.
- Slice mutant survivors 1, 13, 14 and 15: three are equivalent at the ports, and 1 changes only the latency of a contended ACK, which the interface does not bound (`doc/plan.rst`). The bar is met with them.
- The top's sign-off reads the plain slice views, as its stages before the third fix pass do. Its own figures for hold through slice outputs and setup into long slice paths are therefore looser than flat timing's, which is the reading that closes them (`runs/top_rt12.rst`). A top built from its tree with the twins read throughout was not tried.
- Flat timing's margins are thin at SS: hold +5.7 ps from slice 3's error queue into the top's, setup +9.8 ps inside the slices.
- Top routing margin: the top's global route needs M3 at 0.10 and M5 and M7 at 0.05, and on slice-rt-7's views 35 extra iterations, to clear the west column beside the error record SRAM. Spreading the slice's west pins evenly cost the slice 87 ps at placement.
- `signoff/pending` is empty: no sign-off item is open on the layouts of record.

## Using it

The tools the project needs are the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and Rumur for the protocol models. The ASAP7 platform is read from `/opt/orfs/flow/platforms/asap7` and copied at build time without its SLVT views.

The test command, which `.ci/run` calls, is:

    make ci

It synthesizes the slice and takes it through global placement with its checks, runs the testbench with coverage and mutants under `signoff run --only`, runs `signoff run --early` on both levels and the reference model's tests. It takes about 12 minutes on 15 cores.

Other targets:

| target | what it does |
|---|---|
| `make slice-place`, `make top-place` | synthesis, floorplan, power grid and placement of a level |
| `make slice-final`, `make top-final` | back end of a level to GDS: clock tree, global route, detailed route, ECO, fix stage in two passes (the top: four), fill |
| `make slice-views` | abstract and timing views of the routed slice, one session per corner |
| `make slice-image`, `make top-image` | pictures of the routed levels |
| `make signoff` | both levels to GDS, hand-off views, both sign-off runs and the own checks |
| `make model` | both Murphi models (about 6 minutes) |
| `make doc-images` | the unit maps of the placed levels |
| `signoff run signoff/qpe_top.toml --only lock,design,bench` | the testbench alone |

Every stage writes a database under `build/` and is redone only when the content of its inputs changes, so a stopped `make signoff` resumes from the last finished stage. At the default 8 threads (12 for the top's back end), the slice took 2.4 hours to its views from an empty folder (run slice-rb-1), and the top's stages of record took about 4.8 hours to GDS by their stage files' times; the two sign-off runs and the own checks add about 1.5 hours. Detailed routing of the slice peaks at about 18 GB, so two levels should not route side by side on a 48 GB machine. `build/` is not kept in the repository.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | RTL: `slice/`, `top/`, `lib/` (SRAM, clock gate and synchronizer wrappers), `models/` (simulation models of the macros) |
| `tb/` | the testbench |
| `model/` | Murphi models and the Python reference model |
| `constraints/` | SDC of each level and mode |
| `flow/` | Yosys and OpenROAD stage scripts |
| `scripts/` | platform copy, stamps and the own checks |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, plan, review table, integration notes, model notes |
| `runs/` | run table and run records |
| `tests/` | reference-model tests, model cases and the X check bench |
