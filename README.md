# pecan-qpe

pecan-qpe is the queue-pair error-state and flush unit of one 800G scale-up port of an RDMA NIC. It serves 2,048 queue pairs, tracks their acknowledgements, retries and remote NAKs, moves a failed pair to ERROR and completes every posted work request exactly once, in posting order per pair, flushing a failed pair's list while the other pairs keep running. It is built on ASAP7 with LVT and RVT cells only, at 835 MHz, as four identical hardened slices (`qpe_slice`, 512 pairs and 1,024 records each) under a top (`qpe_top`) with the event decoder, the doorbell crossing FIFO, the error record and four completion lanes. The design holds 43 SRAM macros.

![Routed top with its four slices](doc/images/qpe_top_route.png)

The picture is the routed top (502 x 251 um, `make top-image`): the west and east columns hold the top's own logic and its SRAMs, and the four slices are stacked between them with 8.3 um channels. The routed slice is in `doc/images/qpe_slice_route.png` (`make slice-image`), and the unit maps of the placed levels are in `doc/images/qpe_*_place.png`.

**The design is not signed off.** The slice is routed to GDS, and its full `signoff run` passes every check except the mutant draw (22 of 30 caught, against 26). The top is routed to GDS on the slice's hand-off views and meets setup, hold, clock slew and port skew in both modes at every corner, but its sign-off run fails on one open net (the ECO's hold buffer into slice 1's `core_rst_n`), static IR drop (8.1% VDD, 11.9% VSS against 2%), one pin 0.2 ps over the slew limit, the slice abstract that the route stage extends at every pin, and the levels check, which wants a passing slice run. Every miss is listed in `signoff/pending`.

## Targets and results

Slice figures come from `signoff run signoff/qpe_slice.toml` on the layout that commit `508e123` builds (run slice-rt-2 in `runs/index.rst`, record `runs/slice_route_2.rst`). Bench figures come from the same run. Top figures come from `signoff run signoff/qpe_top.toml --only` (every layout check but `drc`) on the layout of commit `fc286ec` (run top-rt-2, record `runs/top_route_eco.rst`), with DRC from a separate `--only drc` run on the same layout. The top's bench, coverage and mutant figures come from the full run on the first ECO layout of the same routed database (run top-rt-2a).

| target | limit | measured | run |
|---|---|---|---|
| setup at SS with OCV, slice | WNS >= 0 | +2.5 ps (func), +6,005.7 ps (shift) | slice-rt-2 |
| hold, slice, every mode and corner | >= 0 | +0.6 ps worst (shift, FF); func +16.4 / +12.9 / +2.0 ps at SS / TT / FF | slice-rt-2 |
| clock slew at every tree pin, slice | <= 60 ps at TT | 44.8 ps | slice-rt-2 |
| port registers within 5% of the period of their mean, slice | <= 59.9 ps | 53.2 ps (SS), 39.6 (TT), 31.5 (FF) | slice-rt-2 |
| setup at SS with OCV, top | WNS >= 0 | +24.9 ps (func), +938 ps (shift) | top-rt-2 |
| hold, top, every mode and corner | >= 0 | +8.6 ps worst (SS); +21.5 (TT), +16.8 (FF) | top-rt-2 |
| clock slew, top | <= 60 ps at TT | 32.3 ps | top-rt-2 |
| port registers within 5% of the period of their mean, top | <= 59.9 ps | 24.8 ps (SS), 15.3 (TT), 15.2 (FF) | top-rt-2 |
| no SLVT cell or library | none | none | `scripts/check_slvt.py` |
| RVT share per level | >= 30% | slice 94.6%, top 86.5% | `scripts/vt_mix.py` |
| ACK west to east | <= 10 cycles | 9 (context cached), 10 (context read from its bank) | bench run `latency` |
| events accepted per cycle | 1.0 | 1.0 (spread, one pair, two pairs of one bank) | bench runs `workload`, `rates` |
| posts accepted per db_clk cycle | 1.0 | 1.0 (spread, one pair); 0.92 credits per cycle for two pairs of one bank | bench runs `workload`, `rates` |
| flush of 1,024 records | <= 1,040 cycles | 1,032 (one pair, also with posts waiting), 1,033 (512 pairs of two) | bench run `flush` |
| slice utilization | 53% | 54.2% routed | slice-rt-2 |
| outline | 2:1, east-west | 501.58 x 250.79 um (slice 442.96 x 55.89 um) | `doc/plan.rst` |
| channels between slices | <= 12 um | 8.29 um | `scripts/check_floorplan.py` |
| static IR drop per rail | <= 3% (1% slice, 2% top) | slice 0.65% (VSS), 0.56% (VDD); top 8.1% (VDD), 11.9% (VSS), not met | slice-rt-2 |
| power at TT, workload run | - | slice 47.2 mW (37.9 mW of it in the SRAMs); top 207.5 mW with its four slices | slice-rt-2 |
| DRC and LVS | clean | slice 0 beyond the stock markers, LVS clean; top DRC 0 beyond the stock markers (`--only drc`, 266 of 1,326 windows), LVS one open net | slice-rt-2, top-rt-2 |
| coverage | >= 90% | 100% of lines and branches (both levels' draws) | `signoff run ... --only coverage` |
| mutants caught | 85% of 30, 70% of 20 | slice 22 of 30 and 17 of 20; top 28 of 30 and 17 of 20 | slice-rt-2; top bench run |
| cells per slice | about 22,000 | 32,003 synthesized (+45%), 38,364 placed with buffers and clock gates | slice-rt-2 |

## Closed and open

Closed:

- Specification (`doc/interface.rst`, `doc/plan.rst`), review table (`doc/design_review.rst`), integration notes.
- Murphi models of the pair protocol and of the slice pipeline (`make model`, outside CI), Python reference model with its tests.
- RTL of both levels, frozen at `b036375`, and a self-checking testbench of twelve runs with 100% line and branch coverage.
- The slice from RTL to GDS: ports buffered at placement, clock gates cloned into ICGx5 groups of at most 16 registers within 20 um, the tree, global and detailed route, and an ECO stage on the routed database (Vt swaps, slew and hold buffers, reroute of the touched nets). Its sign-off run passes all checks but mutants.
- Slice hand-off views (`make slice-views`): LEF, Liberty at SS, TT and FF written one session a corner from an SDC without a driving cell, netlist, SPEF, GDS and SDC.
- Scan shift simulation on the final netlists of the sign-off runs: the slice's four chains (1,640 to 1,643 flops) and the top's 18 chains, the 16 through the slices included, carry the pattern (SCAN SHIFT PASS at both levels).
- The top from RTL to GDS on the slice's routed views: the trunk and column branches balanced against the slice's insertion, global route with setup, hold and slew margins, detailed route, an ECO stage on the routed database (column balance on extracted wires, Vt swaps, slew and hold buffers) and fill of both Vts. Setup, hold, clock slew and port skew pass sign-off in both modes at every corner.

Open:

- Top, one open net: the ECO put a hold buffer in front of slice 1's `core_rst_n` and moved the route stage's pin patch onto the new net, but the router's wire ends short of the pin (LVS opens, routing opens, parasitics). The slice reset also leaves almost no window: the slice view asks for 126 ps of hold at FF on `core_rst_n` while `slice_reset_n` launches 100 ps early for setup (-36.5 ps of hold at global route). Registering the reset at each slice edge would remove both.
- Top, slice pins: the route stage extends every slice pin 0.192 um out of the abstract, because the router stopped with DRT-0073 on pins inside the outline. The layout's abstract therefore differs from the hand-off LEF at 494 pins (`macros`), and the first GDS lost the patches until the final stage wrote them as special wires. The pins should be placed on the outline in the slice flow.
- Top, static IR drop of 8.1% (VDD) and 11.9% (VSS) against 2%, worst at the centre of the slices, which draw 204 mW of the top's 207.5 mW through their M6 pin shapes. The slice's own drop is 0.65%. The grid between the top's straps and the slices' pins needs more connections.
- Mutants: the slice's draw catches 22 of 30 (limit 26). Three survivors are equivalent at the ports, four change only timing or the order between pairs, one was not reached (`doc/plan.rst`).
- While the walker fills contexts in the same slice, events that miss one bank are accepted at 0.47 to 0.49 per cycle, under the one every two cycles of the interface. The bench measures that rate with the walker idle (0.566) and does not check this case.
- The slice ECO passes its hold margin through `sta::time_ui_sta`, which turns 10 ps into about zero, so the slice keeps only +0.6 ps of hold. The fix needs a new slice route.
- Flat timing (`scripts/flat_timing.tcl`, both levels' sign-off netlists and SPEF) stops at SS and FF in both modes before any path, because the open net has no parasitics. The static drop budget sum (`scripts/ir_budget.py`) fails with 8.68% (VDD) and 12.53% (VSS) against 3%.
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
| `make slice-final`, `make top-final` | back end of a level to GDS: clock tree, global route, detailed route, ECO, fill |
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
