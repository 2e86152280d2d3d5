# Shetland-TLR

Shetland-TLR is the binning tiler of the GPU. It takes one triangle setup record every two cycles on its west edge, clamps each bounding box to the scissor, walks it in 256-pixel macro-tiles and tests the three edges of every macro-tile against its 256 bins of 16x16 pixels in one of 16 hardened lane tiles. The east end puts the masks back into primitive order and sends one 280-bit coverage record per cycle out of the east edge. The block is hardened on ASAP7 at 1.06 GHz (943 ps) with OpenROAD-flow-scripts, as one top level (`tiler`) around 16 copies of the lane tile (`lane_tile`) and eleven SRAMs.

![Routed lane tile, run tile-r04: 79.056 x 102.6 um, M1 to M6](runs/tile_route_04.png)

The block is **not signed off**. The lane tile is signed off: `signoff run` gives SIGNOFF PASS on tile-r04. The top level is routed to GDS and through its full sign-off run (top-c08), which ends SIGNOFF FAIL with 19 checks passed and the misses listed under Status, the largest being setup and hold timing, the top's clock targets, four clock root buffers against their rows' rails, and 90 router violations at the first tile column's west edge.

## Targets and results

Each figure names the run that gave it (records in [runs/](runs/)). `tile-r04` was built and signed off from commit `ad69a2e`, `top-c08` from commit `f630b1c` (route stopped at ten iterations; `697bd6c` then adds the orientation fix and ECO, not yet rebuilt), `bench-03` ran on commit `6ed7bff`. Tile figures are from `signoff run` at SS, TT and FF with extracted parasitics; top figures are from its sign-off run unless marked as estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core period | 943 ps | signed off at 943 ps in the tile; the top misses it (below) | tile-r04, top-c08 |
| Lane tile setup slack, SS / TT / FF | at least 0 | +41.6 / +204.3 / +227.4 ps, both modes | tile-r04 |
| Lane tile hold slack, SS / TT / FF | at least 0 | +23.9 / +14.7 / +4.5 ps, both modes | tile-r04 |
| Tile insertion delay | at most 200 ps | 197.1 ps at the latest register, 170.1 ps mean (SS) | tile-r04, `make tile-clock-report` |
| Tile skew | at most 80 ps | 38.5 ps | tile-r04, `make tile-clock-report` |
| Tile edge registers | west early, east late, within 30 ps of the mean | west -3.4 ps, east +22.2 ps | tile-r04, `make tile-clock-report` |
| Tile static IR drop | the tile's 0.5% share of 2% | 0.26% VDD, 0.25% VSS | tile-r04 |
| Tile DRC, LVS, router violations | none | 0, clean, 0 | tile-r04 |
| SLVT share | at most 28% of cells | 6.5% in the tile, 0% in the top | tile-r04, top-c08 |
| Top setup slack, SS / TT / FF | at least 0 | -439 / -286 / -192 ps (337 endpoints at SS) | top-c08 |
| Top hold slack, SS / TT / FF | at least 0 | -119 / -119 / -122 ps (851 endpoints at FF) | top-c08 |
| Top insertion to tile pins, spread | 395 ps, 15 ps | 461.8 ps, 47.0 ps | top-c08, `make tiler-clock-report` |
| Top insertion to any flop, skew, divided clock | 595 ps, 100 ps, 420 ps | 855.9 ps, 519.9 ps, 494.1 ps | top-c08, `make tiler-clock-report` |
| Top routing | no violations | 90 router violations (west edge of the first tile column), 0 global-route overflow | top-c08 |
| Top utilization | | 77.0% of the core, macros included | top-c08 |
| Tile models against flat timing | within 10 ps on every tile-boundary path | not run on the routed top | |
| Sustained throughput | at least 990 records per 1000 cycles | 999.4 | bench-03 (`+test=workload`) |
| Mutants | 26 of 30, 14 of 20 in control | top 27 of 30 and 16 of 20, tile 30 of 30 and 20 of 20 | bench-03, tile-r04 |
| Line and branch coverage | at least 90% | 100% and 100% at both levels | bench-03, tile-r04 |
| Lane tile cells | planned 24,000, ceiling 48,000 | 35,581 placed (without fill and taps), 30,940 after synthesis | tile-r04 |
| Top's own cells | planned 14,000, ceiling 28,000 | 33,842 after synthesis (over the ceiling) | top-p05 |
| Tile outline | 1.3:1, 57% | 79.056 x 102.600 um, 1.298, 63.2% after routing | tile-r04 |
| Lanes and total cells | `LANES` 12 to 16, about 400,000 cells | 16 lanes, about 526,000 cells | lane_count |

## Status

RTL freeze: the RTL is frozen as of commit `dc07a4d`, declared at commit `2787256`. Later RTL changes need a reason from a report, a review or a failing test.

Closed:

- The specification, plan and review table are in [doc/](doc/), and every review finding names the test or run that covers it.
- The RTL is complete at full size with 16 lanes. The bench passes all 12 runs, coverage is 100% of lines and branches at both levels, and CI runs coverage with the bench and mutants.
- The lane tile is signed off: tile-r04 gives SIGNOFF PASS with 26 checks, among them setup and hold in both modes at all corners, DRC, LVS, IR drop, equivalence, gate-level simulation, port buffers and power. Its width is a whole number of M5 pitches, so that every tile's clock pin stands on the top's M5 track; the router found no access point on the pins otherwise (run record "Top level: pin access, east strip and register trees").
- The tile's views: LEF, GDS, Liberty at SS, TT and FF written one corner a session from the SDC without set_driving_cell, the mean clock latency, and the pin-order file (`lane_tile.pins`, written with the views).
- `make tile-clock-report` meets all five tile clock targets on tile-r04 and fails on a tile without its tree.
- Scan: eight location-ordered chains in each tile with a lockup latch at each scan output, four chains of the top's own flops, and `scan_en` passed through each tile. `scripts/scan_shift_sim.sh` shifted a pattern through all 20 chains of the routed top (top-c08) with the routed tile's netlist (tile-r04) in all 16 places, in 364 s; it fails on a tile with one chain broken (in CI) and on a top with chain 17 broken (previous run).
- The top level is routed, filled and streamed (top-c08), and `signoff run` has run on it in full, in both modes.
- `make four-state` runs the top RTL in Icarus with all registers unknown at start and finds no control output unknown after reset; it fails when one register's reset is removed.

Open:

- Top sign-off (top-c08, `signoff run`, both modes): SIGNOFF FAIL, 19 checks pass. Misses: setup -439 ps at SS (credit pipe into the counters, 337 endpoints) and hold -122 ps at FF (last tiles into the reorder landing registers, 851 endpoints), since hold repair stopped at the resizer's buffer cap of 9,250 buffers; port skew of 365 ps at `clk`; 9 slew misses; the four clock root buffers stand against their rows' rails (VDD to VSS shorts and opens, so `ir` could not run), which `clock_tree.tcl` and the `eco_orient.tcl` stage of commit `697bd6c` fix but no top has been built from; 90 router violations and 10 M6 bends at the first tile column's west edge; 8,260 nets without parasitics (the abutting tile pins); 2,976 n-wells without a tap; 62 unread AXI inputs and 2 constant outputs not listed under `[[allow]]`; `scan_in[19]` without a port buffer. These stand in `signoff/pending`.
- Top clock targets: 7 of 9 missed (table above). The east register tree arrives about 190 ps after the tile flops, and the AXI tree 230 ps before them.
- Flat timing across both levels has not run on the routed top.
- `make signoff` from a clean clone ran the tile to GDS in 4,298 s and its views in 97 s at 4 threads, and was stopped during the tile's sign-off; its full run time is not known.
- The top's own hand-off views (LEF, Liberty) are not written.
- `LANES` stays at 16, where the plan's sizing rule picks 12 (total about 526,000 cells against 400,000), because 12 lanes can't sustain one record per cycle (run record "Lane count from the first synthesis"). The top's own logic is over its 28,000-cell ceiling.
- Seven top mutants survive, each with its reason in the run record "Bench and mutants".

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
