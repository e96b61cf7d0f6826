# pecan-qpe

pecan-qpe is the queue-pair error-state and flush unit of one 800G scale-up port of an RDMA NIC. It serves 2,048 queue pairs, tracks their acknowledgements, retries and remote NAKs, moves a failed pair to ERROR and completes every posted work request exactly once, in posting order per pair, flushing a failed pair's list while the other pairs keep running. It is built on ASAP7 with LVT and RVT cells only, at 835 MHz, as four identical hardened slices (`qpe_slice`, 512 pairs and 1,024 records each) under a top (`qpe_top`) with the event decoder, the doorbell crossing FIFO, the error record and four completion lanes. The design holds 43 SRAM macros.

![Routed top with its four slices](doc/images/qpe_top_route.png)

The picture is the routed top (502 x 251 um, `make top-image`): the west and east columns hold the top's own logic and its SRAMs, and the four slices are stacked between them with 8.3 um channels. The routed slice is in `doc/images/qpe_slice_route.png` (`make slice-image`), and the unit maps of the placed levels are in `doc/images/qpe_*_place.png`.

**The design is not signed off.** Both levels are routed to GDS and have a full `signoff run` in both modes. The slice's run is OPEN: every bench run passes, with coverage of 100% of lines and branches, gate-level simulation, equivalence, DRC and LVS, and setup, hold, port skew, four slew pins and the mutant draw are open. The top is now built on this slice (run top-rt-6), with a reset register for each slice, and its run says FAIL: its ECO stage did not converge in detailed routing, so the layout signed off is the route stage's, whose column branches are 95.5 ps apart at SS, whose four lane credit inputs miss setup by up to 119.1 ps and whose 122 data pins are over the slew limit. Two DRC markers sit where the top's wire meets a slice clock pin. Flat timing across both levels fails at SS and FF, on the same credit inputs, on `rsp_valid` into slice 0 and by a few ps of hold. Every miss is listed in `signoff/pending`.

## Targets and results

Slice figures come from `signoff run signoff/qpe_slice.toml --record` on the layout that commit `6e23b28` builds (run slice-rt-4, record `runs/slice_rt4_top_rt5.rst`), and the mutant figure from the bench of `0509641` (`signoff run --only`). Top figures come from `signoff run signoff/qpe_top.toml --record` on the route stage's layout of commit `e90e3bd`, taken through the final stage by hand (run top-rt-6, record `runs/top_rt6.rst`). The own checks ran on the same data, and the slice's checks that need its own run on slice-rt-4b, the same layout signed off again with the current bench and abstract (23 checks pass, the same open items).

| target | limit | measured | run |
|---|---|---|---|
| setup at SS with OCV, slice | WNS >= 0 | -16.2 ps (func, 16 endpoints), not met; +5,991.6 ps (shift) | slice-rt-4 |
| hold, slice, every mode and corner | >= 0 | -8.1 ps worst (shift, FF), not met; func +23.6 / +9.8 / -6.9 ps at SS / TT / FF | slice-rt-4 |
| clock slew at every tree pin, slice | <= 60 ps at TT | 41.5 ps | slice-rt-4 |
| port registers within 5% of the period of their mean, slice | <= 59.9 ps | 90.7 ps (SS, 13 of 3,314 over), not met | slice-rt-4 |
| setup at SS with OCV, top | WNS >= 0 | -119.1 ps (func, 4 credit inputs), not met; +935.1 ps (shift); TT +128.6, FF +260.2 ps | top-rt-6 |
| hold, top, every mode and corner | >= 0 | +0.4 ps worst (FF); +25.4 (SS), +14.6 (TT) | top-rt-6 |
| clock slew, top | <= 60 ps at TT | 35.7 ps | top-rt-6 |
| port registers within 5% of the period of their mean, top | <= 59.9 ps | 95.5 ps at SS (516 of 568 over), not met; 50.9 (TT), 27.6 (FF) | top-rt-6 |
| data slew, top | <= 320 ps | 418.5 ps, 122 pins over at SS, not met | top-rt-6 |
| flat timing of both levels (own check) | >= 0 | SS: setup -119.1 ps (credit inputs) and -97.6 ps (rsp_valid into slice 0), hold -2.9 ps (drop_count into counter_word); FF: hold -6.9 ps (inside each slice); func and shift alike, not met | `make flat-timing` on slice-rt-4b and top-rt-6 |
| no SLVT cell or library | none | none | `scripts/check_slvt.py` on slice-rt-4 and top-rt-6 |
| RVT share per level | >= 30% | slice 96.0%, top 88.5% | `scripts/vt_mix.py` on slice-rt-4 and top-rt-6 |
| ACK west to east | <= 10 cycles | 10 (context cached and context read from its bank) | bench run `latency` |
| events accepted per cycle | 1.0 | 1.0 (spread, one pair, two pairs of one bank) | bench runs `workload`, `rates` |
| events to one bank that miss the cache | >= 0.5 | 0.99 with the walker idle, 0.8705 with the walker busy; 0.4887 to 0.5055 when every miss also writes back (`rates_writeback`, not in the sign-off lists) and 0.4449 to 0.4489 with the misses in the walker's own bank (second backlog of `rates`, completion checked only), not met | bench runs `rates`, `rates_walker`, `rates_writeback` |
| posts accepted per db_clk cycle | 1.0 | 1.0 (spread, one pair); 0.92 credits per cycle for two pairs of one bank | bench runs `workload`, `rates` |
| flush of 1,024 records | <= 1,040 cycles | 1,032 (one pair, also with posts waiting), 1,033 (512 pairs of two) | bench run `flush` |
| slice utilization | 53% | 54.4% routed | slice-rt-4 |
| outline | 2:1, east-west | 501.58 x 250.79 um (slice 442.75 x 55.89 um) | `doc/plan.rst` |
| static IR drop per rail | <= 3% (1% slice, 2% top) | slice 0.67% (slice-rt-4); top 1.65% (VSS), 1.14% (VDD) | slice-rt-4, top-rt-6 |
| power at TT, workload run | - | slice 47.4 mW (37.9 mW of it in the SRAMs); top 208.2 mW with its four slices | slice-rt-4, top-rt-6 |
| DRC and LVS | clean | slice 0 beyond the stock markers and LVS clean (slice-rt-4); top 2 markers (M5.AUX.3 at a slice clock pin) on 266 of 1,326 windows and LVS clean (top-rt-6) | slice-rt-4, top-rt-6 |
| coverage | >= 90% | slice 735 of 735 lines and 348 of 348 branches; top 961 of 961 and 424 of 424 | slice-rt-4, top-rt-6 |
| mutants caught | 85% of 30, 70% of 20 | slice 24 of 30 (not met) and 17 of 20; top 28 of 30 and 17 of 20 | `signoff run --only` at `0509641`, top-rt-6 |
| cells per slice | about 22,000 | 31,973 synthesized (+45%), 38,860 placed with buffers and clock gates | slice-rt-4 |

## Closed and open

Closed:

- Specification (`doc/interface.rst`, `doc/plan.rst`), review table (`doc/design_review.rst`), integration notes.
- Murphi models of the pair protocol and of the slice pipeline (`make model`, outside CI), Python reference model with its tests.
- RTL of both levels, frozen at `b036375` and changed since in two places, each for a report: the context cache's victim proposal leaves out the way it proposed in the cycle before (`c2a9b9a`, for the failing `rates_walker`), and each slice takes its reset from a register of its own (`83deaf8`, for the slice reset's 108.7 ps miss in top-rt-5b). A self-checking testbench of fifteen runs, twelve of them in each sign-off list.
- The slice from RTL to GDS, with its signal pins on M4 only, an ECO stage that routes every signal net again, and hand-off views written one session a corner. The abstract gives the clock pin as the 24 nm M5 wire on its track.
- The top from RTL to GDS on the views of slice-rt-4 (top-rt-6): trunk and column branches balanced against the slice's insertion, a lead of 40 ps for each slice reset register, the M7 to M9 mesh, and every slice pin on the top's tracks, so the `macros` check passes.
- Scan shift simulation on both levels' final netlists, the X check, the SLVT and Vt-mix checks and the floorplan checks, all passing on slice-rt-4 and top-rt-6.

Open:

- Top ECO: on top-rt-6 its repair met setup (+14.4 ps) and hold (+6.5 ps at FF) with 71 changed cells and balanced the columns to 3.7 ps, but its detailed route rose to 2,778 violations in the first pass and stopped on DRT-1231 at a flop beside the changed cells, then kept failing as each retry reached the next such pin. Rerouting also the nets of every cell within 1 um of a changed cell (1,970 nets) made it worse. The stage now routes every signal net again, as the slice's ECO does, and a scratch run of it on the database of top-rt-6 converged to 0 violations in 27 minutes, with WNS +6.4 ps and hold -4.8 ps at SS on its own extraction, and -49.7 ps on the credit inputs after the final stage (`runs/top_rt6.rst`). That layout has no fix stage and no sign-off run yet, so the top's port skew (95.5 ps), the credit inputs' setup (-119.1 ps) and 122 slew pins stay open.
- Slice clock pin: the floorplan draws it 48 nm wide on M5, not a width of the layer's table. The abstract narrows it so that the top's router finds access, but the merged metal then bends (2 DRC markers, M5.AUX.3). The next slice layout should draw the pin at 24 nm.
- Slice timing: the ECO's full route of every signal net left setup at -16.2 ps (16 endpoints in the context cache), hold at -6.9 ps (func, FF, an SRAM address pin with little setup to spare) and -8.1 ps (shift, FF), 13 port registers up to 90.7 ps from their mean behind clock gates, and four post-queue data pins at 345.3 ps of slew. The late port registers hang on leaf buffers about 125 um from their driver (`clkbuf_5_28_0_core_clk`). A fix stage that keeps setup and hold together is still to be written.
- Slice mutants: 24 of 30 (limit 26). Three survivors are equivalent at the ports, two change only rates or a contended latency that the interface does not bound, one was not reached (`doc/plan.rst`).
- Event rate with write-backs: events that miss one bank while every miss also writes a context back read 0.4887 to 0.5055 per cycle with the walker busy (`rates_writeback`), and 0.4449 to 0.4489 when the misses fall in the walker's own bank. A blocked event fill holds the fill port while its bank writes back, so the walker's fills for the other bank wait until they have aged. Passing over a client whose bank is writing back lifts the first figure to 0.5246 to 0.5414 in a scratch build of the RTL, with every bench run still passing. In the second traffic the bank is busy in 99.5% of cycles, so no arbitration reaches 0.5 there while the walker keeps its pace. Whether the interface bounds that case is open.
- Flat timing on slice-rt-4b and top-rt-6: beside the top's credit inputs, `rsp_valid` into slice 0 misses setup by 97.6 ps at SS where the slice view gives it 98 ps more, and the slices' `drop_count` into `counter_word` misses hold by 2.9 ps at SS. The slice views carry no on-chip variation of the slice's input paths and take their checks at ideal input slew. Views with slew and variation margins are built (`make VIEW_SLEW=120 VIEW_DERATE=0.05`); with a reset register per slice, a top on them is the next trial.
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
| `make slice-final`, `make top-final` | back end of a level to GDS: clock tree, global route, detailed route, ECO (and at the top a fix stage), fill |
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
