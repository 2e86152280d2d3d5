# Shetland-TLR

Shetland-TLR is the binning tiler of the GPU. It takes one triangle setup record every two cycles on its west edge, clamps each bounding box to the scissor, walks it in 256-pixel macro-tiles and tests the three edges of every macro-tile against its 256 bins of 16x16 pixels in one of 16 hardened lane tiles. The east end puts the masks back into primitive order and sends one 280-bit coverage record per cycle out of the east edge. The block is hardened on ASAP7 at 1.06 GHz (943 ps) with OpenROAD-flow-scripts, as one top level (`tiler`) around 16 copies of the lane tile (`lane_tile`) and eleven SRAMs.

![Routed lane tile, run tile-r04: 79.056 x 102.6 um, M1 to M6](runs/tile_route_04.png)

The block is **not signed off**. The lane tile is signed off: `signoff run` gives SIGNOFF PASS on tile-r04, and again on the tile rebuilt from a clean clone. The latest top level, top-d07 (commit `9c9c6ee`), is routed to GDS and `signoff run` ran every check on it in one run: 23 checks pass, drc, routing, IR drop (VDD 1.13%, VSS 1.12%) and the function checks among them, levels and power pass when run again with the tile's sign-off folder in place, LVS and parasitics fail only their 'tool:' rows, and slack (setup -186 ps at SS with TT and FF met, hold -100 ps at FF, shift-mode hold -120 ps), clocks (port skew 151 ps) and electrical (slew) fail. The top's clock targets are missed. A later trial, top-d09 (one shared delay spine at the port, branch `top-d09`, not on main), met hold better (-34 ps at FF) and port skew better (107 ps) but setup worse (-401 ps), and its detailed route left 41 violations with 3 shorts. Status lists every miss.

## Targets and results

Each figure names the run that gave it (records in [runs/](runs/)). `tile-r04` was built and signed off from commit `ad69a2e`, `top-c08` from commit `f630b1c`, `top-d01` from commit `28aee7e`, `top-d02` from commit `86ca3e4` (on top-d01's placement), `top-d03` from commit `73c13ae`, `top-d04` from commit `75705d9`, `top-d06` from commit `e5f0a2b` and `top-d07` from commit `9c9c6ee` (both on top-d04's placement), `top-d09` from commit `0ef4537` (branch `top-d09`, on top-d07's placement), `bench-03` ran on commit `6ed7bff`. Tile figures are from `signoff run` at SS, TT and FF with extracted parasitics; top figures are from its sign-off run unless marked as estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core period | 943 ps | signed off at 943 ps in the tile; the top misses it (below) | tile-r04, top-d07 |
| Lane tile setup slack, SS / TT / FF | at least 0 | +41.6 / +204.3 / +227.4 ps, both modes | tile-r04 |
| Lane tile hold slack, SS / TT / FF | at least 0 | +23.9 / +14.7 / +4.5 ps, both modes | tile-r04 |
| Tile insertion delay | at most 200 ps | 197.1 ps at the latest register, 170.1 ps mean (SS) | tile-r04, `make tile-clock-report` |
| Tile skew | at most 80 ps | 38.5 ps | tile-r04, `make tile-clock-report` |
| Tile edge registers | west early, east late, within 30 ps of the mean | west -3.4 ps, east +22.2 ps | tile-r04, `make tile-clock-report` |
| Tile static IR drop | the tile's 0.5% share of 2% | 0.26% VDD, 0.25% VSS | tile-r04 |
| Tile DRC, LVS, router violations | none | 0, clean, 0 | tile-r04 |
| SLVT share | at most 28% of cells | 6.5% in the tile, 0% in the top | tile-r04, top-d07 |
| Top setup slack, SS / TT / FF | at least 0 | -186 ps / met / met (616 endpoints at SS); top-d04: -270 / -19 ps / met | top-d07, top-d04 |
| Top hold slack, SS / TT / FF | at least 0 | -82 / -83 / -100 ps (813 endpoints at FF); shift mode -120 / -96 / -99 ps; top-d04: -43 / -38 / -31 ps, shift mode -254 ps at SS; top-d09 (trial): -30 / -31 / -34 ps (892 at FF), setup there -401 ps at SS | top-d07, top-d04, top-d09 |
| Top port skew at `clk` | 5% of the period, 47 ps | 151 / 141 / 131 ps at SS / TT / FF, 392 of 675 registers over at SS; top-d06: 65 / 63 / 58 ps, 47 over at SS and 1 at TT and FF; top-d04: 134 ps; top-d09 (trial): 107 / 85 / 72 ps, 466 over at SS | top-d07, top-d06, top-d04, top-d09 |
| Top static IR drop | the top's 1.5% share of 2% | VDD 1.13%, VSS 1.12% (top-d03: VSS 3.79% on one row under a mask bank) | top-d07 |
| Top insertion to tile pins, spread | 395 ps, 15 ps | 681.9 ps, 39.3 ps | top-d07, `make tiler-clock-report` |
| Top insertion to any flop, skew, divided clock | 595 ps, 100 ps, 420 ps | 991.5 ps, 282.1 ps, 870.4 ps | top-d07, `make tiler-clock-report` |
| Top routing | no violations | 0 router violations, routing and drc pass, 0 global-route overflow | top-d07 |
| Top utilization | | 77.2% of the core, macros included | top-d07 |
| Tile models against flat timing | within 10 ps on every tile-boundary path | up to +61.4 ps setup and +41.7 ps hold at SS, +31.2 and +24.5 ps at FF (models optimistic; cause in the run record "Top level: repair one corner a session, trunk-like root delays, denser grid") | top-d07, `make flat-timing` |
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
- The top level is routed, filled and streamed without a router violation (top-d02, top-d03, top-d04, top-d06, top-d07). On top-d07 `signoff run` ran every check in one run, both modes, with `--record` (figures in `runs/signoff.csv`): lock, size, design, placement, structure, grid, equivalence, crossings, corners, bench, coverage, power, IR drop, exceptions, constraints, SDC, macros, gate-level simulation, routing, RTL, mutants, goals and drc pass, and LVS and parasitics fail only their 'tool:' rows. Levels failed in that run and power counted the tiles at nothing, because the tile's own sign-off folder was missing from that build folder; run again with it in place, both pass and power reads 262.68 mW (run record "Top level: slow-corner balancing, port and scissor roots").
- Both rails meet the static drop limit on top-d04 and top-d07 (VDD 1.13%, VSS 1.12%): the rows that ran just outside an SRAM grid's halo without a via to M5 are cut.
- Setup is repaired with one corner loaded a session, in four passes, and a scan input that misses hold on a shared net gets a buffer of its own first; the repair sessions estimate the clock wires before reading the SDC, so that the port budgets reference the register that sign-off picks. Against top-d03, setup at SS went from -757 to -270 ps and hold at FF from -93 to -31 ps. Hold is repaired with one corner loaded a session (the tree step's two-corner session had chased a 514 ps hold miss that is 46 ps alone), and the register trees are delayed by stages of the east trunk's kind, so that they stand within 37 ps of each other at FF as well as at SS (run record "Top level: repair one corner a session, trunk-like root delays, denser grid").
- The scan shift passes on all 20 chains of the routed top-d02 (412 s), top-d03 (372 s), top-d04 (446 s), top-d07 (380 s, `make tiler-scan`) and top-d09 (392 s).
- The AXI root, the scissor capture root and the counter snapshot root are delayed in a session of their own with the slow corner alone (the tree step's two-corner session had read the `axi_clk` registers 117 ps early), and every register on a port path hangs on a west or east port tree of its own; at the slow-corner session the port registers stand within 30 ps of the mean (top-d06, top-d07), and top-d06's sign-off read 65 ps of port skew at SS against top-d04's 134 ps.
- Every step that shows a project check rejecting a bad input, in CI and in `make signoff`, passes only when the check prints its own failure verdict for that fault (`scripts/expect_reject.sh`); `make flat-timing` times both corners whatever the first gives, and its bad input (the slow model at FF) is rejected on 122 of 122 pin groups (top-d07).
- `make four-state` runs the top RTL in Icarus with all registers unknown at start and finds no control output unknown after reset; it fails when one register's reset is removed.
- `make tiler-well-taps` and `make tiler-abutting-nets` stand in for two sign-off items that the command can't judge on this design (below); both pass on top-d02, top-d03, top-d04, top-d07 and top-d09 and fail on their bad inputs.
- The top's hand-off views (LEF, Liberty at SS, TT and FF written one session a corner, netlist, SPEF, SDC, GDS, pin order) are written by `make tiler-views`, last for top-d04 in `build/views_top`.

Open:

- Top sign-off (top-d07, in `signoff/pending`): setup at SS -186 ps (616 endpoints: `in_data` into the intake and `out_ready` into the drain's output gate, the scissor registers into the dispatcher and the counters, the edge functions, the reorder's buffers; TT and FF meet setup); output setup at the tile scan outputs (-61 ps); hold -82 / -83 / -100 ps at SS / TT / FF (813 endpoints at FF, most of them `in_data` and `in_valid` into the intake and the counters, and the counters into their snapshot registers); shift-mode hold -120 ps at the AXI inputs; port skew 151 ps at SS (392 of 675 registers); clock slew 86.4 ps at 4 pins at TT; slew on 24 intake data pins at SS. After routing, the west port tree stood 122 to 151 ps after the `clk` mean, where the slow-corner session had it within 41 ps and top-d06's sign-off, with the same port tree, at 41 to 65 ps: the root delay stages came out slower, and top-d07 had put 22 more of them (the scissor and snapshot roots') on the same rows. A trial that gave each stage a row of its own and its wire the root's double-spacing rule was stopped in detailed routing with 476 violations at the ninth of ten iterations; its change is not in this commit. Sign-off's parasitics showed why the stages ran slow: each stage wire of top-d07 carried about 20 fF of coupling to its neighbours, which the flow's estimate does not see. Top-d09 (branch `top-d09`, commit `0ef4537`, not on main) hung every root at the port on one shared spine of stages whose wires take the root nets' double spacing (run record "Top level: one shared delay spine at the port"). Sign-off there read hold -30 / -31 / -34 ps (892 endpoints at FF), port skew 107 / 85 / 72 ps, and setup -401 / -122 ps / met: the spine's stages came out 7 ps faster each than estimated (its wires lost their coupling) and the east trunk's did not, so the spine's trees stood 100 to 190 ps before the east trunk's, and the intake's registers 183 ps before the reference register of the input budgets. Its detailed route left 41 violations at the west edge, where 1,852 hold buffers of the intake's inputs crowd a 25 x 22 um box beside the setup store's SRAM, and LVS found 3 shorts there. The next step is the same rule on every trunk-like wire, the east trunk's too, with the estimate's clock wire capacitance taken from these routed wires. A hold ECO on the routed database was tried on top-d03 and stopped: its incremental detailed route did not keep the other nets' wires. Tried again on top-d07's routed database (exploratory, not committed: 3,173 delay buffers ahead of 1,169 register pins, as far as each pin's setup slack at SS allowed), its detailed route, after an incremental global route in the same session, counted 249,259 violations at 10% of its first iteration, as many as a route from scratch, and was stopped; the cause is not found. A detailed route resumed on top-d09's routed database with no global route kept the wires, but began its first iteration over the whole die with 92 violations and had 185 at 40% of it, 12 minutes in, and was stopped too. The flow's OpenRCX parasitics gave sign-off's worst setup and hold at SS on top-d07 to 0.1 ps, so such an ECO can judge itself without a sign-off run.
- `in_valid` into the counters misses setup on every top (top-d07 -131 ps): synthesis folds the event into the 32-bit incrementer's carry chain. An exploratory synthesis with `(* keep *)` on the counters' sums gained 151 ps on that path (+34.2 to +185.1 ps at SS, ideal clock, no wires; run record "Top level: one shared delay spine at the port"). The RTL is frozen and the change is not made; the reports give its reason, and it then needs the bench, mutant, coverage and sign-off runs again.
- The flow's scan-input isolation (`hold_repair.tcl`) gave `find_timing_paths` its 10 ps hold margin in seconds where the command reads ps, so through top-d09 only scan inputs already missing hold got a net of their own; fixed after top-d09, and not yet run.
- Two rows in `signoff/pending` start with 'tool:': lvs counts every n-well inside the tiles as untapped (the taps are in the tiles' own cells, and the tile's own run passed the item on the same GDS), and parasitics counts the 8,260 nets that join abutting tile pins as unextracted (they have no wire). `make tiler-well-taps` (0 of 4,164 merged n-wells without a tap on top-d03) and `make tiler-abutting-nets` (all 8,260 such nets join touching pins) stand in for them. Both rows were tried again with signoff 1.6d on top-d01 and on top-d04 (`--only lvs,parasitics`), and both items still fail there and on top-d02, top-d03, top-d07 and top-d09 (signoff 1.6d).
- Top clock targets: 7 of 9 missed (table above; top-d09 misses 6, with 834.8 ps to its latest flop and 606.2 ps to its latest tile pin); the scissor and snapshot registers stand 50.9 and 73.8 ps after the `axi_clk` mean on top-d07 against 30. The east tree's trunk alone brings its registers to about 830 ps, and every other tree is delayed to it for port skew and hold, which gives up the insertion and the 420 ps divided-clock targets; the 5% derate on that much unshared clock costs about 90 ps of hold at every input port.
- Flat timing (`make flat-timing` on top-d07's sign-off netlist and parasitics, both corners): the tile models are optimistic against flat timing by up to 41.7 ps on hold and 61.4 ps on setup at SS and 24.5 and 31.2 ps at FF, against the 10 ps limit. `write_timing_model` writes each arc from the late path, so hold between tiles launches on the late clock-to-output (312.3 ps against 284.3 ps on the early path of `res_out[138]`, top-d02); an early view or a derate on the model arcs sized from that spread is not done.
- `make signoff` from a clean clone of `cc7c784` at 8 threads ran in 312 minutes, but not as one clean pass: 17 steps passed and 5 failed. The tile to GDS took 2,848 s, its views 91 s and its sign-off 1,378 s (SIGNOFF PASS with tile-r04's figures, which the script then counted as a failure; fixed in `1eed79f`). The top's flow was ended after 5,280 s, in its detailed route, by the kernel for memory (19 GB) while top-d04's sign-off ran beside it, and the next step (`tiler-views`, 4,144 s) built the top again to GDS. The top's sign-off took 3,222 s and reproduced top-d03's figures to the picosecond (setup -757 ps); it failed as top-d03 did, and its record check failed against top-d04's figures. The top's scan steps took 828 s, the clock report failed its targets, the well-tap and abutting-net steps passed, flat timing failed at SS (633 s), and the four-state steps passed. Two weaknesses were found and are fixed: `make flat-timing` stopped at the first corner that failed, so FF was never timed, and its bad-input step then passed only because the FF figures it copied were missing. A second run, from a clean clone of `e25b0ae` at 8 threads, passed every tile step (tile to GDS 2,436 s, views 102 s, sign-off 1,330 s with SIGNOFF PASS, scan and clock report steps 148 s) and was again ended in the top's detailed route by the kernel for memory (19.6 GB, 82 minutes into the top's flow), with top-d09's final report and a routing trial beside it; it was then stopped. Its one-pass time is still not known: the run needs the machine to itself, since the top's detailed route takes 18 to 20 GB.
- The top's hand-off Liberty is written from a top that misses timing, and no check reads it yet.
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
| `make tiler-final` | The top to GDS on the tile's views, in `build/flow/tiler`; setup and hold are repaired after the tree step in four passes, one corner a session |
| `make tiler-views` | The routed top's hand-off views in `build/views_top` |
| `make tiler-clock-report`, `make tiler-scan`, `make flat-timing` | The top's clock targets, scan shift simulation, and flat timing against the top on the tile's models |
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
