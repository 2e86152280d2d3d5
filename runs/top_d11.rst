Top level: double spacing on every tree net, a calibrated clock wire estimate, and the counters' sums kept (top-d10, top-d11)
==========================================================================================================================

This record follows "Top level: one shared delay spine at the port"
(top-d09). It compares the flow's estimate of top-d09's tree with the routed
tree, states the three changes that followed, and gives top-d10 (the new tree
flow on top-d07's placement, taken to global route and judged there) and
top-d11 (the new tree flow with the counters change, from synthesis to GDS).
Figures marked "estimate" are the flow's own timing on placement parasitics;
"exploratory" marks timing sessions run by hand on a database, which are not
sign-off results.

Where top-d09's estimate and its routed tree parted
---------------------------------------------------

Clock arrivals at SS on top-d09: the tree step's database (``4_cts``) with
the flow's estimate (M5's 19.3 ohm and 0.172 fF per um for every clock wire),
against the routed database with the flow's OpenRCX parasitics
(exploratory):

.. list-table::
   :header-rows: 1

   * - Point
     - estimate
     - routed
   * - spine stage 12 (12 stages of 100 to 120 um)
     - 644.5 ps
     - 496.8 ps
   * - east trunk stage 8 (9 stages of 90 um, no spacing rule)
     - 423.3 ps
     - 432.8 ps
   * - west port root output (spine stage 10)
     - 594.3 ps
     - 462.2 ps
   * - intake registers, mean
     - 817.8 ps
     - 660.9 ps
   * - drain registers, mean
     - 795.3 ps
     - 782.8 ps
   * - ``axi_clk`` registers, mean
     - 784.3 ps
     - 664.6 ps
   * - tile clock pins
     - 622.9 to 634.5 ps
     - 554.7 to 606.2 ps

- Each spine stage ran about 12 ps faster than estimated; the east trunk's
  stages, of the same buffer and length of M4 but without the spacing rule,
  ran at the estimate. Both run on M4 (the routed wire lengths are within 1%
  of the pins' bounding boxes), so the difference is their neighbours.
- The tile tree's two level-2 branches of each row are equal in length
  (158 um of M4 each) but took 58 and 105 ps in row 0 and 73 and 92 ps in row
  1 after routing, against 87 and 88 ps estimated: the tile pins spread over
  51.6 ps where the estimate spread them over 11.6 ps.
- Estimating every clock wire at 20.3 ohm (M4) and 0.105 fF per um instead
  brought the registers below the spine's roots to within 11 ps of the routed
  figures (intake: 201 ps below the west port root estimated, 199 ps routed)
  and the drain's, below the east root, to within 19 ps, and left the spine
  3 ps a stage slow; 0.12 fF per um left it 6 ps a stage slow.

Changes
-------

- ``a0717e2`` (``clock_procs.tcl``, ``post_cts.tcl``, ``balance.tcl``,
  ``hold_repair.tcl``, ``clock_tree.tcl``, ``row1_branch.tcl``,
  ``back_end.mk``): every net of the scripted tree (the port buffer's net,
  the roots', the trunks', the spine's, the delay stages' and the tile
  tree's) takes the register trees' non-default rule (double spacing), and
  the tree step, the balancing session and the repair sessions estimate clock
  wires at 20.3 ohm and 0.100 fF per um (``CLOCK_WIRE_RES``,
  ``CLOCK_WIRE_CAP``). It sits on the spine commit of top-d09.
- ``4cfc9d6`` (``rtl/top/tiler_counters.sv``): the counters' sums
  (``count_plus_one``, ``count_plus_two``, ``count_plus_three``) carry
  ``(* keep *)``. The reason is in the reports: ``in_valid`` into the
  counters missed setup on every routed top (top-d07 -131 ps at sign-off),
  since synthesis folded the event into each 32-bit incrementer's carry
  chain, four OR levels deep. The function is unchanged. ``signoff run
  signoff/tiler.toml --only lock,design,bench,mutants,coverage`` on it passed
  all five: bench 15 of 15 items, coverage 4 of 4 (1 of 442 points left out,
  as before), mutants 2 of 2 with the same seven survivors as bench-03
  (843 s). At detailed placement with an ideal clock (estimate), the worst
  path from ``in_valid`` into the counters went from -20.4 to +4.8 ps, with
  one OR level left, and the top's worst setup from -20.4 to -12.6 ps.
- ``0ba34b2`` (``pre_global_route.tcl``): before global routing, a repair
  buffer whose net would cross a tile row between its driver and its load is
  moved into its driver's channel, and the upper row's four level-1 tile tree
  nets lose the spacing rule (below).

Top-d10: the new tree on top-d07's placement, to global route
---------------------------------------------------------------

Top-d10 ran ``a0717e2`` from top-d07's placement (as top-d09 did) at
``NUM_CORES=6``, to global route, and was not routed further: its repair
passes ended worse than top-d11's (below), which had the counters change as
well, and the machine had room for one detailed route beside ``make
signoff``.

- The tree step gave the rule to 33 more tree nets. Every tree came out
  faster in the estimate: the tile pins at 390.0 ps before any delay (top-d09
  at the same step: 466.3 ps), the east tree, the latest, at 689.7 ps, to
  which the others are brought (top-d09: 802.9 ps). The tile root took spine stage 3 and one
  delay buffer (tile flops 704.1 ps), the core root stage 9, the west port
  root stage 11; at the slow-corner session the AXI root took stage 10, the
  scissor root stage 13 and a delay buffer, the snapshot root stage 11 and
  two. All 675 port registers stood within 30 ps of their mean (676.0 ps).
- Repair passes (estimate, SS then FF): setup -187.0 ps before repair, -101.6
  after the first slow pass; the first fast pass put in 7,505 hold buffers,
  stopped at the buffer cap and left -10.2 ps; the second slow pass ended at
  -147.0 ps (TNS -51,295 ps), against top-d09's -169.7 ps (TNS -67,200 ps);
  10,715 hold buffers in all (top-d09: 13,888). The scan-input isolation,
  run for the first time with its margin in ps, gave 766 and 974 scan inputs
  nets of their own in the first two passes (top-d09: 721 and 206).
- The worst setup paths at the tree step (estimate) were ``in_valid`` into
  the counters (-179.2 ps: one input buffer, three hold buffers and four OR
  levels in the counters' carry chain, with the capture clock 109 ps before
  the input's reference) and the reorder's scan enables (-147 ps).
- Global route: 0 overflow after 20 minutes, of which four rounds of 30
  extra iterations each ended with the router taking the spacing rule off one
  of the upper row's level-1 tile tree nets (``clock_tile_r1_l1_0_net`` to
  ``_3_net``), where the middle channel ran out of tracks.

Top-d11: the new tree and the counters change, from synthesis to GDS
----------------------------------------------------------------------

Top-d11 ran the branch ``top-d11`` (``a0717e2``, ``4cfc9d6`` and, for its
global route on, ``0ba34b2``) from synthesis at ``NUM_CORES=6``: synthesis,
floorplan and placement with 3 threads, then the tree, the repair passes, the
global and detailed routes and the final report with 6, beside ``make
signoff``.

- The tree step brought the trees to the east tree's 687.9 ps (estimate) with
  the same taps as top-d10 (tile root on spine stage 3 and one delay buffer,
  core root stage 9, west port root stage 11); at the slow-corner session
  the AXI root took stage 10, the scissor root stage 13 and one delay buffer,
  the snapshot root stage 11 and one. All 674 port registers stood within
  30 ps of their mean (674.8 ps).
- Repair passes (estimate): setup -208.6 ps before repair, -86.1 ps after
  the first slow pass; the first fast pass needed 2,589 hold buffers and
  left +7.5 ps (top-d10: 7,505, stopped at the cap); the second slow pass
  ended at -86.1 ps (TNS -6,900 ps), the last fast pass at +10.0 ps. 4,907
  hold buffers in all (top-d10: 10,715; top-d09: 13,888). At the tree step's
  database the worst setup paths were the tile scan outputs into the
  ``scan_out`` ports (-84.8 ps), the dispatcher's edge products (-55.5 ps)
  and the drain's clock-gate enables (-55.0 ps); ``in_valid`` into the
  counters was no longer among the worst 25.
- The first global route ended with 180 overflow on M3, all on one net: the
  tree step's long-wire repair had strung four buffers along a top scan chain
  net from ``u_counters/count[195]`` in the west end to
  ``u_reorder/landing_mask[0][56]`` in the east strip, two in the middle
  channel and the next two in the south channel, so one of its nets rose
  over the lower tile row, where the router finds no vertical capacity (as
  the upper row's clock branch did on top-c08). ``0ba34b2`` moves such a
  buffer into its driver's channel before the global route (two buffers here)
  and takes the spacing rule off the upper row's four level-1 tile tree nets,
  which the router had taken it off in top-d10 and in this first attempt,
  after a round of 30 extra iterations each. The global route then took
  128 s with 0 overflow (top-d10: 20 minutes).
- The detailed route ended its ten iterations with 14 violations (76 minutes,
  peak 18.4 GB): 7 shorts, 3 end-of-line keep-outs, 3 cut spacings and a
  metal spacing, all within x 9.2 to 12.3 um and y 140.3 to 146.4 um, at the
  west edge beside the setup store's SRAM, the place where top-d09 left 41.
  48,144 standard cells (fill, decap and taps left out), utilization 77.0%.

.. image:: top_route_d11.png

The routed clock against the estimate (exploratory, the flow's own extraction)
-------------------------------------------------------------------------------

Mean arrivals at SS, the tree step's estimate (``4_cts``, 20.3 ohm and
0.100 fF per um) against the routed database with the flow's OpenRCX
parasitics:

.. list-table::
   :header-rows: 1

   * - Point
     - estimate
     - routed
     - top-d09 routed
   * - spine stage 12
     - 508.6 ps
     - 488.3 ps
     - 496.8 ps
   * - east trunk stage 8
     - 346.2 ps
     - 372.7 ps
     - 432.8 ps
   * - east root output
     - 444.9 ps
     - 484.5 ps
     - 536.6 ps
   * - intake registers
     - 691.8 ps
     - 678.8 ps
     - 660.9 ps
   * - dispatcher registers
     - 668.4 ps
     - 677.0 ps
     - 659.7 ps
   * - drain registers
     - 669.5 ps
     - 746.7 ps
     - 782.8 ps
   * - reorder registers
     - 677.1 ps
     - 737.3 ps
     - 789.0 ps
   * - ``axi_clk`` registers
     - 653.5 ps
     - 639.8 ps
     - 664.6 ps
   * - every ``clk`` register
     - 674.8 ps
     - 714.2 ps
     - 735.0 ps

- The spine now runs within 2 ps a stage of its estimate, and the trees on it
  (intake, dispatcher, AXI) within 20 ps of theirs.
- The east trunk runs 3 ps a stage slower than estimated even with the
  spacing rule, and the east tree below its root 44 ps slower (drain: 262 ps
  below the root routed, 225 ps estimated), so the drain and the reorder
  stand 60 to 80 ps after the rest: the east strip's register tree is where
  the estimate is still short.
- ``make tiler-clock-report`` misses 5 of 9 targets (top-d09: 6, top-d07:
  7): tile pins at 549.1 ps worst and 37.9 ps spread, 816.9 ps to the latest
  flop, 186.1 ps of skew, 645.2 ps to the latest ``axi_clk`` register; the
  scissor registers (+16.9 ps) and the snapshot registers (-6.2 ps) now meet
  their 30 ps match to ``axi_clk``. No SLVT cells at the top.
- Timing on the flow's extraction (exploratory, scan enable left free, as the
  flow leaves it): worst setup -170.1 ps at SS, on ``in_data[11]`` into the
  intake, through nine hold buffers and its input buffer, one of which drives
  22.5 fF with 185 ps of slew; the input budget counts from a reference at
  768.1 ps (late) and the register captures at 625.1 ps (early). Worst hold
  at SS -20.4 ps (scan inputs in the drain and the dispatcher).

Sign-off
--------

``signoff run signoff/tiler.toml -j 5 --record`` on top-d11, every check in
both modes, beside ``make signoff``'s own top sign-off (summary lines in
``top_d11_signoff.txt``):

.. list-table::
   :header-rows: 1

   * - Item
     - top-d07
     - top-d11
   * - setup SS / TT / FF, functional mode
     - -186 ps / met / met (616 endpoints at SS)
     - -170 ps / met / met (310 at SS, 5.3 ns in all)
   * - output setup SS / TT / FF (tile scan outputs)
     - -61 / -32 / -18 ps
     - -59 / -2 ps / met
   * - hold SS / TT / FF, functional mode
     - -82 / -83 / -100 ps (813 at FF)
     - -20 / -18 / -26 ps (59, 131 and 1,030 endpoints)
   * - hold in the shift mode, SS / TT / FF
     - -120 ps (AXI inputs)
     - -20 / -18 / -26 ps
   * - port skew at ``clk``, SS / TT / FF
     - 151 / 141 / 131 ps (392 of 675 over at SS)
     - 63 / 49 ps / met (44 and 6 of 674 over)
   * - clock slew at TT (limit 60 ps)
     - 86.4 ps, 4 pins
     - 120.1 ps, 7 pins (``u_setup_store/fetch_valid`` the worst)
   * - slew, data pins at SS
     - 24 pins, 0.518 ns
     - 22 intake pins, 0.475 ns
   * - routing, LVS
     - pass; LVS fails its 'tool:' row only
     - routing fails (8 of 12 items: 7 shorts, cut spacing, end-of-line and
       metal spacing, all at x 9 to 13 um, y 140 to 147 um); LVS finds 6
       shorts there
   * - drc
     - pass
     - pass (394 of 1,968 windows)
   * - levels
     - pass when run again with the tile's folder in place
     - fails: the tile's sign-off report predates the counters change
       (``rtl/top/tiler_counters.sv``); the tile's
       sign-off run again on the current RTL gave SIGNOFF PASS (27 checks,
       1,199 s), and ``--only levels`` then passed

- **Hold and port skew follow the tree.** With the spine's trees within 20 ps
  of their estimate, the intake's registers no longer stand 127 ps after the
  mean, as on top-d07: port skew went from 151 to 63 ps at SS (the worst
  register now ``u_counters/count[5]``, 63 ps before the mean) and is met at
  FF, and hold from -100 to -26 ps at FF. What is left of hold is the tiles'
  outputs into the reorder (``res_out[79]`` of the last lower tile into
  ``landing_mask``, -26 ps at FF), whose east tree came out 60 to 80 ps later
  than estimated, and scan inputs in the drain and the dispatcher at SS.
- **Setup is the input budget.** ``in_data[11]`` into the intake (-170 ps):
  the budget counts from a reference register at 768 ps (late, with the 5%
  derate) and the intake's register captures at 625 ps (early), and the input
  runs through nine hold buffers and its input buffer, one of them driving
  22.5 fF with 185 ps of slew. ``in_valid`` into the counters still misses,
  by 62 ps (top-d07: 131 ps), with the counters' registers on the core tree
  about 60 ps before the mean.
- **The flow's extraction matched sign-off.** OpenRCX on the routed database
  gave -170.08 ps of setup and -20.36 ps of hold at SS; sign-off read
  -170.08 and -20.36 ps.
- Own checks on top-d11: ``make tiler-scan`` shifted all 20 chains (390 s);
  ``make tiler-well-taps`` and ``make tiler-abutting-nets`` pass;
  ``make tiler-clock-report`` misses 5 of 9 (above); ``make flat-timing`` reads the tile models
  optimistic by up to +60.4 ps on setup and +41.9 ps on hold at SS and +31.9
  and +24.8 ps at FF (120 and 119 of 122 pin groups over 10 ps; top-d07:
  +61.4, +41.7, +31.2 and +24.5 ps), 1,056 s.

``make signoff`` in one pass
----------------------------

``make signoff`` ran from a clean clone of ``03efa6d`` (main's flow of
top-d07, before the merge of top-d11) with an empty environment, at its
default of 8 threads and 8 sign-off jobs, from 13:42 to 17:32 UTC: 230
minutes, with top-d11's flow (6 threads) and sign-off (5 jobs) beside it for
most of that time. Its top's detailed route peaked at 20.0 GB with
top-d11's (18.4 GB) beside it, and neither was ended. 15 of its 22 steps
passed:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Outcome
   * - tile to GDS, views, sign-off
     - 2,322 s, 71 s, 895 s
     - SIGNOFF PASS
   * - tile scan shift and its bad input
     - 35 s, 36 s
     - pass
   * - tile clock report and its bad input
     - 0 s each
     - failed: ``FLOW_HOME`` unset
   * - top to GDS, views
     - 6,795 s, 120 s
     - 0 router violations (detailed route 55 minutes)
   * - top sign-off
     - 2,745 s
     - SIGNOFF FAIL: slack, clocks, electrical; 25 checks pass
   * - top scan shift and its bad input
     - 334 s, 358 s
     - pass
   * - top clock report and its bad input
     - 0 s each
     - failed: ``FLOW_HOME`` unset
   * - well taps, abutting nets, each with its bad input
     - 16 and 17 s, 2 and 2 s
     - pass
   * - flat timing and its bad input
     - 0 s each
     - failed: ``FLOW_HOME`` unset
   * - four-state and its bad input
     - 26 s, 34 s
     - pass

- The clock report and flat timing scripts read the kit's views from
  ``FLOW_HOME``, which the Makefile set for its own use but did not export;
  every earlier run had it in the shell's environment. Commit ``5d4f26f``
  exports it. The six steps were run again in the same folder, each from an
  empty environment, with that commit picked onto the clone: the tile's
  clock report passed (21 s), the top's missed 7 of 9 targets (40 s, as on
  top-d07), flat timing gave its figures at both corners and failed as on
  top-d07 (1,129 s; up to +65.1 ps setup and +41.7 ps hold at SS), and each
  bad input was rejected by its check's own verdict (14, 27 and 62 s). With
  those, every step of ``make signoff`` runs from an empty environment, and
  what fails is the design's misses.
- The top's sign-off on this rebuild of top-d07's flow at 8 threads read
  setup -180 ps at SS (788 endpoints), hold -76 / -81 / -104 ps at SS / TT /
  FF and -120 ps in the shift mode, port skew 144 / 134 / 124 ps and clock
  slew 82.8 ps at TT; drc, routing and the rest pass, LVS and parasitics
  fail only their 'tool:' rows. Its clock report (run again) misses 7 of 9,
  with 983.3 ps to the latest flop. These are top-d07's figures within a few
  ps, at another thread count.

Left open and next
------------------

- The east tree: its trunk's stages ran 3 ps a stage and its register tree
  44 ps slower than estimated, so the drain and the reorder stand 60 to
  80 ps after the other trees, and the tiles' outputs into the reorder miss
  hold at FF. The estimate there needs its own figures, or the east tree's
  register tree a shape the estimate follows.
- The east tree sets every tree's latency (about 750 ps routed), and the 5%
  derate on that much unshared clock costs each input port about 140 ps of
  its window; the input hold buffers that this asks for crowd the west edge,
  where the last router violations and LVS shorts stand. A faster east tree
  (fewer, stronger stages, or roots nearer its sinks) is the next change to
  the tree, and room at the west edge for the intake's hold buffers the next
  to the floorplan.
- Clock slew at TT (120.1 ps on 7 pins) is new with top-d11. The worst pin,
  ``u_setup_store/fetch_valid``'s clock at x 66.8, y 211.4 um, hangs at the
  end of 169 um of wire from a buffer that the tree step's long-wire repair
  put in the middle channel (``wire11834``, BUFx12, at x 140.0, y 122.6 um);
  the other six pins are not yet traced.
- A hold repair on the routed database is not a flow stage yet (run record
  "Top level: one shared delay spine at the port").
- ``make signoff`` has not run on main since the merge of top-d11.
