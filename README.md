# Shetland-TLR

Shetland-TLR is the binning tiler of the GPU. It takes one triangle setup record every two cycles on its west edge, clamps each bounding box to the scissor, walks it in 256-pixel macro-tiles and tests the three edges of every macro-tile against its 256 bins of 16x16 pixels in one of 16 hardened lane tiles. The east end puts the masks back into primitive order and sends one 280-bit coverage record per cycle out of the east edge. The block is hardened on ASAP7 at 1.06 GHz (943 ps) with OpenROAD-flow-scripts, as one top level (`tiler`) around 16 copies of the lane tile (`lane_tile`) and eleven SRAMs.

![Routed lane tile, run tile-r01: 78.9 x 102.6 um, M1 to M6](runs/tile_route_01.png)

The block is **not signed off**. The lane tile is routed, streamed and through the full sign-off run, with one miss left (its scan outputs have no port buffers). The top level has its scan chains and clock trees, but its global routing stops at the clock pins of the lower tile row, so it has no routed database, GDS or full sign-off run yet (see Status).

## Targets and results

Each figure names the run that gave it (records in [runs/](runs/)). `tile-r02` was built and signed off from commit `2822d5d`, `tile-r01` from `d5e1ab2`, `top-p05` from `dc07a4d`, and `bench-03` ran on commit `6ed7bff`. Tile figures are from `signoff run` at SS, TT and FF with extracted parasitics, unless marked.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core period | 943 ps | routed and signed off at 943 ps in the tile | tile-r02 |
| Lane tile setup slack, SS / TT / FF | at least 0 | +39.2 / +85.1 / +97.8 ps, both modes | tile-r02 |
| Lane tile hold slack, SS / TT / FF | at least 0 | +25.7 / +14.8 / +6.7 ps, both modes | tile-r02 |
| Tile insertion delay | at most 200 ps | 196.3 ps at the latest register, 169.1 ps mean (SS) | tile-r02, `make tile-clock-report` |
| Tile skew | at most 80 ps | 41.8 ps | tile-r02, `make tile-clock-report` |
| Tile edge registers | west early, east late, within 30 ps of the mean | west -4.3 ps, east +21.3 ps | tile-r02, `make tile-clock-report` |
| Tile static IR drop | the tile's 0.5% share of 2% | 0.40% (2.5 mV) | tile-r02 |
| Tile DRC, LVS, router violations | none | 0, clean, 0 | tile-r02 |
| SLVT share | at most 28% of cells | 4.5% in the tile, 0% in the top | tile-r02, top-c05 |
| Top setup slack after placement, SS, ideal clock | at least -47 ps | -19.1 ps (TNS -92 ps) | top-p06 |
| Top insertion to tile pins, spread | 395 ps, 15 ps | 476 ps, 11.6 ps (estimate after the tree) | top-c05, `scripts/clock_report.tcl` |
| Top insertion to any flop, skew, divided clock | 595 ps, 100 ps, 420 ps | 1,114 ps, 792 ps, 501 ps (estimate after the tree) | top-c05, `scripts/clock_report.tcl` |
| Top setup and hold after the tree, SS / FF, estimate | at least 0 | -285.7 ps, -413.5 ps (hold repair deferred) | top-c05 |
| Top utilization | | 79.6% of the core, macros included | top-c05 |
| Sustained throughput | at least 990 records per 1000 cycles | 999.4 | bench-03 (`+test=workload`) |
| Mutants | 26 of 30, 14 of 20 in control | top 27 of 30 and 16 of 20, tile 30 of 30 and 20 of 20 | bench-03, tile-r02 |
| Line and branch coverage | at least 90% | 100% and 100% at both levels | bench-03, tile-r02 |
| Lane tile cells | planned 24,000, ceiling 48,000 | 35,429 placed, 30,940 after synthesis | tile-r02 |
| Top's own cells | planned 14,000, ceiling 28,000 | 33,842 after synthesis (over the ceiling) | top-p05 |
| Tile outline | 1.3:1, 57% | 78.948 x 102.600 um, 1.300, 63.1% after routing | tile-r02 |
| Lanes and total cells | `LANES` 12 to 16, about 400,000 cells | 16 lanes, about 526,000 cells | lane_count |
| Tile models against flat timing | within 10 ps on every tile-boundary path | not run on the real top | |

## Status

RTL freeze: the RTL is frozen as of commit `dc07a4d`, declared at commit `2787256`. Later RTL changes need a reason from a report, a review or a failing test.

Closed:

- The specification, plan and review table are in [doc/](doc/), and every review finding names the test or run that covers it.
- The RTL is complete at full size with 16 lanes. The bench passes all 12 runs, coverage is 100% of lines and branches at both levels, and CI runs coverage with the bench and mutants.
- Scan: eight location-ordered chains in each tile with a lockup latch at each scan output, four chains of the top's own flops, and `scan_en` passed through each tile. `scripts/scan_shift_sim.sh` shifted a pattern through all 8 chains of the routed tile's netlist (tile-r02), and through all 20 chains of the top after its clock tree (top-c05, with tile-r02's netlist in all 16 places: 16 chains of 4,944 flops through eight tiles and 4 of 1,885 or 1,886 flops), in 304 s. It fails on a tile with one chain broken (in CI) and on the top with chain 17 broken (19 of 20 chains pass).
- The lane tile is routed to GDS with its own clock tree and has LEF and Liberty views at SS, TT and FF written one corner a session. Its sign-off (tile-r02) passes 25 checks, among them setup and hold in both modes at all corners, DRC, LVS, IR drop, equivalence, gate-level simulation and power.
- `make four-state` runs the top RTL in Icarus with all registers unknown at start and finds no control output unknown after reset; it fails when one register's reset is removed.
- `make tile-clock-report` measures the tile's insertion, skew, edge offsets and SLVT share, and fails on a tile without its tree.

Open:

- Lane tile: `electrical/port_buffers` fails in tile-r02, because the eight scan outputs are driven by their lockup latches with no buffer. Commit `904d50a` adds the buffers, and no routed tile has been built from it yet. The row stands in `signoff/pending`.
- Top level: the clock trees are built (top-c05), but the tile tree reaches the tile pins in 476 ps against the plan's 395 ps, the top's registers spread from 322 to 1,114 ps, and the AXI registers reach 501 ps against 420. After the tree the setup slack is -285.7 ps (from `in_valid` into the PRIMS_ACCEPTED counter) and the hold slack -413.5 ps on 5,900 endpoints; hold repair is deferred to the routed database. Global routing stops with DRT-0073 on the eight clock pins of the lower tile row (run record "Top level: scan, placement and clock trees"), so the top has no routed database, GDS, full sign-off run, clock report on extracted parasitics, or flat timing yet. These stand in `signoff/pending`.
- The tile's views disagree with flat timing by 36 to 40 ps on hold at SS in a test top, over the 10 ps limit; the cause is not confirmed.
- The hand-off views of the top (LEF, Liberty) and the pin-order files are not written.
- `make signoff` exists but has not run end to end, so its run time is not known.
- `LANES` stays at 16, where the plan's sizing rule picks 12 (total about 526,000 cells against 400,000), because 12 lanes can't sustain one record per cycle (run record "Lane count from the first synthesis"). The top's own logic is over its 28,000-cell ceiling.
- Seven top mutants survive, each with its reason in the run record "Bench and mutants".
- Hold repair put 3,165 buffers in the tile, most on scan hops between flops on different clock leaves.

## Using the repository

You need the installed tools: OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, Python 3, and the `signoff` command, which is the project's sign-off tool. Make `build/` a link to a folder outside the checkout if you want builds to survive a fresh checkout. Each flow stage runs again when the content of one of its inputs changes.

| Command | What it does |
|---|---|
| `make ci` | The test command: the function checks of both levels (bench, mutants, coverage), the lane tile through placement with its floorplan and scan check, the tile's views, the scan shift and four-state simulations with their bad inputs, the top's synthesis, and the early sign-off of both levels. It ends with a line `N passed, N failed`. |
| `make tile-final` | The lane tile to GDS, in `build/flow/lane_tile` |
| `make tile-views` | The routed tile's LEF, GDS, Liberty at SS, TT and FF and mean clock latency, in `build/views` |
| `signoff run signoff/lane_tile.toml` | The tile's full sign-off |
| `make tile-clock-report`, `make tile-scan` | The tile's clock targets and scan shift simulation |
| `make tiler-final` | The top to GDS on the tile's views, in `build/flow/tiler` |
| `make tiler-clock-report`, `make tiler-scan`, `make flat-timing` | The top's clock targets, scan shift simulation, and flat timing against the top on the tile's models |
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
