# Shetland-TLR

Shetland-TLR is the binning tiler of the GPU. It takes one triangle setup record every two cycles on its west edge, clamps each bounding box to the scissor, walks it in 256-pixel macro-tiles and tests the three edges of every macro-tile against its 256 bins of 16x16 pixels in one of 16 hardened lane tiles. The east end puts the masks back into primitive order and sends one 280-bit coverage record per cycle out of the east edge. The block is hardened on ASAP7 at 1.06 GHz (943 ps) with OpenROAD-flow-scripts, as one top level (`tiler`) around 16 copies of the lane tile (`lane_tile`) and eleven SRAMs.

![Routed top level, run top-e01: 816 x 236.5 um, the 16 lane tiles in two rows, the setup store SRAMs in the west end, the mask and tag banks in the east end, and the clock nets (trunks along the channels)](runs/top_route_e01.png)

The block is **not signed off**. The lane tile is signed off: `signoff run` gives SIGNOFF PASS on tile-r04 and on the tile rebuilt this session from an empty build folder. The latest top level, top-e01, built from commit `a612e10` (main's flow since then; later commits change documents, pictures and the tile's timing models), rebuilds the top's clock distribution for latency (run record "Top level: a clock distribution built for latency"). It routes with 0 router violations, and `signoff run` on it gives SIGNOFF FAIL on slack, clocks and electrical, with lvs and parasitics open only on their 'tool:' rows; 24 checks pass, among them routing, drc, IR drop, power, equivalence, gate-level simulation and the function checks (figures below and in `signoff/pending`). Against top-d11: the tile pins went from 549.1 to 390.8 ps, the latest flop from 816.9 to 665.3 ps, the `axi_clk` registers from 645.2 to 377.8 ps, setup at SS from -170 to -86.6 ps (no input port among the misses), port skew at SS from 63 to 52 ps, clock slew now passes, and the 14 router violations at the west edge are gone; hold got worse (-86 ps at FF, against -26 ps), since the east strip's trees came out about 100 ps later than the tree step estimated.

## Targets and results

Each figure names the run that gave it (records in [runs/](runs/)). `tile-r04` was built and signed off from commit `ad69a2e`, `top-c08` from commit `f630b1c`, `top-d01` from commit `28aee7e`, `top-d02` from commit `86ca3e4` (on top-d01's placement), `top-d03` from commit `73c13ae`, `top-d04` from commit `75705d9`, `top-d06` from commit `e5f0a2b` and `top-d07` from commit `9c9c6ee` (both on top-d04's placement), `top-d09` from commit `0ef4537` (branch `top-d09`, on top-d07's placement), `top-d10` from commit `a0717e2` (branch `top-d10`, on top-d07's placement, to global route), `top-d11` from commit `0ba34b2` (branch `top-d11`, merged into main as `bbeb2c9`), `top-e01` from commit `a612e10` (its tree step, global route and route in main's build), `make signoff` from a clean clone of `03efa6d`, `bench-03` ran on commit `6ed7bff` and `bench-04` on commit `51a94f2`. Tile figures are from `signoff run` at SS, TT and FF with extracted parasitics; top figures are from its sign-off run unless marked as estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core period | 943 ps | signed off at 943 ps in the tile; the top misses it (below) | tile-r04, top-e01 |
| Lane tile setup slack, SS / TT / FF | at least 0 | +41.6 / +204.3 / +227.4 ps, both modes | tile-r04 |
| Lane tile hold slack, SS / TT / FF | at least 0 | +23.9 / +14.7 / +4.5 ps, both modes | tile-r04 |
| Tile insertion delay | at most 200 ps | 197.1 ps at the latest register, 170.1 ps mean (SS) | tile-r04, `make tile-clock-report` |
| Tile skew | at most 80 ps | 38.5 ps | tile-r04, `make tile-clock-report` |
| Tile edge registers | west early, east late, within 30 ps of the mean | west -3.4 ps, east +22.2 ps | tile-r04, `make tile-clock-report` |
| Tile static IR drop | the tile's 0.5% share of 2% | 0.26% VDD, 0.25% VSS | tile-r04 |
| Tile DRC, LVS, router violations | none | 0, clean, 0 | tile-r04 |
| SLVT share | at most 28% of cells | 6.5% in the tile, 0% in the top | tile-r04, top-e01 |
| Top setup slack, SS / TT / FF | at least 0 | -86.6 ps / met / met (180 endpoints at SS, 2.6 ns in all: the dispatcher's edge products from the setup store, no input port); output setup at the scan outputs -0.1 ps at SS; top-d11: -170 ps (310 endpoints, `in_data` into the intake) | top-e01, top-d11 |
| Top hold slack, SS / TT / FF | at least 0 | -23 / -52 / -86 ps (192, 1,018 and 2,151 endpoints: tile outputs into the reorder's landing registers, and the reorder's write buffers into the mask banks at FF); shift mode the same, with 39 AXI outputs up to -96 ps; top-d11: -20 / -18 / -26 ps | top-e01, top-d11 |
| Top port skew at `clk` | 5% of the period, 47 ps | 52.3 / 62.6 / 67.3 ps at SS / TT / FF (4 of 676 registers over, the credit pipe's first stage); top-d11: 63 / 49 ps / met | top-e01, top-d11 |
| Top static IR drop | the top's 1.5% share of 2% | VDD 1.11%, VSS 1.13% | top-e01 |
| Top insertion to tile pins, spread | 395 ps, 15 ps | 390.8 ps, 17.8 ps (the rows 11 to 14 ps apart); top-d11: 549.1 ps, 37.9 ps | top-e01, `make tiler-clock-report` |
| Top insertion to any flop, skew, divided clock | 595 ps, 100 ps, 420 ps | 665.3 ps, 133.6 ps (the `clk` tree without the branch matched to `axi_clk`), 377.8 ps; top-d11: 816.9 ps, 186.1 ps, 645.2 ps | top-e01, `make tiler-clock-report` |
| Top routing | no violations | 0 router violations, 0 global-route overflow, routing passes; top-d11: 14 violations (7 shorts) at the west edge | top-e01, top-d11 |
| Top utilization | | 77.4% of the core, macros included; 50,831 standard cells; die 816.0 x 236.5 um, 192,999 um2 (goal at most 197,000) | top-e01 |
| Tile models against flat timing | within 10 ps on every tile-boundary path | on top-e01 with the models it was built on: up to +62.0 ps setup and +41.4 ps hold at SS (120 of 122 pin groups over); with the models as now written: FF within 10 ps on all 122 groups (largest +9.8 ps), SS within 10 ps on every job, result and control group, and up to 15.9 ps on the scan groups' hold (28 of 122 over) | top-e01, `make flat-timing` (exploratory for the new models) |
| Sustained throughput | at least 990 records per 1000 cycles | 999.4 | bench-03 (`+test=workload`) |
| Mutants | 26 of 30, 14 of 20 in control | top 28 of 30 and 16 of 20, tile 30 of 30 and 20 of 20 | bench-04, tile-r04 |
| Line and branch coverage | at least 90% | 100% and 100% at both levels | bench-03, tile-r04 |
| Lane tile cells | planned 24,000, ceiling 48,000 | 35,581 placed (without fill and taps), 30,940 after synthesis | tile-r04 |
| Top's own cells | planned 14,000, ceiling 28,000 | 34,157 after synthesis with the counters' sums kept (over the ceiling); 33,842 before | top-d11, top-p05 |
| Tile outline | 1.3:1, 57% | 79.056 x 102.600 um, 1.298, 63.2% after routing | tile-r04 |
| Lanes and total cells | `LANES` 12 to 16, about 400,000 cells | 16 lanes, about 526,000 cells | lane_count |

## Status

RTL freeze: the RTL is frozen as of commit `dc07a4d`, declared at commit `2787256`. One change has been made since, with its reason from the sign-off reports: commit `4cfc9d6` keeps the counters' sums as nets of their own (doc/plan.rst, "RTL freeze").

Closed:

- The specification, plan, interface specification, integration notes, verification guide and review table are in [doc/](doc/), and every review finding names the test or run that covers it. The top's new clock plan was reviewed before it was routed (13 findings, doc/design_review.rst, "Clock plan review").
- The RTL is complete at full size with 16 lanes. The bench passes all 12 runs, among them each reset case that the requirements name (doc/verification.rst); coverage is 100% of lines and branches at both levels; CI runs the bench, mutants and coverage, and shows the bench rejecting an `in_ready` one cycle late at a full store and a core reset one cycle short.
- The lane tile is signed off: SIGNOFF PASS (28 checks) on tile-r04 and on the tile rebuilt this session; `make tile-clock-report` meets its five targets.
- The views of both levels (GDS, LEF, Liberty at SS, TT and FF written one corner a session, netlist, SPEF for each sign-off corner, SDC for each mode, pin order) are written by `make tile-views` and `make tiler-views`, and each kind is read back by a short check that rejects its bad input (`make tile-lef-check` and the rest).
- The tile's Liberty models now carry an early clock-to-output twin for hold, the tile's own derates on their checks, and tables over the clock and input transitions: in a harness of three abutting routed tiles they agree with flat timing within 3.0 ps at SS and FF, where the models as written before were optimistic by up to 38.6 ps (run record "Lane tile: timing models against flat timing", `make tile-flat-timing`).
- The top's floorplan is held to its targets in CI (`make tiler-check`: tiles R0 and abutted, channels 9.672 to 9.768 um, SRAM orientation and pin sides, port sides, signal layers M2 to M7, power on M8 and M9) and rejects a mirrored tile.
- Top-e01 routes with 0 router violations; routing, IR drop, power, equivalence, gate-level simulation, corners, constraints, SDC, exceptions, macros and the function checks pass in its sign-off. Clock slew passes, where top-d11 had 7 pins over.
- The scan shift passes on all 20 chains of every routed top, top-e01 included (`make tiler-scan`).
- `make four-state`, `make tiler-well-taps` and `make tiler-abutting-nets` pass on top-e01 and reject their bad inputs. The last two stand in for the two 'tool:' rows below.

Open (each in `signoff/pending` with its figure):

- Top sign-off on top-e01: setup at SS -86.6 ps on the dispatcher's edge products (internal paths, no intake input among the 180); hold -23 / -52 / -86 ps at SS / TT / FF, at the east boundary (tile outputs into the reorder's landing registers) and, at FF, the reorder's write buffers into the mask banks, since the east strip's trees came out about 100 ps later than the tree step estimated; 39 AXI outputs miss hold by up to 96 ps in the shift mode, since the `axi_clk` registers now stand about 200 ps before the `clk` port registers; port skew 52 ps at SS (4 of 676 registers); slew 0.347 ns against 0.32 on 4 pins of a tag pipe hop.
- Top clock targets: 3 of 9 missed (tile pin spread 17.8 ps, any flop 665.3 ps, skew 133.6 ps). The horizontal trunk stages came out 5 to 8 ps a stage later than estimated, and the vertical runs, on M5 since the global route's M7 could not hold them in the east strip, up to about 100 ps later. Next: calibrate the estimate to this route, keep the east roots' delay stages off long vertical runs, and give the middle channel's western pipe registers roots of their own (they are the latest at the tree step).
- Flat timing on top-e01: with the tile's models that it was built on, the models are optimistic by up to 62.0 ps on setup and 41.4 ps on hold at SS. With the models as now written, timed on the same top by hand, FF agrees within 10 ps on all 122 pin groups, and SS on every job, result and control group, but the scan inputs' and outputs' hold differs by up to 15.9 ps on 28 groups; the tile's views and the top have not been rebuilt on the new models yet.
- The hold repair on the routed database is not a flow stage yet, and the cause of the earlier attempts' full reroutes was not looked into this session, since the routed database came at its end.
- Two rows start with 'tool:': lvs counts every n-well inside the tiles as untapped, and parasitics counts the 8,260 nets that join abutting tile pins as unextracted; `make tiler-well-taps` and `make tiler-abutting-nets` stand in for them. Both items fail the same way on top-e01 with signoff 1.6d.
- `make signoff` has not run on the current flow; its last one-pass run (commit `03efa6d`) took 230 minutes. CI takes 21 to 25 minutes, over its 20-minute aim, since the tile's views now take about 6 minutes a run and the function checks 21.
- The netlist read-back fails the shift mode at both levels: the kit's Liberty passes no rising edge through `ICGx1` with its test enable held, so the registers behind clock gates are unconstrained there (sign-off reads a mended copy of that Liberty). The top's Liberty has no arc at its AXI ports, whose registers run on the `axi_clk` that the top makes inside.
- `LANES` stays at 16, where the plan's sizing rule picks 12 (about 526,000 cells in all against 400,000), because 12 lanes can't sustain one record per cycle (run record "Lane count from the first synthesis"). The top's own logic is over its 28,000-cell ceiling. The top uses no SLVT cells; the dispatcher's setup misses are the first place to allow them.
- Six top mutants survive (28 of 30 caught): three are equivalent, one keeps its coverage exclusion, and survivors 90 and 98 have no directed test yet (run record "Bench and mutants").

## Using the repository

You need the installed tools: OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, Python 3, and the `signoff` command, which is the project's sign-off tool. Make `build/` a link to a folder outside the checkout if you want builds to survive a fresh checkout. Each flow stage runs again when the content of one of its inputs changes.

| Command | What it does |
|---|---|
| `make ci` | The test command: the function checks of both levels (bench, mutants, coverage), the lane tile through placement with its floorplan and scan check, the tile's views, the scan shift and four-state simulations with their bad inputs, the top's synthesis, floorplan and pin placement with its floorplan check, and the early sign-off of both levels. It ends with a line `N passed, N failed`. |
| `make tile-final` | The lane tile to GDS, in `build/flow/lane_tile` |
| `make tile-views` | The routed tile's LEF, GDS, Liberty at SS, TT and FF and mean clock latency, netlist, SPEF at SS, TT and FF, SDC of both modes and pin order, in `build/views` |
| `make tile-lef-check`, `tile-gds-check`, `tile-netlist-check`, `tile-model-check` | Read the tile's views back against its database: the LEF in OpenROAD, the GDS in KLayout, the netlist with its SPEF and SDC in OpenSTA, and the Liberty in a wrapper against the tile's own timing; each has a `-bad` target that shows it failing |
| `signoff run signoff/lane_tile.toml` | The tile's full sign-off |
| `make tile-clock-report`, `make tile-scan` | The tile's clock targets and scan shift simulation |
| `make tile-flat-timing` | The tile's Liberty models against the routed tile timed flat, in a harness of three abutting tiles at SS and FF, and `make tile-flat-timing-bad` shows it failing |
| `make tiler-final` | The top to GDS on the tile's views, in `build/flow/tiler`; setup and hold are repaired after the tree step in four passes, one corner a session |
| `make tiler-eco` | The timing ECO on the routed top, run by `make tiler-final` between the detailed route and the finish: slew, hold at SS, TT and FF and the shift mode's output hold, one corner a session, then one detailed route of the changed nets; it prints its before and after figures and ends with `ECO: done`. `make tiler-eco-check-bad` shows its check failing on a database with nets left unrouted |
| `make tiler-views` | The routed top's hand-off views in `build/views_top` |
| `make tiler-lef-check`, `tiler-gds-check`, `tiler-netlist-check`, `tiler-model-check` | The same read-backs of the top's views |
| `make tiler-pins`, `make tiler-check` | The top through floorplan and pin placement, and its floorplan check (tiles, channels, SRAMs, port sides, layers, grid); `tiler-check-bad` shows it failing |
| `make tiler-clock-report`, `make tiler-scan`, `make flat-timing` | The top's clock targets, scan shift simulation, and flat timing against the top on the tile's models |
| `make tiler-clock-report-cts`, `make tiler-clock-report-grt` | The top's clock targets before the detailed route, on the tree step's database with the flow's clock wire estimate and on the global route's with its own |
| `make tiler-well-taps`, `make tiler-abutting-nets` | The n-well taps of the top's GDS through the tiles, and the top's wireless nets between abutting tile pins; each has a `-bad` target that shows it failing |
| `make four-state` | The four-state reset simulation of the top RTL |
| `make signoff` | Everything above from a clean checkout, with the sign-off of both levels and each own check's bad input |

`.ci/run` installs what it needs and calls `make ci`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog: `lane/` the lane tile, `top/` the top's units, `wrap/` the SRAM, clock-gate and synchronizer wrappers, `models/` simulation models of two SRAMs |
| `model/` | Python reference model, case generator and occupancy model |
| `tb/`, `tests/` | The top-level bench, the four-state and scan shift benches, generated cases, and deliberate faults for the project's own checks |
| `constraints/` | SDC for each level and mode |
| `flow/` | ORFS configurations, stage rules and hooks for each level, and the shared scripts (scan swap and stitch, clock wire estimate, views) |
| `signoff/` | Sign-off configurations, the specification's locked limits and the pending list |
| `scripts/` | CI and sign-off drivers, floorplan check, scan shift, four-state, clock report and flat timing checks, layout pictures |
| `doc/` | Plan, interface specification, review table and integration notes |
| `runs/` | Run table, run records and the sign-off record |
