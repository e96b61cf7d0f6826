# pecan-qpe

pecan-qpe is the queue-pair error-state and flush unit of one 800G scale-up port of an RDMA NIC. It serves 2,048 queue pairs, tracks their acknowledgements, retries and remote NAKs, moves a failed pair to ERROR and completes every posted work request exactly once, in posting order per pair, flushing a failed pair's list while the other pairs keep running. It is built on ASAP7 with LVT and RVT cells only, at 835 MHz, as four identical hardened slices (`qpe_slice`, 512 pairs and 1,024 records each) under a top (`qpe_top`) with the event decoder, the doorbell crossing FIFO, the error record and four completion lanes. The design holds 43 SRAM macros.

![Routed top with its four slices](doc/images/qpe_top_route.png)

The picture is the routed top (502 x 251 um, `make top-image`): the west and east columns hold the top's own logic and its SRAMs, and the four slices are stacked between them with 8.3 um channels. The routed slice is in `doc/images/qpe_slice_route.png` (`make slice-image`), and the unit maps of the placed levels are in `doc/images/qpe_*_place.png`.

**The design is not signed off.** Both levels are built on the current RTL, the slice (run slice-rt-7) and the top on it (run top-rt-9), and both full `signoff run`s are OPEN. The slice passes 26 checks, timing among them (setup +8.7 ps, hold +8.2 ps), and misses only its mutant bar: the draw catches 25 of 30 against 26. The top passes 27 checks, setup (+11.7 ps), hold (+7.3 ps), port skew (32.4 ps) and DRC among them, and misses the data slew limit on 17 pins at SS (worst 352.0 ps). Its levels check is open because the slice's run is. Flat timing of both levels (own check) passes at FF and fails at SS on paths that cross the slice boundary, by 52.1 ps of setup and 15.3 ps of hold. Every miss is listed in `signoff/pending`.

## Targets and results

Slice figures come from `signoff run signoff/qpe_slice.toml --record` on the layout that commit `c8f0ca0` builds (run slice-rt-7). Top figures come from `signoff run signoff/qpe_top.toml --record` on the layout that commit `e401ca3` builds over the views of slice-rt-7 (run top-rt-9). Both layouts were built by one `make top-handoff`, both runs used the bench of `0f471e7`, and the record is `runs/slice_rt7_top_rt9.rst`. The own checks ran on the same data.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS with OCV, slice | WNS >= 0 | +8.7 ps (func); +5,961.1 ps (shift); TT +188.9, FF +287.0 ps | slice-rt-7 |
| hold, slice, every mode and corner | >= 0 | +8.2 ps worst (FF); +18.5 (TT), +27.2 (SS) | slice-rt-7 |
| clock slew at every tree pin, slice | <= 60 ps at TT | 45.4 ps | slice-rt-7 |
| port registers within 5% of the period of their mean, slice | <= 59.9 ps | 58.2 ps at SS, 43.7 (TT), 38.5 (FF) | slice-rt-7 |
| data slew, slice | <= 320 ps | no pin over | slice-rt-7 |
| setup at SS with OCV, top | WNS >= 0 | +11.7 ps (func); +972.6 ps (shift); TT +278.1, FF +359.4 ps | top-rt-9 |
| hold, top, every mode and corner | >= 0 | +7.3 ps worst (FF); +18.2 (TT), +14.5 (SS) | top-rt-9 |
| clock slew, top | <= 60 ps at TT | 38.0 ps | top-rt-9 |
| port registers within 5% of the period of their mean, top | <= 59.9 ps | 26.6 ps at SS, 30.3 (TT), 32.4 (FF); db_clk 7.9 ps | top-rt-9 |
| data slew, top | <= 320 ps | 352.0 ps, 17 pins over at SS, not met; none over at TT and FF | top-rt-9 |
| flat timing of both levels (own check) | >= 0 | SS: setup -52.1 ps (slice reset register into slice 0), hold -15.3 ps in func and shift (`drop_count` into `counter_word`), not met; FF: func +359.3 / +7.3 ps, shift hold +4.2 ps | `make flat-timing` on slice-rt-7 and top-rt-9 |
| no SLVT cell or library | none | none | `scripts/check_slvt.py` on slice-rt-7 and top-rt-9 |
| RVT share per level | >= 30% | slice 94.5% (slice-rt-7), top 86.9% (top-rt-9) | `scripts/vt_mix.py` |
| ACK west to east | <= 10 cycles | 10 (context cached and context read from its bank) | bench run `latency` |
| events accepted per cycle | 1.0 | 1.0 (spread, one pair, two pairs of one bank) | bench runs `workload`, `rates` |
| events to one bank that miss the cache | >= 0.5 | 0.99 with the walker idle, 0.8797 with the walker busy, 0.5318 with the walker busy and a write-back for every miss; 0.4365 to 0.4480 with the misses in the walker's own bank (second backlog of `rates`, completion checked only), not met there | bench runs `rates`, `rates_walker` (slice-rt-7), `rates_writeback` |
| posts accepted per db_clk cycle | 1.0 | 1.0 (spread, one pair); 0.92 credits per cycle for two pairs of one bank | bench runs `workload`, `rates` |
| flush of 1,024 records | <= 1,040 cycles | 1,032 (one pair, also with posts waiting), 1,033 (512 pairs of two) | bench run `flush` |
| slice utilization | 53% | 54.5% routed | slice-rt-7 |
| outline | 2:1, east-west | 501.58 x 250.79 um, slice 442.75 x 55.89 um | `doc/plan.rst`, slice-rt-7 |
| static IR drop per rail | <= 3% (1% slice, 2% top) | slice 0.96% (VDD), 0.73% (VSS); top 1.33% (VDD), 1.62% (VSS); sums 2.29% and 2.35% | slice-rt-7, top-rt-9, `scripts/ir_budget.py` |
| power at TT, workload run | - | slice 47.3 mW (37.9 mW of it in the SRAMs); top 207.8 mW with its four slices | slice-rt-7, top-rt-9 |
| DRC and LVS | clean | slice 0 beyond the stock markers on 54 of 270 windows, top 0 on 266 of 1,326 windows; LVS clean at both levels | slice-rt-7, top-rt-9 |
| coverage | >= 90% | slice 735 of 735 lines and 348 of 348 branches; top 961 of 961 lines and 424 of 424 branches | slice-rt-7, top-rt-9 |
| mutants caught | 85% of 30, 70% of 20 | slice 25 of 30 (not met) and 18 of 20; top 28 of 30 and 17 of 20 | slice-rt-7, top-rt-9 |
| cells per slice | about 22,000 | 32,255 synthesized (+47%), 39,133 placed with buffers and clock gates | slice-rt-7 |

## Closed and open

Closed:

- Specification (`doc/interface.rst`, `doc/plan.rst`), review table (`doc/design_review.rst`), integration notes.
- Murphi models of the pair protocol and of the slice pipeline (`make model`, outside CI), Python reference model with its tests.
- RTL of both levels, frozen at `b036375` and changed since in three places, each for a report: the context cache's victim proposal leaves out the way it proposed in the cycle before (`c2a9b9a`, for the failing `rates_walker`), each slice takes its reset from a register of its own (`83deaf8`, for the slice reset's 108.7 ps miss in top-rt-5b), and the fill arbiter passes over a client whose bank is writing back (`50f327e`, for the failing `rates_writeback`). A self-checking testbench of fifteen runs, twelve of them in each sign-off list; `rates_walker` now also checks the event rate with a write-back for every miss.
- The slice from RTL to GDS at its frozen width (slice-rt-7): signal pins on M4 only, the clock pin drawn as the 24 nm M5 wire, an ECO stage and a fix stage that keep the untouched nets' guides and route every signal net again along them, and hand-off views written one session a corner. Every check of its sign-off run but mutants passes, timing included.
- The top from RTL to GDS on the views of slice-rt-7 (top-rt-9): trunk and column branches balanced against the slice's insertion, a lead of 40 ps for each slice reset register, the M7 to M9 mesh, every slice pin on the top's tracks, an ECO that reads the port budgets again after the column balance, and a fix stage that keeps its guides. Setup, hold, port skew, clock slew, IR drop, DRC, LVS, coverage and mutants pass in its sign-off run.
- Scan shift simulation of both levels, the X check, the SLVT and Vt-mix checks, the floorplan checks of both levels and the drop budget split pass on slice-rt-7 and top-rt-9.

Open:

- Slice mutants: 25 of 30 (limit 26). Three survivors are equivalent at the ports, and 1 and 25 change only timing, by amounts that no bound of the interface covers. Directed traffic in two rounds and a differential random search of 7,364 seeds at the slice's ports separated neither from the design; the search found 23, which `pool` now catches (`doc/plan.rst`).
- Top data slew: 17 pins over 320 ps at SS (worst 352.0 ps), scan-flop SI and QN pins and placement buffers on long wires. The fix stage buffers every net over 318 ps and then routes every net again along the kept guides, which still moves pins by up to 31 ps. A bar of 285 ps took 117 buffers, and its route still held 1,724 violations after four passes when it was stopped.
- Flat timing across the slice boundary at SS: the slice reset into slice 0 misses setup by 52.1 ps, and `drop_count` into `counter_word` misses hold by 15.3 ps, where the top's own run, whose worst slacks at SS are +11.7 and +14.5 ps, reads both as passing. The slice views take their checks at ideal input slew without on-chip variation. Views with slew and variation margins can be built (`make VIEW_SLEW=120 VIEW_DERATE=0.05`), and a top on them is still to be tried.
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
| `make slice-final`, `make top-final` | back end of a level to GDS: clock tree, global route, detailed route, ECO, fix stage, fill |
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
