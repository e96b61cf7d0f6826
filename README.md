# pecan-qpe

pecan-qpe is the queue-pair error-state and flush unit of one 800G scale-up port of an RDMA NIC. It serves 2,048 queue pairs, tracks their acknowledgements, retries and remote NAKs, moves a failed pair to ERROR and completes every posted work request exactly once, in posting order per pair, flushing a failed pair's list while the other pairs keep running. It is built on ASAP7 with LVT and RVT cells only, at 835 MHz, as four identical hardened slices (`qpe_slice`, 512 pairs and 1,024 records each) under a top (`qpe_top`) with the event decoder, the doorbell crossing FIFO, the error record and four completion lanes. The design holds 43 SRAM macros.

![Routed top with its four slices](doc/images/qpe_top_route.png)

The picture is the routed top (502 x 251 um, `make top-image`): the west and east columns hold the top's own logic and its SRAMs, and the four slices are stacked between them with 8.3 um channels. The routed slice is in `doc/images/qpe_slice_route.png` (`make slice-image`), and the unit maps of the placed levels are in `doc/images/qpe_*_place.png`.

**The design is not signed off.** The slice is rebuilt on the current RTL (run slice-rt-5) and its full `signoff run` is OPEN: every bench run passes, with coverage of 100% of lines and branches, gate-level simulation, equivalence, DRC and LVS, and setup (-13.5 ps), hold (-1.2 ps), port skew, one slew pin and the mutant draw are open. The top of record is still run top-rt-6, built on the previous slice (slice-rt-4): its run says FAIL, on setup at the lane credit inputs (-119.1 ps), column skew (95.5 ps), 122 slew pins and two DRC markers. A top on slice-rt-5 stopped at global route with overflow, because the slice came out 0.59 um wider and the top's columns were already at their minimum width. Flat timing was last run on slice-rt-4b and top-rt-6 and fails. Every miss is listed in `signoff/pending`.

## Targets and results

Slice figures come from `signoff run signoff/qpe_slice.toml --record` on the layout that commit `a19f4d0` builds (later commits change the slice's floorplan and fix stage, and their layout is not yet built) (run slice-rt-5, record `runs/slice_rt5.rst`), and the slice's own checks ran on the same data. Top figures come from `signoff run signoff/qpe_top.toml --record` on the route stage's layout of commit `e90e3bd` over the views of slice-rt-4, taken through the final stage by hand (run top-rt-6, record `runs/top_rt6.rst`), with the own checks that need both levels and flat timing on slice-rt-4b and top-rt-6.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS with OCV, slice | WNS >= 0 | -13.5 ps (func, 2 endpoints), not met; +5,951.7 ps (shift); TT +259.8, FF +386.8 ps | slice-rt-5 |
| hold, slice, every mode and corner | >= 0 | -1.2 ps at FF (func and shift, 2 endpoints), not met; +12.5 (SS), +7.7 (TT) | slice-rt-5 |
| clock slew at every tree pin, slice | <= 60 ps at TT | 48.8 ps | slice-rt-5 |
| port registers within 5% of the period of their mean, slice | <= 59.9 ps | 74.3 ps at SS (2 of 3,313 over) and 62.4 ps at TT (1 over), not met | slice-rt-5 |
| data slew, slice | <= 320 ps | 620.1 ps at SS on one pin (a slew buffer on a tie-low net), not met | slice-rt-5 |
| setup at SS with OCV, top | WNS >= 0 | -119.1 ps (func, 4 credit inputs), not met; +935.1 ps (shift); TT +128.6, FF +260.2 ps | top-rt-6 |
| hold, top, every mode and corner | >= 0 | +0.4 ps worst (FF); +25.4 (SS), +14.6 (TT) | top-rt-6 |
| clock slew, top | <= 60 ps at TT | 35.7 ps | top-rt-6 |
| port registers within 5% of the period of their mean, top | <= 59.9 ps | 95.5 ps at SS (516 of 568 over), not met; 50.9 (TT), 27.6 (FF) | top-rt-6 |
| data slew, top | <= 320 ps | 418.5 ps, 122 pins over at SS, not met | top-rt-6 |
| flat timing of both levels (own check) | >= 0 | SS: setup -119.1 ps (credit inputs) and -97.6 ps (rsp_valid into slice 0), hold -2.9 ps (drop_count into counter_word); FF: hold -6.9 ps (inside each slice); func and shift alike, not met | `make flat-timing` on slice-rt-4b and top-rt-6 |
| no SLVT cell or library | none | none | `scripts/check_slvt.py` on slice-rt-5, and on slice-rt-4 with top-rt-6 |
| RVT share per level | >= 30% | slice 94.3% (slice-rt-5), top 88.5% (top-rt-6) | `scripts/vt_mix.py` |
| ACK west to east | <= 10 cycles | 10 (context cached and context read from its bank) | bench run `latency` |
| events accepted per cycle | 1.0 | 1.0 (spread, one pair, two pairs of one bank) | bench runs `workload`, `rates` |
| events to one bank that miss the cache | >= 0.5 | 0.99 with the walker idle, 0.8797 with the walker busy, 0.5318 with the walker busy and a write-back for every miss; 0.4365 to 0.4480 with the misses in the walker's own bank (second backlog of `rates`, completion checked only), not met there | bench runs `rates`, `rates_walker` (slice-rt-5), `rates_writeback` |
| posts accepted per db_clk cycle | 1.0 | 1.0 (spread, one pair); 0.92 credits per cycle for two pairs of one bank | bench runs `workload`, `rates` |
| flush of 1,024 records | <= 1,040 cycles | 1,032 (one pair, also with posts waiting), 1,033 (512 pairs of two) | bench run `flush` |
| slice utilization | 53% | 54.3% routed | slice-rt-5 |
| outline | 2:1, east-west | 501.58 x 250.79 um (slice 442.75 x 55.89 um at the freeze; slice-rt-5 is 443.34 um wide, see Open) | `doc/plan.rst` |
| static IR drop per rail | <= 3% (1% slice, 2% top) | slice 0.76% (VSS), 0.67% (VDD) (slice-rt-5); top 1.65% (VSS), 1.14% (VDD) (top-rt-6) | slice-rt-5, top-rt-6 |
| power at TT, workload run | - | slice 47.2 mW (37.9 mW of it in the SRAMs); top 208.2 mW with its four slices of slice-rt-4 | slice-rt-5, top-rt-6 |
| DRC and LVS | clean | slice 0 beyond the stock markers on 54 of 270 windows and LVS clean (slice-rt-5); top 2 markers (M5.AUX.3 at a slice clock pin) on 266 of 1,326 windows and LVS clean (top-rt-6) | slice-rt-5, top-rt-6 |
| coverage | >= 90% | slice 100% of lines and of branches (slice-rt-5); top 961 of 961 lines and 424 of 424 branches | slice-rt-5, bench at `7c86a81` |
| mutants caught | 85% of 30, 70% of 20 | slice 24 of 30 (not met) and 18 of 20; top 28 of 30 and 17 of 20 | slice-rt-5, top-rt-6 |
| cells per slice | about 22,000 | 32,255 synthesized (+47%), 38,994 placed with buffers and clock gates | slice-rt-5 |

## Closed and open

Closed:

- Specification (`doc/interface.rst`, `doc/plan.rst`), review table (`doc/design_review.rst`), integration notes.
- Murphi models of the pair protocol and of the slice pipeline (`make model`, outside CI), Python reference model with its tests.
- RTL of both levels, frozen at `b036375` and changed since in three places, each for a report: the context cache's victim proposal leaves out the way it proposed in the cycle before (`c2a9b9a`, for the failing `rates_walker`), each slice takes its reset from a register of its own (`83deaf8`, for the slice reset's 108.7 ps miss in top-rt-5b), and the fill arbiter passes over a client whose bank is writing back (`50f327e`, for the failing `rates_writeback`). A self-checking testbench of fifteen runs, twelve of them in each sign-off list; `rates_walker` now also checks the event rate with a write-back for every miss.
- The slice from RTL to GDS (slice-rt-5): signal pins on M4 only, the clock pin drawn as the 24 nm M5 wire, an ECO stage and a fix stage that each route every signal net again, and hand-off views written one session a corner.
- The top from RTL to GDS on the views of slice-rt-4 (top-rt-6): trunk and column branches balanced against the slice's insertion, a lead of 40 ps for each slice reset register, the M7 to M9 mesh, and every slice pin on the top's tracks.
- Scan shift simulation, the X check, the SLVT and Vt-mix checks and the floorplan check pass on slice-rt-5, and on slice-rt-4 with top-rt-6 for the top.

Open:

- Top on slice-rt-5: not built. The slice floorplan sizes the slice from its synthesized area, so the RTL change of `50f327e` made it 0.59 um wider (443.34 um). The top's outline is fixed, and its columns were already within 0.1 um of their minimum, so the west column lost 0.42 um. The slice's pins also moved with its new placement. The top's global route then kept overflow at layer adjustments of 0.20 and 0.15, vertical, in the west column at the bottom of the error record SRAM and beside slice 1's west pins (1,498 edges after two extra iterations at 0.15; 776 with routability-driven placement). Since `8000fbc` the slice floorplan keeps the frozen width (442.746 um), and that slice reaches global route with no overflow and WNS -8.3 ps (run slice-grt-6); it still has to be routed and signed off, and the top built on it.
- Top timing: the ECO now reads the port budgets again after the column balance and takes surplus hold buffers of the tree stage off paths that miss setup. In scratch on top-rt-6's route database it removed 13 such buffers and read WNS +14.4 ps before routing, where the earlier ECO's layout read -49.7 ps on the credit inputs at the final stage (`runs/slice_rt5.rst`). The top's fix stage now swaps cells to LVT for setup and chooses its hold cell by the setup left. Both stages route every signal net again, and neither has run through detailed routing on current data, so the top's port skew (95.5 ps), credit-input setup (-119.1 ps) and 122 slew pins (top-rt-6) stay open.
- Slice timing: the fix stage met setup and hold before its route, and its route of every signal net left setup at -13.5 ps and hold at -1.2 ps on two endpoints each. A route of the new cells' nets alone, which would keep the repair, stopped on DRT-1231 at SE pins of untouched flops three times in a row. The fix stage also buffered a tie-low net of 84 loads, whose output now reaches 620.1 ps of slew. Two port registers of a gated record buffer remain up to 74.3 ps from the mean.
- Slice mutants: 24 of 30 (limit 26). Three survivors are equivalent at the ports, one changes only a contended latency, one only event rates in traffic where the design itself is under 0.5, and one was not reached (`doc/plan.rst`).
- Event rate in the walker's own bank: with the misses and a written-back context in the bank that the walker's backlog uses, the design accepts 0.4365 to 0.4480 events per cycle, with the bank busy in 99.5% of cycles. Whether the interface bounds that traffic is open.
- Flat timing on slice-rt-4b and top-rt-6: beside the top's credit inputs, `rsp_valid` into slice 0 misses setup by 97.6 ps at SS where the slice view gives it 98 ps more, and the slices' `drop_count` into `counter_word` misses hold by 2.9 ps at SS. The slice views carry no on-chip variation of the slice's input paths and take their checks at ideal input slew. Views with slew and variation margins are built (`make VIEW_SLEW=120 VIEW_DERATE=0.05`), and a top on them is still to be tried.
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
