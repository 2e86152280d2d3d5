Top level: slow-corner balancing, port and scissor roots (top-d05 to top-d07)
=============================================================================

This record follows "Top level: matched AXI branch, scan-input buffers, setup
one corner a session" (top-d04). It states what top-d04's databases showed,
the three changes to the top's clock tree that followed, and the runs that
tried them: top-d05 (stopped in detailed routing), top-d06 (routed, signed off
for slack, clocks and electrical only) and top-d07 (routed, every check of
``signoff run`` with ``--record``). All three start from top-d04's placement;
the tree step and everything after it ran again. Figures marked "estimate" are
the flow's own timing on placement parasitics; "exploratory" marks timing
sessions run by hand on a database, which are not sign-off results.

What top-d04 showed
-------------------

- **The tree step misjudged the divided clock.** The tree step loads both
  corners, and there OpenSTA gives ``axi_clk`` the fast corner's latency up to
  the divider's clock gate at the slow corner as well. On top-d04's
  ``4_1_cts.odb`` the tree step read the ``axi_clk`` registers at 842.3 ps; a
  session with the slow corner alone reads 959.5 ps on the same database
  (exploratory), and sign-off read 994.3 ps after routing. The AXI root had
  been given 11 trunk stages too many, which put the AXI inputs 254 ps over
  hold in the shift mode.
- **Port skew comes from where the port registers sit on the big trees.** Of
  the 675 registers on ``clk`` port paths, sign-off's mean at SS was 836.6 ps;
  the intake's 344 stood 40 to 62 ps after it, the 33 counter registers that
  ``in_valid`` reaches 74 to 120 ps after it, the drain's nine input
  registers about 98 ps before it and two credit-pipe registers 132 ps before
  it (sign-off's sink arrivals, grouped by hand).
- **The late port registers drew hold buffers onto the inputs.** The worst
  setup path at SS, ``in_valid`` into ``u_counters/count[31]`` (-270 ps), ran
  through 13 hold buffers, 10 of them (261 ps) ahead of the intake's logic,
  placed because the counters stood 111 ps after the mean.
- **The scissor paths lost 184 ps to skew**: ``scissor_core[35]`` launched at
  970 ps and ``u_dispatch/.../next_product_b[23]`` captured at 786 ps.

Changes
-------

- ``balance.tcl`` (commit ``2577363``), a session of its own with the slow
  corner alone between the tree step and the repair passes: it delays the AXI
  root by trunk stages to the mean of the ``clk`` registers, then matches the
  scissor and snapshot registers to the ``axi_clk`` mean, then gives each group
  of port registers more than 30 ps before the ``clk`` mean a branch buffer and
  delay buffers at their clock pins. Late groups are only reported: moving
  them up their tree (a trial on top-d04's tree step) made the drain's output
  groups 50 ps later, since the earlier net then drove the wire to every
  group. The second slow repair pass repairs slew and capacitance again
  (top-d04 left 26 intake data pins over the slew limit at SS).
- Port trees (commit ``e5f0a2b``): the tree step finds the port registers as
  sign-off does, in the functional mode with the scan enable held at 0, and
  puts each of them, or the clock gate in front of it, on a west or an east
  port root, whose small tree is delayed to the common latency by trunk
  stages like the other trees (66 sinks: 47 west, 19 east).
- Scissor and snapshot roots (commit ``9c9c6ee``): the scissor capture
  registers and the counter snapshot gate get roots of their own beside the
  port, delayed by trunk stages to the ``axi_clk`` mean in the slow-corner
  session. On top-d06 they were delayed by chains of delay buffers at their
  clock pins: at the tree step the scissor registers stood 22 ps after the
  dispatcher's registers at SS and 135 ps before them at FF (exploratory, the
  estimate at each corner alone), since a chain of small cells speeds up at FF
  and the trunk's wire does not, and the fast pass's hold buffers on the
  scissor outputs then put the scissor paths into the counters 252 ps over the
  period at SS.

Own checks now pass only on their own failure verdict for a bad input
(``scripts/expect_reject.sh``, in CI and in ``make signoff``), and ``make
flat-timing`` times both corners whatever the first one gives (commit
``2577363``).

The runs
--------

Top-d05 (commit ``2577363``) ran the slow-corner session without port or
scissor roots. It left 162 of 675 port registers more than 30 ps from the mean
at its end (estimate). It was stopped in detailed routing once top-d06's tree
step, started beside it, read 1 of 675 (estimate); it has no sign-off.

.. list-table:: Tree step and slow-corner session (estimate, slow corner)
   :header-rows: 1

   * - Run
     - ``clk`` mean
     - ``axi_clk`` mean
     - Port registers over 30 ps
     - Scissor, snapshot
   * - top-d05
     - 840.5 ps
     - 820.6 ps (9 trunk stages)
     - 162 of 675 (841.3 to 957.3 ps)
     - 816.3, 827.6 ps (delay buffers)
   * - top-d06
     - 812.1 ps
     - 796.8 ps
     - 1 of 675 (797.1 to 848.3 ps)
     - 792.7, 803.8 ps (delay buffers)
   * - top-d07
     - 817.9 ps
     - 805.6 ps
     - 1 of 675 (798.3 to 858.8 ps)
     - 811.5, 830.3 ps (11 trunk stages each)

.. list-table:: Repair passes (estimate)
   :header-rows: 1

   * - Pass
     - top-d05
     - top-d06
     - top-d07
   * - slow 1
     - setup -194.9 ps, 3,254 hold buffers
     - setup -121.7 ps, 3,250
     - setup -119.9 ps, 3,457
   * - fast 1
     - 7,135 hold buffers, hold +3.4 ps
     - 7,588, stopped at the buffer cap, -46.7 ps left
     - 7,629, stopped at the buffer cap, -46.7 ps left
   * - slow 2
     - setup -188.0 ps (TNS -150,507)
     - setup -177.5 ps (TNS -104,734)
     - setup -177.8 ps (TNS -103,425)
   * - fast 2
     - 29 hold buffers
     - 3,011
     - 2,758, hold +9.8 ps

Top-d07: global route without overflow (631,867 um), detailed route 0
violations in 58 minutes at 8 threads (peak 20.3 GB), 53,267 standard cells,
utilization 77.2%.

.. image:: top_route_d07.png

Sign-off
--------

``signoff run signoff/tiler.toml --only slack,clocks,electrical -j 3`` on
top-d06 (12 minutes) and ``signoff run signoff/tiler.toml -j 7 --record`` on
top-d07, every check in both modes (summary lines in
``top_d07_signoff.txt``):

.. list-table::
   :header-rows: 1

   * - Item
     - top-d04
     - top-d06
     - top-d07
   * - setup SS / TT / FF, functional mode
     - -270 / -19 ps / met (850 endpoints at SS)
     - -351 ps at SS (798)
     - -186 ps / met / met (616 at SS, 25.1 ns in all)
   * - output setup SS / TT / FF (tile scan outputs)
     - -100 / -55 / -27 ps
     - -97 / -60 / -37 ps
     - -61 / -32 / -18 ps
   * - hold SS / TT / FF, functional mode
     - -43 / -38 / -31 ps (286 at FF)
     - -115 / -89 / -70 ps (652 at FF)
     - -82 / -83 / -100 ps (813 at FF)
   * - hold in the shift mode, SS
     - -254 ps (AXI inputs)
     - -153 ps (AXI inputs)
     - -120 ps (AXI inputs)
   * - port skew at ``clk``, SS / TT / FF
     - 134 / 126 / 130 ps (383 of 675 over)
     - 65 / 63 / 58 ps (47, 1, 1 over)
     - 151 / 141 / 131 ps (392, 384, 384 over)
   * - clock slew at TT (limit 60 ps)
     - 74.7 ps, 2 pins
     - 82.4 ps, 4 pins
     - 86.4 ps, 4 pins
   * - slew, data pins at SS
     - 26 pins, 0.579 ns
     - 18 pins, 0.541 ns
     - 24 pins, 0.518 ns

On top-d07, 23 checks pass: lock, size, design, placement, structure, grid,
equiv, crossings, corners, bench, coverage, power, exceptions, constrained,
sdc, macros, gatesim, routing, rtl, mutants, goals, IR drop (VDD 1.13%, VSS
1.12%) and drc (394 of 1,968 windows, 3,294 s). LVS and parasitics fail only
their 'tool:' rows. The run took 55 minutes at 7 jobs. Two items of it were
wrong for a reason in this build folder, not in the design: the tile's own
sign-off folder was missing from it, so levels failed ("no run of its own has
judged this GDS") and power counted the tiles at nothing (61.95 mW). Run
again with the folder in place (``--only power,levels --record``), levels
passes and power reads 262.68 mW at SS on the workload, which
``runs/signoff.csv`` now holds.

What the sign-off shows
-----------------------

- **Setup improved where the clock was the cause.** The scissor paths into
  the counters no longer lead: the worst at SS is ``in_data[131]`` into the
  intake (-186 ps), then the scissor paths into the dispatcher (-185 ps, 112
  endpoints), ``out_ready`` into the drain's output gate (-148 ps), the scissor
  paths into the counters (-131 ps, 30), the edge functions (-70 ps, 50) and
  the reorder's buffers (-65 ps, 376). TT and FF meet setup.
- **The west trees came out late after routing on top-d07.** At SS every
  register of the west port tree stood 122 to 151 ps after the ``clk`` mean
  (the intake's 345, the 33 counter registers, the divider's phase register
  and the reset synchronizer's port register), where the slow-corner session
  had them within 41 ps; on top-d06, with the same port tree, they stood 41
  to 65 ps after it. The west port root's nine trunk stages, each driving
  100 um of M4, took 51 to 68 ps each after routing on top-d07 against 39 to
  69 ps on top-d06 and about 56 ps estimated (exploratory: clock paths of
  ``u_intake/record_valid`` on each run's sign-off parasitics; the estimate
  is 807.6 ps after nine stages and one delay buffer from 278.0 ps). The
  stage wires lie on M4 at their half-perimeter length on both runs. What
  changed is the scissor and snapshot chains, 22 more trunk stages of 100 um
  that top-d07 put on the same twelve rows above the roots as the other
  chains, where the wires of different chains run side by side.
- **Hold follows the late west tree.** At FF, 325 of the 813 hold misses are
  ``in_data`` into the intake (-88 ps) and 32 ``in_valid`` into the counters
  (-84 ps): their registers stand about 110 ps after the reference register
  that the port budgets count from, where the flow's last pass saw them met.
  The counters' snapshot registers stand 74 ps after the ``axi_clk`` mean at
  SS (clock report below), and 259 of the misses at FF run from the counters
  into them.
- **Clock slew**: the four pins over 60 ps at TT are port registers behind the
  balance session's branch buffers (``u_intake/record_valid``, 86.4 ps).

Own checks on top-d07: ``make tiler-clock-report`` misses 7 of 9 targets (tile
pins 642.6 to 681.9 ps, registers 709.5 to 991.5 ps with a mean of 841.1 ps,
``axi_clk`` registers at a mean of 866.0 ps, scissor registers 51.4 ps and
snapshot registers 75.6 ps at most from it; 53,267 cells, no SLVT,
utilization 77.2%); ``make tiler-well-taps`` (0 of 4,167 merged n-wells
without a tap), ``make tiler-abutting-nets`` (8,260 nets without a wire, all
between touching tile pins) and ``make tiler-scan`` (all 20 chains, 380 s)
pass. ``make flat-timing`` on top-d07's sign-off netlist and parasitics (the
tile's from tile-r04) fails: the models read up to +61.4 ps of setup and
+41.7 ps of hold more than flat timing at SS and +31.2 and +24.5 ps at FF (121
and 117 of 122 pin groups over the 10 ps limit), in 22 minutes for both
corners. ``make flat-timing-bad`` (the slow model timed at FF against the FF
flat figures) is rejected for the right reason: 122 of 122 pin groups differ.

The sign-off command's two 'tool:' rows were tried again with signoff 1.6d
on top-d04 (``--only lvs,parasitics``, 7 minutes): both fail as before.

What is left
------------

- Stage chains that do not disturb each other, so that the routed chains
  keep their estimate. A trial on top-d07's placement that gave each stage a
  row of its own and each stage wire the root's double-spacing rule reached
  the slow-corner session with 0 of 675 port registers more than 30 ps from
  the mean (798.6 to 846.3 ps), but its detailed route still had 476
  violations (shorts and end-of-line keep-outs on M2 to M5) at the ninth of
  its ten iterations, where top-d07's ended with none. It was stopped there,
  without a sign-off, and its change is not in this commit; which of the two
  parts crowds the router is not known.
- The input paths into the intake and the drain's output gate
  (``in_data``, ``in_valid``, ``out_ready``, -186 to -148 ps at SS) and the
  scissor paths into the dispatcher and the counters (-185 and -131 ps):
  logic from the ports and the scissor registers that does not fit its share
  of the period beside the 5% clock derate on about 800 ps of clock path
  that the reference register and the capture register do not share.
- Hold at FF (-100 ps, 813 endpoints) and in the shift mode (-120 ps at the
  AXI inputs).
- Port skew (151 ps at SS), clock slew (86.4 ps at TT), data slew (24 pins at
  SS), the tile scan outputs (-61 ps), flat timing and the clock targets.
