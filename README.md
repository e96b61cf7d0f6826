# pecan-qpe

pecan-qpe is the queue-pair error-state and flush unit of one 800G scale-up port of an RDMA NIC. It serves 2,048 queue pairs, tracks their acknowledgements, retries and remote NAKs, moves a failed pair to ERROR and completes every posted work request exactly once, in posting order per pair, flushing a failed pair's list while the other pairs keep running. It is built on ASAP7 with LVT and RVT cells only, at 835 MHz, as four identical hardened slices (`qpe_slice`, 512 pairs and 1,024 records each) under a top (`qpe_top`) with the event decoder, the doorbell crossing FIFO, the error record and four completion lanes. The design holds 43 SRAM macros.

![Routed top with its four slices](doc/images/qpe_top_route.png)

The picture is the routed top (502 x 251 um, `make top-image`): the west and east columns hold the top's own logic and its SRAMs, and the four slices are stacked between them with 8.3 um channels. The routed slice is in `doc/images/qpe_slice_route.png` (`make slice-image`), and the unit maps of the placed levels are in `doc/images/qpe_*_place.png`.

**The design is not signed off.** Both levels are routed to GDS and have a full `signoff run`. The slice's run is OPEN: every bench run passes, with coverage of 100% of lines and branches, gate-level simulation, equivalence, DRC and LVS, and setup, hold, port skew, four slew pins and the mutant draw are open. The top has not been rebuilt on this slice: its global route overflowed in the west column (97 gcell edges over, run top-rt-5), and with that cleared the slice reset missed setup by 108.7 ps (run top-rt-5b), so the top's figures below are those of run top-rt-4, built on the slice of run slice-rt-3 before the eviction fix and the M4 pins. That run was OPEN with 27 checks passing. Flat timing across both levels fails at SS on paths between the top and the slices, which the slices' timing views do not show. Every miss is listed in `signoff/pending`.

## Targets and results

Slice figures come from `signoff run signoff/qpe_slice.toml --record` on the layout that commit `6e23b28` builds (run slice-rt-4 in `runs/index.rst`, record `runs/slice_rt4_top_rt5.rst`). Top figures come from the full `signoff run signoff/qpe_top.toml --record` on the layout that commit `ff7d03d` builds over the views of slice-rt-3 (run top-rt-4). Flat timing, with the port budgets measured as sign-off measures them since `9bcf2fc`, ran on the final data of slice-rt-3b and top-rt-4. The drop budget sum and the top's own checks are those of top-rt-4.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS with OCV, slice | WNS >= 0 | -16.2 ps (func, 16 endpoints), not met; +5,991.6 ps (shift) | slice-rt-4 |
| hold, slice, every mode and corner | >= 0 | -8.1 ps worst (shift, FF), not met; func +23.6 / +9.8 / -6.9 ps at SS / TT / FF | slice-rt-4 |
| clock slew at every tree pin, slice | <= 60 ps at TT | 41.5 ps | slice-rt-4 |
| port registers within 5% of the period of their mean, slice | <= 59.9 ps | 90.7 ps (SS, 13 of 3,314 over), not met | slice-rt-4 |
| setup at SS with OCV, top (slice-rt-3 views) | WNS >= 0 | +8.9 ps (func), +989.4 ps (shift) | top-rt-4 |
| hold, top, every mode and corner (slice-rt-3 views) | >= 0 | +6.7 ps worst (SS); +12.2 (TT), +10.1 (FF) | top-rt-4 |
| clock slew, top | <= 60 ps at TT | 43.6 ps | top-rt-4 |
| port registers within 5% of the period of their mean, top | <= 59.9 ps | 31.5 ps (SS) | top-rt-4 |
| flat timing of both levels (own check) | >= 0 | SS: setup -63.3 ps, hold -22.0 ps (func and shift), not met; FF: hold +2.1 ps, setup +338.6 ps (func) | `make flat-timing` on slice-rt-3b and top-rt-4 |
| no SLVT cell or library | none | none | `scripts/check_slvt.py` |
| RVT share per level | >= 30% | slice 96.0% (slice-rt-4), top 87.4% (top-rt-4) | `scripts/vt_mix.py` |
| ACK west to east | <= 10 cycles | 9 (context cached), 10 (context read from its bank) | bench run `latency` |
| events accepted per cycle | 1.0 | 1.0 (spread, one pair, two pairs of one bank) | bench runs `workload`, `rates` |
| events to one bank that miss the cache | >= 0.5 | 0.99 with the walker idle, 0.8705 with the walker busy; 0.4887 to 0.5055 over three seeds when every miss also writes back (`rates_writeback`, not in the sign-off lists) | bench runs `rates`, `rates_walker`, `rates_writeback` |
| posts accepted per db_clk cycle | 1.0 | 1.0 (spread, one pair); 0.92 credits per cycle for two pairs of one bank | bench runs `workload`, `rates` |
| flush of 1,024 records | <= 1,040 cycles | 1,032 (one pair, also with posts waiting), 1,033 (512 pairs of two) | bench run `flush` |
| slice utilization | 53% | 54.4% routed | slice-rt-4 |
| outline | 2:1, east-west | 501.58 x 250.79 um (slice 442.75 x 55.89 um) | `doc/plan.rst` |
| static IR drop per rail | <= 3% (1% slice, 2% top) | slice 0.67% (slice-rt-4); top 1.66% (VSS), 1.07% (VDD) and sums of 2.31% and 1.63% with the slice of slice-rt-3 (top-rt-4) | slice-rt-4, top-rt-4 |
| power at TT, workload run | - | slice 47.4 mW (37.9 mW of it in the SRAMs); top 207.7 mW with its four slices (top-rt-4) | slice-rt-4, top-rt-4 |
| DRC and LVS | clean | slice 0 beyond the stock markers and LVS clean (slice-rt-4); top 0 beyond the stock markers on 266 of 1,326 windows and LVS clean (top-rt-4) | slice-rt-4, top-rt-4 |
| coverage | >= 90% | slice 735 of 735 lines and 348 of 348 branches; top 961 of 961 and 424 of 424 on the current RTL | slice-rt-4; `signoff run --only` on the top at `c9f0489` |
| mutants caught | 85% of 30, 70% of 20 | slice 23 of 30 (not met) and 17 of 20; top 28 of 30 and 17 of 20 (top-rt-4), and passing on the current RTL | slice-rt-4, top-rt-4; `signoff run --only` on the top at `c9f0489` |
| cells per slice | about 22,000 | 31,973 synthesized (+45%), 38,860 placed with buffers and clock gates | slice-rt-4 |

## Closed and open

Closed:

- Specification (`doc/interface.rst`, `doc/plan.rst`), review table (`doc/design_review.rst`), integration notes.
- Murphi models of the pair protocol and of the slice pipeline (`make model`, outside CI), Python reference model with its tests.
- RTL of both levels, frozen at `b036375` and changed since in one place for a failing test: the context cache's victim proposal leaves out the way it proposed in the cycle before (`c2a9b9a`, for `rates_walker`). A self-checking testbench of fourteen runs, twelve of them in each sign-off list.
- The slice from RTL to GDS, with its signal pins on M4 only, an ECO stage that routes every signal net again, and hand-off views written one session a corner.
- The top from RTL to GDS on the views of slice-rt-3 (top-rt-4): trunk and column branches balanced against the slice's insertion, the M7 to M9 mesh, an ECO stage and a fix stage on the routed database. The floorplan now puts every slice pin on the top's tracks and checks it, so the route stage no longer extends them.
- Scan shift simulation on both levels' final netlists, the X check, the SLVT and Vt-mix checks, the floorplan checks and the drop budget sum, as run on slice-rt-3b and top-rt-4. On slice-rt-4 the slice's scan shift (four chains of 1,640 to 1,643 flops, SCAN SHIFT PASS), SLVT, floorplan (54.4%, pins W 359, E 134, S 1) and X checks pass.

Open:

- Slice timing: the ECO's full route of every signal net left setup at -16.2 ps (16 endpoints in the context cache), hold at -6.9 ps (func, FF, an SRAM address pin with little setup to spare) and -8.1 ps (shift, FF), 13 port registers up to 90.7 ps from their mean behind clock gates, and four post-queue data pins at 345.3 ps of slew. A fix stage that keeps setup and hold together is still to be written. A trial that swapped 310 cells to LVT met setup but left hold at -7.3 ps.
- Slice mutants: 23 of 30 (limit 26). Three survivors are equivalent at the ports, three change only rates or a contended latency that the interface does not bound, one was not reached (`doc/plan.rst`).
- `rates_writeback`: with every miss also writing a context back and the walker busy, events that miss one bank are accepted at 0.4887 to 0.5055 per cycle over three seeds, at the interface's one every two cycles. The run is in the testbench but in neither sign-off list, which are at their cap of twelve runs.
- Flat timing fails at SS on the data of slice-rt-3b and top-rt-4: setup -63.3 ps into the slices (rsp_valid into u_slice0, slice_reset_n into every slice, slice_post_data into the post queues) and hold -22.0 ps from the slices' drop_count into counter_word, in both modes. The shift-mode miss of 45.3 ps on scan_in[16] was the flat script's own: it counted the slices' registers into the mean clock arrival of the port budgets, which sign-off leaves out. The slice views carry no on-chip variation of the slice's input paths, take their checks at ideal input slew and give one clock-to-output delay. Views with slew and variation margins are built (`make VIEW_SLEW=120 VIEW_DERATE=0.05`), but a trial top on them stopped 112.6 ps short at global route on the slice reset, whose window at a slice pin is narrower than the spread of its one register's four branches. A reset register for each slice is the next step.
- Top on the slice of slice-rt-4: placement and the tree pass (WNS +6.7 ps after the tree), but global route ended with 97 gcell edges over capacity, at most 2 on any edge, in the west column between the error record's SRAM and the slices (x 12 to 33 um, y 82 to 108 um), where the slice inputs fan out to all four slices. The slices' pins are all on M4 now. With a layer adjustment of 0.20, which the flow now uses, global route ended without overflow (run top-rt-5b), but its repair left the slice reset 108.7 ps short at SS: the new slice needs about 30 ps more hold at `core_rst_n`, and hold buffers for the nearest slice sit on the trunk that all four slices share. A reset register next to each slice's pin would widen the window. The top's `macros` and `levels` checks, its sign-off and flat timing wait for this route.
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
