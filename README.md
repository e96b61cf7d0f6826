# pecan-qpe

pecan-qpe is the queue-pair error-state and flush unit of one 800G scale-up port of an RDMA NIC. It serves 2,048 queue pairs, tracks their acknowledgements, retries and remote NAKs, moves a failed pair to ERROR and completes every posted work request exactly once, in posting order per pair, flushing a failed pair's list while the other pairs keep running. It is built on ASAP7 with LVT and RVT cells only, at 835 MHz, as four identical hardened slices (`qpe_slice`, 512 pairs and 1,024 records each) under a top (`qpe_top`) with the event decoder, the doorbell crossing FIFO, the error record and four completion lanes. The design holds 43 SRAM macros.

![Routed top with its four slices](doc/images/qpe_top_route.png)

The picture is the routed top (502 x 251 um, `make top-image`): the west and east columns hold the top's own logic and its SRAMs, and the four slices are stacked between them with 8.3 um channels. The routed slice is in `doc/images/qpe_slice_route.png` (`make slice-image`), and the unit maps of the placed levels are in `doc/images/qpe_*_place.png`.

**The design is not signed off.** Both levels are routed to GDS and have a full `signoff run`. The slice passes every layout, timing and equivalence check, but its bench run `rates_walker` fails on a rate that the interface states (0.4831 events per cycle against 0.5 while the walker is busy), and with it the gate-level runs of that test, coverage and mutants, which need every run to pass. The top's run is OPEN: 27 checks pass, among them setup, hold, clock slew, IR drop, DRC, LVS and routing, and the two open ones are the slice abstract that the route stage extends and the levels check, which wants a passing slice run. Flat timing across both levels fails at SS (setup -63.3 ps, hold -22.0 ps on paths between the top and the slices), which the slices' timing views do not show. Every miss is listed in `signoff/pending`.

## Targets and results

Slice figures come from `signoff run signoff/qpe_slice.toml` on the layout that commit `25ffdb3` builds (run slice-rt-3 in `runs/index.rst`, record `runs/top_route_3.rst`), whose bench was that of commit `6e1e38d`. The run of the same layout with the bench of `d315460` (slice-rt-3b) differs only in the bench, gatesim, coverage and mutant checks. Top figures come from the full `signoff run signoff/qpe_top.toml` on the layout that commit `ff7d03d` builds over the slice's views (run top-rt-4). Flat timing, the drop budget sum and the own checks ran on the final data of slice-rt-3b and top-rt-4.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS with OCV, slice | WNS >= 0 | +2.5 ps (func), +6,005.0 ps (shift) | slice-rt-3 |
| hold, slice, every mode and corner | >= 0 | +4.6 ps worst (shift, SS); func +16.4 / +13.6 / +9.7 ps at SS / TT / FF | slice-rt-3 |
| clock slew at every tree pin, slice | <= 60 ps at TT | 44.8 ps | slice-rt-3 |
| port registers within 5% of the period of their mean, slice | <= 59.9 ps | 53.2 ps (SS) | slice-rt-3 |
| setup at SS with OCV, top | WNS >= 0 | +8.9 ps (func), +989.4 ps (shift) | top-rt-4 |
| hold, top, every mode and corner | >= 0 | +6.7 ps worst (SS); +12.2 (TT), +10.1 (FF) | top-rt-4 |
| clock slew, top | <= 60 ps at TT | 43.6 ps | top-rt-4 |
| port registers within 5% of the period of their mean, top | <= 59.9 ps | 31.5 ps (SS) | top-rt-4 |
| flat timing of both levels (own check) | >= 0 | SS: setup -63.3 ps, hold -22.0 ps (func), -45.3 ps (shift), not met; FF: +2.1 ps hold, +319.9 ps setup | `make flat-timing` on slice-rt-3b and top-rt-4 |
| no SLVT cell or library | none | none | `scripts/check_slvt.py` |
| RVT share per level | >= 30% | slice 94.7%, top 87.4% | `scripts/vt_mix.py` |
| ACK west to east | <= 10 cycles | 9 (context cached), 10 (context read from its bank) | bench run `latency` |
| events accepted per cycle | 1.0 | 1.0 (spread, one pair, two pairs of one bank) | bench runs `workload`, `rates` |
| events to one bank that miss the cache | >= 0.5 | 0.566 with the walker idle; 0.4831 with the walker busy, not met | bench runs `rates`, `rates_walker` |
| posts accepted per db_clk cycle | 1.0 | 1.0 (spread, one pair); 0.92 credits per cycle for two pairs of one bank | bench runs `workload`, `rates` |
| flush of 1,024 records | <= 1,040 cycles | 1,032 (one pair, also with posts waiting), 1,033 (512 pairs of two) | bench run `flush` |
| slice utilization | 53% | 54.3% routed | slice-rt-3 |
| outline | 2:1, east-west | 501.58 x 250.79 um (slice 442.96 x 55.89 um) | `doc/plan.rst` |
| channels between slices | <= 12 um | 8.29 um | `scripts/check_floorplan.py` |
| static IR drop per rail | <= 3% (1% slice, 2% top) | slice 0.65% (VSS), 0.56% (VDD); top 1.66% (VSS), 1.07% (VDD); sums 2.31% and 1.63% (`scripts/ir_budget.py`) | slice-rt-3, top-rt-4 |
| power at TT, workload run | - | slice 47.3 mW (37.9 mW of it in the SRAMs); top 207.7 mW with its four slices | slice-rt-3, top-rt-4 |
| DRC and LVS | clean | both levels 0 beyond the stock markers (top 266 of 1,326 windows), LVS clean | slice-rt-3, top-rt-4 |
| coverage | >= 90% | top 100% of lines and branches; slice 100% with `rates_walker` left out, not measurable with it | top-rt-4; `doc/plan.rst` |
| mutants caught | 85% of 30, 70% of 20 | top 28 of 30 and 17 of 20; slice 24 of 30 and 17 of 20 with `rates_walker` left out, not met | top-rt-4; `doc/plan.rst` |
| cells per slice | about 22,000 | 32,003 synthesized (+45%), 38,950 placed with buffers and clock gates | slice-rt-3 |

## Closed and open

Closed:

- Specification (`doc/interface.rst`, `doc/plan.rst`), review table (`doc/design_review.rst`), integration notes.
- Murphi models of the pair protocol and of the slice pipeline (`make model`, outside CI), Python reference model with its tests.
- RTL of both levels, frozen at `b036375`, and a self-checking testbench of thirteen runs.
- The slice from RTL to GDS with an ECO stage on the routed database that keeps a 10 ps hold margin, and hand-off views written one session a corner. The abstract gives the supply straps as pieces between the top's M7 straps, so that the top's drop analysis draws the slice's current along them.
- The top from RTL to GDS on the slice's views: trunk and column branches balanced against the slice's insertion, a denser M7, M8 and M9 mesh, M5 straps over the top's SRAMs, no rows between the FIFO memories, global and detailed route, an ECO stage and a fix stage on the routed database. Its sign-off run passes every check but `macros` and `levels`.
- The static drop budget of both levels (`scripts/ir_budget.py`): 2.31% (VSS) and 1.63% (VDD) against 3%.
- Scan shift simulation on both levels' final netlists (SCAN SHIFT PASS), the X check, the SLVT and Vt-mix checks and the floorplan checks.

Open:

- Slice, `rates_walker`: with the walker clearing a backlog in the other bank, events that miss one bank are accepted at 0.4831 per cycle, under the one every two cycles of the interface. The walker's aged context fills take the bank. The fix is an RTL change to the fill priority, with a new slice layout. While the run fails, the slice's coverage and mutant checks cannot run.
- Slice mutants: 24 of 30 with `rates_walker` left out (limit 26). Three survivors are equivalent at the ports, two show only in the rate that `rates_walker` checks, one was not reached (`doc/plan.rst`).
- Flat timing fails at SS: top-to-slice setup paths miss by up to 63.3 ps, slice-to-top hold paths by up to 22.0 ps, and a top scan input path by 45.3 ps in shift mode, which sign-off passes at +6.7 ps. The slices' timing views carry no on-chip variation of the paths inside the slice, which is the likely cause of the crossing misses. The views should be written with the sign-off derates, and the top rebuilt on them. The scan input difference, on a path of the top alone, points to a difference between the flat script's port constraints and sign-off's, and is not explained yet.
- Top, slice pins: the route stage extends every slice pin 0.192 um out of the abstract, because M4 and M6 pins of the mirrored slices cannot both sit on the top's tracks. The layout's abstract therefore differs from the hand-off LEF at 494 pins (`macros`). Pins on one horizontal layer, or slices of one orientation, would remove the extension.
- `levels` stays open while the slice's run is not a pass.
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
