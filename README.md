# pecan-qpe

pecan-qpe is the queue-pair error-state and flush unit of one 800G scale-up port of an RDMA NIC. It serves 2,048 queue pairs, tracks their acknowledgements, retries and remote NAKs, moves a failed pair to ERROR and completes every posted work request exactly once, in posting order per pair, flushing a failed pair's list while the other pairs keep running. It is built on ASAP7 with LVT and RVT cells only, at 835 MHz, as four identical hardened slices (`qpe_slice`, 512 pairs and 1,024 records each) under a top (`qpe_top`) with the event decoder, the doorbell crossing FIFO, the error record and four completion lanes. The design holds 43 SRAM macros.

![Routed top with its four slices](doc/images/qpe_top_route.png)

The picture is the routed top (502 x 251 um, `make top-image`): the west and east columns hold the top's own logic and its SRAMs, and the four slices are stacked between them with 8.3 um channels. The routed slice is in `doc/images/qpe_slice_route.png` (`make slice-image`), and the unit maps of the placed levels are in `doc/images/qpe_*_place.png`.

**The design is not signed off.** Both levels are built on the current RTL, and both full `signoff run`s are OPEN. The slice (run slice-rt-8) now takes its reset input at a budget of 270 ps. It passes 26 checks, timing among them (setup +9.8 ps, hold +8.2 ps), and misses only its mutant bar: the draw catches 25 of 30 against 26. The top figures below are still those of run top-rt-10, built on the views of the previous slice (slice-rt-7), since the top on slice-rt-8's views is not yet signed off. The top passes 28 checks, setup (+18.0 ps), hold (+13.1 ps), data slew (no pin over), port skew (31.5 ps) and DRC among them, and its only open check is levels, because the slice's run is OPEN. Flat timing of both levels (own check) passes hold everywhere and setup at FF, and fails setup at SS on the slice reset, by 26.4 to 37.6 ps into the four slices. Every miss is listed in `signoff/pending`.

## Targets and results

Slice figures come from `signoff run signoff/qpe_slice.toml --record` on the layout that commit `23a9c6e` builds (run slice-rt-8, record `runs/slice_rt8.rst`), with the same bench. Top figures come from `signoff run signoff/qpe_top.toml --record` on the layout that commit `023b479` builds over the views of slice-rt-7 (run top-rt-10). Both layouts were built in one build folder, the slice by `make top-handoff` at `e401ca3` and the top's fix stage again by `make top-final` at `023b479`; both runs used the bench of `0f471e7`, and the records are `runs/slice_rt7_top_rt9.rst` and `runs/top_rt10.rst`. The own checks ran on the same data.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS with OCV, slice | WNS >= 0 | +9.8 ps (func); +6,051.2 ps (shift); TT +234.7, FF +335.9 ps | slice-rt-8 |
| hold, slice, every mode and corner | >= 0 | +8.2 ps worst (FF); +11.8 (TT), +9.2 (SS) | slice-rt-8 |
| clock slew at every tree pin, slice | <= 60 ps at TT | 56.3 ps | slice-rt-8 |
| port registers within 5% of the period of their mean, slice | <= 59.9 ps | 50.1 ps at SS, 34.8 (TT), 26.9 (FF) | slice-rt-8 |
| data slew, slice | <= 320 ps | no pin over; worst 304.5 ps at SS | slice-rt-8 |
| setup at SS with OCV, top | WNS >= 0 | +18.0 ps (func); +968.9 ps (shift); TT +282.3, FF +381.2 ps | top-rt-10 |
| hold, top, every mode and corner | >= 0 | +13.1 ps worst (FF); +28.5 (TT), +31.0 (SS) | top-rt-10 |
| clock slew, top | <= 60 ps at TT | 39.0 ps | top-rt-10 |
| port registers within 5% of the period of their mean, top | <= 59.9 ps | 25.5 ps at SS, 29.3 (TT), 31.5 (FF); db_clk 7.7 ps | top-rt-10 |
| data slew, top | <= 320 ps | no pin over; worst 309.7 ps at SS | top-rt-10 |
| flat timing of both levels (own check) | >= 0 | SS: func setup -37.6 ps (slice reset register into slice 1), not met; hold +10.1 ps (func), +11.3 ps (shift); FF: func +359.3 / +8.2 ps, shift hold +3.4 ps | `make flat-timing` on slice-rt-7 and top-rt-10 |
| no SLVT cell or library | none | none | `scripts/check_slvt.py` on slice-rt-8, and on slice-rt-7 with top-rt-10 |
| RVT share per level | >= 30% | slice 94.8% (slice-rt-8), top 86.6% (top-rt-10) | `scripts/vt_mix.py` |
| ACK west to east | <= 10 cycles | 10 (context cached and context read from its bank) | bench run `latency` |
| events accepted per cycle | 1.0 | 1.0 (spread, one pair, two pairs of one bank) | bench runs `workload`, `rates` |
| events to one bank that miss the cache | >= 0.5 | 0.99 with the walker idle, 0.8797 with the walker busy, 0.5318 with the walker busy and a write-back for every miss; 0.4365 to 0.4480 with the misses in the walker's own bank (second backlog of `rates`, completion checked only), not met there | bench runs `rates`, `rates_walker` (slice-rt-7), `rates_writeback` |
| posts accepted per db_clk cycle | 1.0 | 1.0 (spread, one pair); 0.92 credits per cycle for two pairs of one bank | bench runs `workload`, `rates` |
| flush of 1,024 records | <= 1,040 cycles | 1,032 (one pair, also with posts waiting), 1,033 (512 pairs of two) | bench run `flush` |
| slice utilization | 53% | 54.5% routed | slice-rt-8 |
| outline | 2:1, east-west | 501.58 x 250.79 um, slice 442.75 x 55.89 um | `doc/plan.rst`, slice-rt-8 |
| static IR drop per rail | <= 3% (1% slice, 2% top) | slice 0.52% (VDD), 0.59% (VSS) on slice-rt-8; top 1.33% (VDD), 1.62% (VSS); sums 2.29% and 2.35% on slice-rt-7 (0.96%, 0.73%) and top-rt-10 | slice-rt-8, top-rt-10, `scripts/ir_budget.py` |
| power at TT, workload run | - | slice 47.3 mW (37.9 mW of it in the SRAMs); top 207.8 mW with its four slices | slice-rt-8, top-rt-10 |
| DRC and LVS | clean | slice 0 beyond the stock markers on 54 of 270 windows, top 0 on 266 of 1,326 windows; LVS clean at both levels | slice-rt-8, top-rt-10 |
| coverage | >= 90% | slice 735 of 735 lines and 348 of 348 branches; top 961 of 961 lines and 424 of 424 branches | slice-rt-8, top-rt-10 |
| mutants caught | 85% of 30, 70% of 20 | slice 25 of 30 (not met) and 18 of 20; top 28 of 30 and 17 of 20 | slice-rt-8, top-rt-10 |
| cells per slice | about 22,000 | 32,255 synthesized (+47%), 39,213 placed with buffers and clock gates | slice-rt-8 |

## Closed and open

Closed:

- Specification (`doc/interface.rst`, `doc/plan.rst`), review table (`doc/design_review.rst`), integration notes.
- Murphi models of the pair protocol and of the slice pipeline (`make model`, outside CI), Python reference model with its tests.
- RTL of both levels, frozen at `b036375` and changed since in three places, each for a report: the context cache's victim proposal leaves out the way it proposed in the cycle before (`c2a9b9a`, for the failing `rates_walker`), each slice takes its reset from a register of its own (`83deaf8`, for the slice reset's 108.7 ps miss in top-rt-5b), and the fill arbiter passes over a client whose bank is writing back (`50f327e`, for the failing `rates_writeback`). A self-checking testbench of fifteen runs, twelve of them in each sign-off list; `rates_walker` now also checks the event rate with a write-back for every miss.
- The slice from RTL to GDS at its frozen width (slice-rt-8): signal pins on M4 only, the clock pin drawn as the 24 nm M5 wire, a budget of 270 ps for `core_rst_n`, an ECO stage and a fix stage that keep the untouched nets' guides and route every signal net again along them, a second fix pass that moves the drivers of nets over 290 ps to LVT without touching a wire, and hand-off views written one session a corner. Every check of its sign-off run but mutants passes, timing included.
- Scan shift simulation, the X check, the SLVT and Vt-mix checks (RVT 94.8% of 39,213) and the floorplan check pass on slice-rt-8.
- The top from RTL to GDS on the views of slice-rt-7 (top-rt-10): trunk and column branches balanced against the slice's insertion, a lead of 40 ps for each slice reset register, the M7 to M9 mesh, every slice pin on the top's tracks, an ECO that reads the port budgets again after the column balance, and a fix stage of two passes that keeps its guides. The second pass buffers nets over 318 ps, moves the drivers of nets from 290 to 318 ps to LVT, and gives 40 ps of hold margin at SS to paths that leave a slice. Every check of its sign-off run passes except levels.
- Scan shift simulation of both levels, the X check, the SLVT and Vt-mix checks, the floorplan checks of both levels and the drop budget split pass on slice-rt-7 and top-rt-10.

Open:

- Slice mutants: 25 of 30 (limit 26). Three survivors are equivalent at the ports, and 1 and 25 change only timing, by amounts that no bound of the interface covers. Directed traffic in two rounds and a differential random search of 7,364 seeds at the slice's ports separated neither from the design; the search found 23, which `pool` now catches (`doc/plan.rst`).
- Flat timing at SS: the slice reset misses setup into all four slices by 26.4 to 37.6 ps, where the top's own run reads +18.0 ps, since the slice views take their checks without on-chip variation. Hold at FF into the same pins keeps little, and the top's part of the path is cell delay, 2.3 times longer at SS than at FF, so no clock placement of the reset registers closes both. The cause was the slice's budget for `core_rst_n`, 150 ps after its mean clock arrival like every input (`runs/top_rt10.rst`). Slice-rt-8 takes 270 ps and meets it; the top rebuilt on its views and flat timing on both are not yet signed off.
- Event rate in the walker's own bank: with the misses and a written-back context in the bank that the walker's backlog uses, the design accepts 0.4365 to 0.4480 events per cycle, with the bank busy in 99.5% of cycles. Whether the interface bounds that traffic is open.
- Top routing margin: the top's global route needs M3 at 0.10 and M5 and M7 at 0.05, and on slice-rt-7's views 35 extra iterations, to clear the west column beside the error record SRAM. Spreading the slice's west pins evenly cost the slice 87 ps at placement.
- `signoff/pending` lists every open sign-off item with its figure and cause.

## Using it

The tools the project needs are the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and Rumur for the protocol models. The ASAP7 platform is read from `/opt/orfs/flow/platforms/asap7` and copied at build time without its SLVT views.

The test command, which `.ci/run` calls, is:

    make ci

It synthesizes the slice and takes it through global placement with its checks, runs the testbench with coverage and mutants under `signoff run --only`, runs `signoff run --early` on both levels and the reference model's tests. It takes about 12 minutes on 15 cores.

Other targets:

| target | what it does |
|---|---|
| `make slice-place`, `make top-place` | synthesis, floorplan, power grid and placement of a level |
| `make slice-final`, `make top-final` | back end of a level to GDS: clock tree, global route, detailed route, ECO, fix stage (two passes at the top), fill |
| `make slice-views` | abstract and timing views of the routed slice, one session per corner |
| `make slice-image`, `make top-image` | pictures of the routed levels |
| `make signoff` | both levels to GDS, hand-off views, both sign-off runs and the own checks |
| `make model` | both Murphi models (about 6 minutes) |
| `make doc-images` | the unit maps of the placed levels |
| `signoff run signoff/qpe_top.toml --only lock,design,bench` | the testbench alone |

Every stage writes a database under `build/` and is redone only when the content of its inputs changes. `build/` is not kept in the repository.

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
