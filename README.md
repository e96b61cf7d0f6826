# pecan-qpe

pecan-qpe is the queue-pair error-state and flush unit of one 800G scale-up port of an RDMA NIC. It serves 2,048 queue pairs, tracks their acknowledgements, retries and remote NAKs, moves a failed pair to ERROR and completes every posted work request exactly once, in posting order per pair, flushing a failed pair's list while the other pairs keep running. It is built on ASAP7 with LVT and RVT cells only, at 835 MHz, as four identical hardened slices (`qpe_slice`, 512 pairs and 1,024 records each) under a top (`qpe_top`) with the event decoder, the doorbell crossing FIFO, the error record and four completion lanes. The design holds 43 SRAM macros.

![Routed top with its four slices](doc/images/qpe_top_route.png)

The picture is the routed top (502 x 251 um, `make top-image`): the west and east columns hold the top's own logic and its SRAMs, and the four slices are stacked between them with 8.3 um channels. The routed slice is in `doc/images/qpe_slice_route.png` (`make slice-image`), and the unit maps of the placed levels are in `doc/images/qpe_*_place.png`.

**The design is not signed off.** Both levels are built on the current RTL, the slice at its frozen width (run slice-rt-6) and the top on it (run top-rt-8), and both full `signoff run`s are OPEN. The slice passes 25 checks and misses hold at FF by 10.2 ps (17 endpoints) and at TT by 0.4 ps, and its mutant draw catches 24 of 30 against 26. The top passes 27 checks, setup (+29.1 ps), hold (+4.9 ps), port skew (30.6 ps) and DRC among them, and misses the data slew limit on 43 pins at SS. Its levels check is open because the slice's run is. Flat timing of both levels (own check) fails on the paths that cross into the slices, by up to 64.3 ps of setup and 16.8 ps of hold, and inside each slice on its own hold miss. Every miss is listed in `signoff/pending`.

## Targets and results

Slice figures come from `signoff run signoff/qpe_slice.toml --record` on the layout that commit `cfbf475` builds (run slice-rt-6). Top figures come from `signoff run signoff/qpe_top.toml --record` on the layout that commit `c23a3e0` builds over the views of slice-rt-6 (run top-rt-8). Both layouts were built by one `make top-handoff`, and the record is `runs/slice_rt6_top_rt8.rst`. The own checks ran on the same data. Later commits (`67247a8`, `c8f0ca0`) change the slice's ECO and fix stages, whose layout is not built yet.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS with OCV, slice | WNS >= 0 | +8.6 ps (func); +5,989.3 ps (shift); TT +248.3, FF +345.1 ps | slice-rt-6 |
| hold, slice, every mode and corner | >= 0 | -10.2 ps at FF (func and shift, 17 endpoints) and -0.4 ps at TT (1 endpoint), not met; +11.7 (SS) | slice-rt-6 |
| clock slew at every tree pin, slice | <= 60 ps at TT | 45.9 ps | slice-rt-6 |
| port registers within 5% of the period of their mean, slice | <= 59.9 ps | 55.1 ps at SS, 40.6 (TT), 33.5 (FF) | slice-rt-6 |
| data slew, slice | <= 320 ps | no pin over | slice-rt-6 |
| setup at SS with OCV, top | WNS >= 0 | +29.1 ps (func); +942.1 ps (shift); TT +308.4, FF +352.2 ps | top-rt-8 |
| hold, top, every mode and corner | >= 0 | +4.9 ps worst (SS); +15.8 (TT), +5.7 (FF) | top-rt-8 |
| clock slew, top | <= 60 ps at TT | 49.8 ps | top-rt-8 |
| port registers within 5% of the period of their mean, top | <= 59.9 ps | 25.8 ps at SS, 29.6 (TT), 30.6 (FF); db_clk 7.6 ps | top-rt-8 |
| data slew, top | <= 320 ps | 442.2 ps, 43 pins over at SS, not met; none over at TT and FF | top-rt-8 |
| flat timing of both levels (own check) | >= 0 | SS: setup -64.3 ps (`rsp_valid` into slice 0) and -33.8 ps (slice reset registers), hold -5.4 ps (`drop_count` into `counter_word`), shift hold -7.3 ps; FF: hold -10.2 ps (inside each slice), shift hold -16.8 ps (`scan_in[3]` into slice 0); not met | `make flat-timing` on slice-rt-6 and top-rt-8 |
| no SLVT cell or library | none | none | `scripts/check_slvt.py` on slice-rt-6 and top-rt-8 |
| RVT share per level | >= 30% | slice 94.3% (slice-rt-6), top 86.2% (top-rt-8) | `scripts/vt_mix.py` |
| ACK west to east | <= 10 cycles | 10 (context cached and context read from its bank) | bench run `latency` |
| events accepted per cycle | 1.0 | 1.0 (spread, one pair, two pairs of one bank) | bench runs `workload`, `rates` |
| events to one bank that miss the cache | >= 0.5 | 0.99 with the walker idle, 0.8797 with the walker busy, 0.5318 with the walker busy and a write-back for every miss; 0.4365 to 0.4480 with the misses in the walker's own bank (second backlog of `rates`, completion checked only), not met there | bench runs `rates`, `rates_walker` (slice-rt-6), `rates_writeback` |
| posts accepted per db_clk cycle | 1.0 | 1.0 (spread, one pair); 0.92 credits per cycle for two pairs of one bank | bench runs `workload`, `rates` |
| flush of 1,024 records | <= 1,040 cycles | 1,032 (one pair, also with posts waiting), 1,033 (512 pairs of two) | bench run `flush` |
| slice utilization | 53% | 54.5% routed | slice-rt-6 |
| outline | 2:1, east-west | 501.58 x 250.79 um, slice 442.75 x 55.89 um | `doc/plan.rst`, slice-rt-6 |
| static IR drop per rail | <= 3% (1% slice, 2% top) | slice 0.95% (VDD), 0.72% (VSS); top 1.05% (VDD), 1.62% (VSS); sums 2.00% and 2.34% | slice-rt-6, top-rt-8, `scripts/ir_budget.py` |
| power at TT, workload run | - | slice 47.3 mW (37.8 mW of it in the SRAMs); top 207.7 mW with its four slices | slice-rt-6, top-rt-8 |
| DRC and LVS | clean | slice 0 beyond the stock markers on 54 of 270 windows, top 0 on 266 of 1,326 windows; LVS clean at both levels | slice-rt-6, top-rt-8 |
| coverage | >= 90% | slice 735 of 735 lines and 348 of 348 branches; top 961 of 961 lines and 424 of 424 branches | slice-rt-6, top-rt-8 |
| mutants caught | 85% of 30, 70% of 20 | slice 24 of 30 (not met) and 18 of 20; top 28 of 30 and 17 of 20 | slice-rt-6, top-rt-8 |
| cells per slice | about 22,000 | 32,255 synthesized (+47%), 39,134 placed with buffers and clock gates | slice-rt-6 |

## Closed and open

Closed:

- Specification (`doc/interface.rst`, `doc/plan.rst`), review table (`doc/design_review.rst`), integration notes.
- Murphi models of the pair protocol and of the slice pipeline (`make model`, outside CI), Python reference model with its tests.
- RTL of both levels, frozen at `b036375` and changed since in three places, each for a report: the context cache's victim proposal leaves out the way it proposed in the cycle before (`c2a9b9a`, for the failing `rates_walker`), each slice takes its reset from a register of its own (`83deaf8`, for the slice reset's 108.7 ps miss in top-rt-5b), and the fill arbiter passes over a client whose bank is writing back (`50f327e`, for the failing `rates_writeback`). A self-checking testbench of fifteen runs, twelve of them in each sign-off list; `rates_walker` now also checks the event rate with a write-back for every miss.
- The slice from RTL to GDS at its frozen width (slice-rt-6): signal pins on M4 only, the clock pin drawn as the 24 nm M5 wire, an ECO stage and a fix stage that each route every signal net again, and hand-off views written one session a corner. Setup, port skew, clock and data slew, IR drop, DRC and LVS pass in its sign-off run.
- The top from RTL to GDS on the views of slice-rt-6 (top-rt-8): trunk and column branches balanced against the slice's insertion, a lead of 40 ps for each slice reset register, the M7 to M9 mesh, every slice pin on the top's tracks, an ECO that reads the port budgets again after the column balance and takes surplus hold buffers off failing paths, and a fix stage. Setup, hold, port skew, clock slew, IR drop, DRC, LVS, coverage and mutants pass in its sign-off run.
- Scan shift simulation of both levels, the X check, the SLVT and Vt-mix checks, the floorplan checks of both levels and the drop budget split pass on slice-rt-6 and top-rt-8.

Open:

- Slice hold: the fix stage left +6.0 ps at FF before its route, and its route, which ran a new global route of every net first, left -10.2 ps at FF on 17 endpoints and -0.4 ps at TT on one, all at the completion formatter's input register. The ECO lost 21.5 ps of setup the same way. Both stages now keep the untouched nets' guides through an incremental global route (`67247a8`, `c8f0ca0`). On the same databases in scratch, the fix stage then kept +16.3 ps of setup and +6.0 ps of FF hold through its route, and the ECO's route left -8.5 ps instead of -19.0 ps. A slice built with them has not been run yet.
- Top data slew: 43 pins over 320 ps at SS (worst 442.2 ps), mostly scan-flop QN outputs and SI pins on long scan and response-queue wires. On the ECO's wires these pins read 231 to 277 ps, and the fix stage buffered the 37 nets that were over 318 ps. Its new global route of every net then moved other wires, and the final stage's extraction reads the same 442.2 ps as sign-off. The top's stages can't keep their guides yet, since `global_route -start_incremental` stops with GRT-0703 on the top's route databases.
- Slice mutants: 24 of 30 (limit 26). Three survivors are equivalent at the ports, one changes only a contended latency, one only event rates in traffic where the design itself is under 0.5, and one was not reached (`doc/plan.rst`). A further round of directed traffic against 1, 23 and 25 caught none of them.
- Event rate in the walker's own bank: with the misses and a written-back context in the bank that the walker's backlog uses, the design accepts 0.4365 to 0.4480 events per cycle, with the bank busy in 99.5% of cycles. Whether the interface bounds that traffic is open.
- Top routing margin: the slice's west pins follow its placement, and on this slice 190 of 359 sit in the south 20 um of its edge (slice-rt-4 had 130 there). The top's global route then overflowed in the west column beside the error record SRAM at the layer adjustment of 0.20, and passes with M3 at 0.10 and M5 and M7 at 0.05. Spreading the pins evenly cost the slice 87 ps at placement.
- Flat timing: the paths that cross into the slices read at least 93 ps worse for setup (`rsp_valid`) and at least 22 ps worse for hold (`scan_in[3]`) than in the top's own run, whose worst slacks are +29.1 and +4.9 ps, because the slice views carry no on-chip variation of the slice's input paths and take their checks at ideal input slew. Views with slew and variation margins can be built (`make VIEW_SLEW=120 VIEW_DERATE=0.05`), and a top on them is still to be tried.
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
