Top level: one shared delay spine at the port (top-d09)
=======================================================

This record follows "Top level: slow-corner balancing, port and scissor roots"
(top-d05 to top-d07). It states what top-d07's routed database showed about
its root delay chains, the change that followed, and top-d09, the run that
tried it: routed from top-d07's placement to GDS and signed off with every
check in both modes. The change is on the branch ``top-d09`` (commit
``0ef4537``) and not on main: its sign-off is worse than top-d07's on setup,
routing and LVS, as the tables below show. Figures marked "estimate" are the
flow's own timing on placement parasitics; "exploratory" marks timing sessions
run by hand on a database, which are not sign-off results.

What top-d07 showed
-------------------

- **Each root's delay chain ran slower after routing than its estimate.** The
  west port root's ten stages each took 67 ps at SS after routing: 35 ps in the
  buffer and 32 ps in the 100 um wire to the next stage, where the balancing
  session had estimated about 56 ps a stage (exploratory, sign-off's SS
  parasitics). The east trunk's stages, of the same buffer and the same length
  of M4, took 38 to 69 ps.
- **The difference is coupling.** Sign-off's parasitics give a west port
  stage wire 1,925 ohm and 23 fF, of which 20 fF is coupling to neighbouring
  wires; the six chains' 50 trunk stages and 6 delay buffers ran back and
  forth over the same twelve rows of the south channel. The flow's estimate
  knows no neighbours.
- **The west trees stood late at both corners.** Grouped by hand on sign-off's
  arrivals: at SS the intake's registers stood 127 ps after the ``clk`` mean
  (967.1 against 840.5 ps), the counters 94 ps and the scissor registers 76 ps
  after it; at FF 110, 85 and 74 ps after it (701.7, 676.9 and 665.4 against
  591.7 ps). Port skew (151 ps) and the hold misses into the intake and the
  counters follow from it.

Change
------

Commit ``0ef4537`` (branch ``top-d09``, ``clock_procs.tcl``, ``post_cts.tcl``,
``balance.tcl``): every root that the port buffer feeds (tile, core, west port,
AXI, scissor and snapshot) hangs on one shared chain of stages of the east
trunk's kind, the spine, in place of a chain of its own. A root taps the spine
at the last stage that keeps it within half a step (10 ps) of its target, and
single delay buffers make up the rest. The spine's stages stand alternately
near the roots and 100 um east of them, every other row, staggered by ten
sites; each stage wire takes the non-default rule of the tree's root nets
(double spacing). The east root and the east port root, which the east trunk
feeds, keep their own stages. On the spine an error of the estimate is common
to every root up to its tap, and paths between two trees share the stages up
to the earlier tap.

The run
-------

Top-d09 ran from top-d07's placement (the synthesis, floorplan and placement
inputs are unchanged) at ``NUM_CORES=6``.

.. list-table:: Tree step and slow-corner session (estimate, slow corner)
   :header-rows: 1

   * - Root
     - top-d07
     - top-d09
   * - tile
     - 3 stages, tile flops 817.9 ps
     - spine stage 3 and 1 delay buffer, 805.6 ps
   * - core
     - 7 stages and 1 delay buffer, 805.5 ps
     - spine stage 8, 796.6 ps
   * - west port
     - 9 stages and 1 delay buffer, 807.6 ps
     - spine stage 10, 807.5 ps
   * - AXI
     - 9 stages and 1 delay buffer
     - spine stage 9 and 2 delay buffers, 787.5 ps
   * - scissor, snapshot
     - 11 stages each, 811.5 and 830.3 ps
     - spine stages 12 and 11, 781.5 and 784.5 ps
   * - port registers over 30 ps
     - 1 of 675
     - 0 of 675 (786.4 to 819.9 ps), after 6 branch buffers
   * - stages at the port
     - 50 trunk stages, 6 delay buffers
     - 12 on the spine, 4 delay buffers

.. list-table:: Repair passes (estimate)
   :header-rows: 1

   * - Pass
     - top-d07
     - top-d09
   * - slow 1, before repair
     - setup -237.1 ps, hold -153.6 ps
     - setup -216.6 ps, hold -124.0 ps
   * - slow 1
     - setup -119.9 ps
     - setup -118.6 ps
   * - fast 1
     - stopped at the buffer cap, -46.7 ps left
     - stopped at the buffer cap, -57.0 ps left
   * - slow 2
     - setup -177.8 ps (TNS -103,425)
     - setup -169.7 ps (TNS -67,200)
   * - fast 2
     - hold +9.8 ps
     - hold +9.8 ps

Global route without overflow. The detailed route ended its ten iterations
with 41 violations (95 minutes at 6 threads, peak 18.3 GB), where top-d07's
reached 0 in its last: the report after iteration 5 lists 182, all within
x 0 to 20 um and y 131 to 143 um, the west edge beside the setup store's SRAM
where the intake's inputs enter. The tree step's database holds 1,852 hold
buffers in a 25 x 22 um box there (top-d07: 1,810). 53,109 standard cells,
utilization 77.2%.

.. image:: top_route_d09.png

The routed clock (exploratory, the flow's own extraction)
---------------------------------------------------------

The flow's final report extracts the routed wires with OpenRCX. On top-d07's
database those parasitics gave sign-off's worst setup and hold at SS to
0.1 ps (-185.8 and -81.6 ps) and the ``in_data[78]`` hold path at FF within
2.4 ps, so they stand in for sign-off's here. Mean arrivals at SS:

.. list-table::
   :header-rows: 1

   * - Registers
     - top-d07
     - top-d09
   * - every ``clk`` register
     - 840.5 ps
     - 735.0 ps
   * - intake (west port tree)
     - 967.1 ps
     - 660.9 ps
   * - scissor capture
     - 916.9 ps
     - 603.2 ps
   * - dispatcher (core tree)
     - 857.1 ps
     - 659.7 ps
   * - drain, reorder (east trunk)
     - 806.7, 809.7 ps
     - 782.8, 789.0 ps
   * - ``axi_clk`` registers
     - 866.0 ps
     - 664.6 ps

- **The spine came out faster than its estimate, the east trunk did not.** A
  spine stage took 40.2 ps on average at SS after routing (stages 2 to 12),
  against about 47 ps estimated; an east trunk stage 47.4 ps against about
  49 ps. The spine's stage wires carry 10 to 11 fF (coupling 0.1 to 5.5 fF);
  the east trunk's 15 to 22 fF (coupling 10 to 19 fF), on the nets sampled. The double spacing
  took the coupling away from the spine but not from the trunk, and the
  estimate, which sees no coupling, sits between the two.
- So the error is no longer common to every tree: the spine's trees stood 100
  to 190 ps before the east trunk's after routing, the reverse of top-d07.

Sign-off
--------

``signoff run signoff/tiler.toml -j 5 --record`` on top-d09, every check in
both modes (summary lines in ``top_d09_signoff.txt``):

.. list-table::
   :header-rows: 1

   * - Item
     - top-d07
     - top-d09
   * - setup SS / TT / FF, functional mode
     - -186 ps / met / met (616 endpoints at SS)
     - -401 / -122 ps / met (876 at SS, 34.6 ns in all)
   * - output setup SS / TT / FF (tile scan outputs)
     - -61 / -32 / -18 ps
     - -87 / -36 / -9 ps
   * - hold SS / TT / FF, functional mode
     - -82 / -83 / -100 ps (813 at FF)
     - -30 / -31 / -34 ps (892 at FF, 9.06 ns in all)
   * - hold in the shift mode, SS / FF
     - -120 ps (AXI inputs)
     - -30 / -34 ps; output hold at FF -22 ps (37 AXI outputs)
   * - port skew at ``clk``, SS / TT / FF
     - 151 / 141 / 131 ps (392 of 675 over at SS)
     - 107 / 85 / 72 ps (466, 380, 380 over)
   * - clock slew at TT (limit 60 ps)
     - 86.4 ps, 4 pins
     - 83.0 ps, 8 pins
   * - slew, data pins at SS
     - 24 pins, 0.518 ns
     - 18 pins, 0.485 ns
   * - routing, LVS
     - pass; LVS fails its 'tool:' row only
     - routing fails (16 of 20 items, the west edge); LVS finds 3 shorts there

On top-d09, 22 checks pass: lock, size, placement, structure, design, grid,
crossings, corners, equiv, bench, power, exceptions, constrained, sdc,
coverage, rtl, IR drop, macros, gatesim, mutants, levels and goals.
Parasitics fails only its 'tool:' rows, and LVS its 'tool:' row and the 3
shorts. Routing (16 of 20 items: cut spacing, end-of-line and metal spacing,
shorts), drc (M4.S.2 and M5.S.2 twice each and V4.S.1-2-3 once, all within
x 6 to 11 um and y 131 to 140 um, on 394 of 1,968 windows), slack, clocks and
electrical fail. The run took 77 minutes at 5 jobs.

Own checks on top-d09: ``make tiler-scan`` shifted all 20 chains (392 s);
``make tiler-well-taps`` found 0 of 4,167 merged n-wells without a tap;
``make tiler-abutting-nets`` found all 8,260 wireless nets joining touching
tile pins; ``make flat-timing`` read the tile models optimistic by up to
+66.3 ps on setup and +41.9 ps on hold at SS and +31.0 and +24.5 ps at FF
(121 and 119 of 122 pin groups over 10 ps; top-d07: +61.4, +41.7, +31.2,
+24.5 ps). ``make tiler-clock-report`` misses 6 of 9 targets (top-d07: 7):

.. list-table::
   :header-rows: 1

   * - Target
     - top-d07
     - top-d09
   * - clk to tile clock pin, worst (395 ps)
     - 681.9 ps
     - 606.2 ps
   * - tile clock pins, spread (15 ps)
     - 39.3 ps
     - 51.6 ps
   * - clk to any flop, worst (595 ps)
     - 991.5 ps
     - 834.8 ps
   * - skew over top registers and tile flops (100 ps)
     - 282.1 ps
     - 232.3 ps
   * - clk to ``axi_clk`` register, worst (420 ps)
     - 870.4 ps
     - 669.8 ps
   * - scissor, snapshot mean less ``axi_clk`` mean (within 30 ps)
     - +50.9, +73.8 ps
     - -61.4, -24.3 ps

What the sign-off shows
-----------------------

- **Hold and port skew improved; setup did not.** Hold at FF went from -100
  to -34 ps. The worst hold paths are now the scissor registers into the
  dispatcher's scan inputs (-30 ps at SS): the scissor registers stand 57 ps
  before the dispatcher's on the spine. Port skew went from 151 to 107 ps at
  SS, but with the ports' registers early instead of late: the intake's
  registers stood 74 ps before the mean, and ``u_counters/count[14]`` 107 ps.
- **The worst setup path shows both causes at once.** ``in_data[277]`` into
  ``u_intake/record_data[277]`` (-401 ps at SS): the input budget counts from
  the reference register ``u_counters/count[198]`` at 792 ps, on the core
  tree, while the intake's register captures at 609 ps, 183 ps earlier; and
  the input runs through eight hold buffers and its input buffer, the last two
  of which drive 27 and 32 fF of wire with 0.22 and 0.27 ns of slew: 364 ps
  from them to the register's pin, since the legalizer spread them out of the
  crowded west edge.
- **The west edge is the routing limit.** Top-d07 routed clean there with
  1,810 hold buffers in the same box; top-d09's 1,852 left 41 violations,
  among them the 3 shorts that LVS reports. The hold buffers on the intake's
  inputs, which the early input budget asks for, are what crowds it.

Left open and next
------------------

- Give every trunk-like wire (the spine, the east trunk and the east roots'
  stages) the same non-default rule, and take the estimate's clock wire
  capacitance from top-d09's routed spine (about 10 fF per 100 um against
  17 fF estimated on M5), so that the balance sees what routing gives.
- The input budgets count from the register that sign-off picks at the mean
  arrival of every corner; with the port registers at the mean, the intake's
  hold buffers come down and the west edge with them.
- A hold repair on the routed database (exploratory, not committed): on
  top-d07's routed database, 3,173 delay buffers went ahead of 1,169
  register pins, as far as each pin's setup slack at SS allowed; the detailed
  route after an incremental global route in the same session counted 249,259
  violations at 10% of its first iteration, as many as a route from scratch,
  and was stopped; the cause is not found. A detailed route resumed on
  top-d09's routed database with no global route kept the wires, but began
  its first iteration over the whole die with 92 violations and had 185 at
  40% of it, 12 minutes in, and was stopped too. The flow's OpenRCX
  parasitics gave sign-off's worst setup and hold at SS on top-d07 to 0.1 ps,
  so such a stage can judge itself without a sign-off run.
- ``in_valid`` into the counters misses setup on every top so far (top-d07
  -131 ps at sign-off, top-d09 -167 ps at the tree step's estimate):
  synthesis folds the event into the 32-bit incrementer's carry chain, four
  OR levels deep. An exploratory synthesis of the top with ``(* keep *)`` on
  the counters' sums (``count_plus_one``, ``count_plus_two``,
  ``count_plus_three``) took the path from +34.2 to +185.1 ps of slack at SS
  on the synthesized netlist with an ideal clock and no wires (OpenSTA, the
  flow's SDC), with two OR levels left. The RTL is frozen; this is the report
  reason for that change, which then needs the bench, mutant, coverage and
  sign-off runs again.
- The change stays on the branch ``top-d09`` until a run with it beats
  top-d07's sign-off.
