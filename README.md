# pecan-qpe

pecan-qpe is the queue-pair error-state and flush unit of one 800G scale-up port of an RDMA NIC. It serves 2,048 queue pairs, tracks their acknowledgements, retries and remote NAKs, moves a failed pair to ERROR and completes every posted work request exactly once, in posting order per pair, flushing a failed pair's list while the other pairs keep running. It is built on ASAP7 with LVT and RVT cells only, at 835 MHz, as four identical hardened slices (`qpe_slice`, 512 pairs and 1,024 records each) under a top (`qpe_top`) with the event decoder, the doorbell crossing FIFO, the error record and four completion lanes. The design holds 43 SRAM macros.

![Routed top with its four slices](doc/images/qpe_top_route.png)

The routed top is 501.58 x 250.79 um (`make top-image`). Its west and east columns hold the top's own logic and SRAMs, and the four slices are stacked between them with 8.3 um channels. The routed slice is in `doc/images/qpe_slice_route.png`.

**Release 1.0** is commit e321a3d. Both levels of that release are signed off: one `make signoff` on a fresh clone with an empty build folder (run rb-2, `runs/rb2.rst`) gave SIGNOFF PASS with the release bars at `qpe_slice` and `qpe_top`, and every own check passed.

**Main is not signed off.** Its slice RTL repairs faults of release 1.0, widens post ingress's forwarding, limits the walker's pairs taken straight from events (ff2547f, 62b4288) and passes over a pending-map group whose pick found only pairs that the walker holds (2731182). Both levels are laid out on that RTL in run rb-6 (`runs/rb6.rst`) and read SIGNOFF OPEN with `--record`: the slice only on its mutant draw, the top only on *levels*. Every own check passes except flat timing, which fails by 19.2 ps at SS on `rsp_valid` into `u_slice0`'s `rsp_ready` register. See *Since release 1.0* below. The table under *Targets and results* is release 1.0's.

## Since release 1.0

- The walker serves the pending pairs of each slice in turn, and between two of those picks it takes at most one pair straight from an event, so pairs that take events no longer keep the pending pairs waiting.
- On lane 0, `rsp_ready` stays low after a response while completions wait, until one has been sent, so responses and completions share the lane at any credit count.
- A pair that the walker holds, and that its own events keep pending, no longer stops the pending map's round, so its turn ends at 64 records when another pair waits.
- Post ingress keeps the link words of the last eight published posts, so posts to up to four pairs of one slice are taken at one per `db_clk` cycle.
- The bench has a check for each (`races_order`, `races_events`, `rates`), each seen to fail on the RTL before its repair, and the interface states the repaired rules.

| item (main) | limit | measured |
|---|---|---|
| posts accepted per `db_clk` cycle | 1.0 | 1.0 spread, one pair, 2 and 4 pairs of one slice; **missed**: 0.8709 (8 pairs of one slice), 0.6549 (64 pairs), 0.6300 (32 failed pairs) (bench run `rates`) |
| events accepted per `core_clk` cycle | 1.0 | 1.0 spread and one pair; **missed**: 0.9573 (8 pairs of one slice), 0.7210 (64 pairs); one every two cycles for pairs of one context bank that miss the cache, as the interface states |
| mutants caught, slice | 85% of 30, 70% of 20 | **missed**: 25 of 30 (survivors 2, 13, 14, 15, 26), 20 of 20 |
| mutants caught, top | 85% of 30, 70% of 20 | 28 of 30, 17 of 20 |
| coverage, lines and branches | >= 90% | top list 995 of 995 and 430 of 430, slice list 769 of 769 and 354 of 354 |
| flush of 1,024 records | <= 1,040 cycles | 1,032; 1,033 for 512 pairs of two; **missed** with a post in every `db_clk` cycle to the 512 pairs being flushed: 4,488 cycles with 846 posts flushed beside (1,886 at one completion per cycle) |
| ACK west to east | <= 10 cycles | 10 |
| slice layout (slice-rb-6) | sign-off | SIGNOFF OPEN, 27 checks passing, only the mutant draw open; setup +9.6 ps at SS, hold +5.1 ps (FF), port skew 47.0 ps, IR 0.87% (VDD), 47.8 mW, 24,745 um2; scan shift and floorplan checks pass |
| top layout (top-rb-6) | sign-off | SIGNOFF OPEN, 28 checks passing, only *levels* open; setup +33.2 ps at SS, hold +13.9 ps (FF), port skew 25.5 ps, IR 1.09% (VDD) and 1.62% (VSS), 209.9 mW with its four slices, DRC and LVS clean; scan shift, X check, views, SLVT, Vt mix, floorplan and drop budget (1.954% and 2.353%) pass |
| flat timing of both levels (own check) | >= 0 | **missed** at SS: func -19.2 / +9.0 ps (setup / hold), shift +934.5 / +9.0 ps; FF: func +348.8 / +5.1 ps, shift +1,077.3 / +6.6 ps |

The bench, mutant and coverage rows come from `signoff run --only bench,coverage,mutants` at 22df02f on each level. The slice's layout row comes from `make signoff-slice RECORD=1` at 399f293, and the top's and the flat timing rows from `make signoff-top RECORD=1` at da9f413, both in run rb-6 and each with its own checks. `signoff/pending` lists the slice's mutant draw, the few-pair rates and the short-list flush under posts to its own pairs.

## Targets and results

These are release 1.0's figures. Every figure comes from run rb-2, whose slice half ran at 316709c and top half at 4c7eea2: `signoff run --release` on the slice (slice-rb-2) and on the top (top-rb-2), and the own checks of `make signoff`. Its layouts are byte-identical to those of runs slice-rt-8 and top-rt-12, and its figures equal theirs.

| target | limit | measured |
|---|---|---|
| setup at SS with OCV, slice | WNS >= 0 | +9.8 ps (func), +6,051.2 ps (shift); TT +234.7 ps, FF +335.9 ps |
| hold, slice, every mode and corner | >= 0 | +8.2 ps worst (FF); TT +11.8 ps, SS +9.2 ps |
| setup at SS with OCV, top | WNS >= 0 | +38.3 ps (func), +985.1 ps (shift); TT +241.4 ps, FF +335.6 ps |
| hold, top, every mode and corner | >= 0 | +12.7 ps worst (FF); TT +26.9 ps, SS +36.7 ps |
| flat timing of both levels (own check) | >= 0 | SS: func +9.8 / +5.7 ps (setup / hold), shift +985.1 / +9.9 ps; FF: func +335.6 / +8.2 ps, shift +1,098.0 / +8.2 ps |
| clock slew at every tree pin | <= 60 ps at TT | slice 56.3 ps, top 42.6 ps |
| port registers within 5% of the period of their mean | <= 59.9 ps | slice 50.1 ps, top 41.8 ps (SS) |
| no SLVT cell or library | none | none (`scripts/check_slvt.py`) |
| RVT share per level | >= 30% | slice 94.8% of 39,213 cells, top 85.7% of 12,145 (`scripts/vt_mix.py`) |
| ACK west to east, uncontended | <= 10 cycles | 10 at most, also with the context read from its bank (`ack_latency_cycles`, `ack_latency_cold_cycles`) (bench run `latency`) |
| events and posts accepted per cycle | 1.0 | 1.0 and 1.0 for spread traffic and one pair (bench runs `workload`, `rates`); missed for a few pairs of one slice (0.9355 to 0.6331 posts per `db_clk` cycle for 2 to 64 pairs, `doc/release.rst`) |
| flush of 1,024 records | <= 1,040 cycles | 1,032; 1,033 for 512 pairs of two (bench run `flush`) |
| slice utilization | 53%, judged at placement within 2 points | 52.2% placed; 54.5% routed (`scripts/check_floorplan.py`) |
| outline | 2:1, east-west; die area <= 125,800 um2 (top), <= 24,750 um2 (slice) | 501.58 x 250.79 um (125,789 um2); slice 442.75 x 55.89 um (24,745 um2) |
| static IR drop per rail | <= 3% (1% slice, 2% top) | slice 0.52% (VDD), 0.59% (VSS); top 1.20% (VDD), 1.62% (VSS); sums 1.72% and 2.21% (`scripts/ir_budget.py`) |
| power at TT, workload run | - | slice 47.3 mW, top 207.8 mW with its four slices (SRAM power estimated) |
| DRC and LVS | clean | slice 0 and top 0 beyond the stock markers; LVS clean at both levels |
| coverage | >= 90% | 100% of lines and of branches at both levels |
| mutants caught | 85% of 30, 70% of 20 | slice 26 of 30 and 18 of 20; top 28 of 30 and 17 of 20 |
| scan shift through all 18 chains (own check) | pass | pass, with the reset pins held low and held high |

SRAM timing rests on typical-only views with a 10% derate, and SRAM power on the stated macro powers, so those parts of the figures are estimates. The kit has no antenna rules.

## Open

- The slice's mutant draw catches 25 of 30 against 26, so the slice and, through *levels*, the top read SIGNOFF OPEN. Survivors 13, 14 and 15 are equivalent at the ports, and 2 and 26 change only timing that the interface does not bound (`doc/plan.rst`, *Coverage and mutants*). Mutant 3, which the pending map's change of 2731182 let through the old bench, is caught by a check added for it. The traffic in `pool` that catches 24 and 101 meets its race at cycles found in scratch runs, and no check confirms that the race is reached.
- Posts to more than four pairs of one slice and events to many pairs of one slice fall short of one per cycle (table above, `signoff/pending`).
- Flat timing of top-rb-6 fails at SS in the functional mode by 19.2 ps, from the top's `rsp_valid` register through the hold buffer `hold4574` and the inverter `_5327_` into `u_slice0`'s `rsp_ready` register. The top's swap pass read the path on the views' setup twins at +9.9 ps. Every top-side cell of the path is LVT already, so the repair needs a wire change (the hold buffer out, or the inverter upsized) as a scripted stage after `8_fix5`, and a new sign-off; neither has been made (`runs/rb6.rst`).
- Between two picks of the pending map the walker takes one event's pair straight in, so a pending pair waits for one turn of each other pending pair and one turn of an event's pair beside each (the interface's bound). The stricter bound of one turn of each other pending pair, with no pair from events while the map holds one, took the short-list flush to 1,538 cycles (`doc/plan.rst`, *Walker*).
- A short-list flush with a post in every `db_clk` cycle to its own pairs takes 4,488 cycles, against 1,886 at one completion per cycle (`signoff/pending`).
- No release run has been made on main: `--release` is refused while `signoff/pending` has rows.
- Release 1.0's open items stand for its layout: thin flat margins at SS, the top's sign-off reading the plain slice views, the west column's routing margin, the view gaps of `doc/integration.rst` and no spare cells (`doc/release.rst`).
- The full build takes about 9 hours (`runs/rb2.rst`). In run rb-6 the top took 5 h 03 min from its detailed route to GDS at 12 threads (the detailed route 2 h 16 min, the ECO and three fix passes 2 h 43 min), and the slice 2 h 23 min from synthesis to its views at 8 threads.

## Using it

The tools the project needs are the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3 with pytest, and Rumur for the protocol models. The ASAP7 platform is read from `/opt/orfs/flow/platforms/asap7` and copied at build time without its SLVT views.

The test command, which `.ci/run` calls, is:

    make ci

It synthesizes the slice and takes it through global placement with its checks, runs the testbench with coverage and mutants under `signoff run --only`, runs `signoff run --early` on both levels and the reference model's tests. It takes about 20 minutes on 15 cores.

| target | what it does |
|---|---|
| `make signoff` | both levels to GDS, hand-off views, `signoff run --release` at both levels and the own checks; `make signoff-slice`, `signoff-top` and `signoff-report` are its three parts, and `RECORD=1` makes record runs instead |
| `make handoff` | the hand-off folders of both levels with their manifests (`RUN_NAME=` names the run) |
| `make slice-place`, `make top-place` | synthesis, floorplan, power grid and placement of a level |
| `make slice-final`, `make top-final` | back end of a level to GDS |
| `make flat-timing`, `make clock-report` | flat timing and clock insertion of both levels, on the sign-off runs' netlists and parasitics |
| `make slice-image`, `make top-image`, `make doc-images` | pictures of the routed and placed levels |
| `make model` | both Murphi models (about 6 minutes) |

Every stage writes a database under `build/` and is redone only when the content of its inputs changes, so a stopped `make signoff` resumes from the last finished stage. At 8 threads (12 for the top's back end) the full run takes about 9 hours (`runs/rb2.rst`). Detailed routing of the slice peaks at about 18 GB, so two levels should not route side by side on a 48 GB machine. `build/` is not kept in the repository.

| folder | contents |
|---|---|
| `rtl/` | RTL: `slice/`, `top/`, `lib/` (SRAM, clock gate and synchronizer wrappers), `models/` (simulation models of the macros) |
| `tb/` | the testbench |
| `model/` | Murphi models and the Python reference model |
| `constraints/` | SDC of each level and mode |
| `flow/` | Yosys and OpenROAD stage scripts |
| `scripts/` | platform copy, stamps and the own checks |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | specification, plan, review table, integration notes, release notes |
| `runs/` | run table and run records |
| `tests/` | reference-model tests, test cases and the X check bench |
