Shetland-TLR design review
==========================

The plan was reviewed twice before the RTL was written, and its top clock
distribution twice more, each time before it was routed, by readers who had
only the requirements and the plan and worked concrete cases through it. The
table keeps every finding with its failing case, its severity, the fix that
the plan and the interface specification now carry, and the bench run or
sign-off run that covers it. Bench runs are named by their plusargs.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - With 14 lanes each lane waited 16 cycles, so even jobs with p = 0
       issued at 14/16 per cycle. With 12 lanes, a hop taken from the
       sequence number gave lane 0 a second job 5 cycles after its first at
       the wrap from 254 to 0.
     - serious
     - The lane comes from a per-row rotation pointer. The dispatcher
       reserves each lane for the bound ``r`` of the interface
       specification, section Reservation bound.
     - RTL assertions that p never exceeds r and that no job reaches a busy
       lane, in every bench run; ``+test=workload``
   * - 2
     - Row 0 jobs 0 to 16 with p = 16 down to 0 land one record per cycle on
       banks 0 and 2 while the drain reads every cycle. A buffer that writes
       only its oldest record grew to 5 to 7 entries and lost a mask.
     - serious
     - The write buffer writes any waiting record whose bank is free, one for
       each bank and cycle. The occupancy model found at most 2 entries at 16
       lanes, and the RTL keeps 4.
     - ``+test=directed`` (descending-p sequence, 12 down to 0, since no job
       has more than 12 partial children); RTL assertion on the buffer depth
   * - 3
     - Tags arriving in step with the drain's reads of the same bank kept the
       one-entry skid full, and one cycle of ``out_ready`` low then lost a
       tag.
     - serious
     - The held tag and the next tag are written in the same cycle, since
       consecutive sequence numbers fall in different banks.
     - ``+test=stalls``; RTL assertions on the skid
   * - 4
     - Primitives of one macro-tile each give at most 500 records per 1000
       cycles, since the intake takes one record every two cycles.
     - serious
     - The workload's primitives span at least two macro-tiles after
       clamping, with p spread over 0 to 12.
     - ``+test=workload`` and its ``FIGURE records_per_kcycle`` line
   * - 5
     - A core reset forcing the divider phase gave two ``axi_clk`` edges
       943 ps apart in the middle of an AXI write.
     - serious
     - The phase is set only by the AXI reset, and the enable is never high
       in two successive cycles.
     - ``+test=core_reset`` with AXI traffic and every response checked;
       RTL assertion on the enable
   * - 6
     - The master outside could not know which ``clk`` edges are ``axi_clk``
       edges.
     - serious
     - ``clk_phase`` is driven from a register, with its own output budget.
       The integration notes tell the integrator to align the master to it.
     - Bench phase checker in every run; sign-off port budget of
       ``clk_phase``
   * - 7
     - A reset falling between edges with valid and ready high completed a
       handshake on the edge where the reset took hold, and the write was
       dropped.
     - serious
     - Both resets are synchronized on assertion too (second review, case
       1). The ready outputs fall one cycle before the logic reset acts, so
       no transfer completes while the logic is in reset. A transfer in the
       synchronizer's window is accepted before the reset and discarded with
       its domain, and the AXI master shares the reset.
     - ``+test=reset_hold``, ``+test=reset_sweep``
   * - 8
     - A record put on the result chain just before the reset reached its
       lane arrived at the east end after a 16-cycle reset had ended.
     - serious
     - The east end is reset from the synchronizer and the minimum core
       reset covers the chain depth, 26 cycles against the 18 needed.
     - ``+test=core_reset`` and ``+test=both_reset`` at exactly 26 cycles
   * - 9
     - A core reset alone cleared the dispatcher's scissor, and an AXI reset
       alone left the dispatcher with the old one.
     - serious
     - The committed scissor lives in the AXI domain and the dispatcher
       samples it at the start of every primitive.
     - ``+test=core_reset``, ``+test=axi_reset``, ``+test=scissor_draws``
   * - 10
     - Counters on ``axi_clk`` counted every other core event.
     - serious
     - The counters count on ``clk`` and the AXI side reads a snapshot.
     - ``+test=workload`` comparing every counter with the bench's counts
   * - 11
     - The scissor and counter paths between the two trees carried 135 ps of
       fixed skew, needing 120 ps of hold delay at SS.
     - minor
     - The core-side capture and snapshot registers sit on a branch matched
       to ``axi_clk``.
     - Not covered yet: needs the clock tree, which has not been built
   * - 12
     - Port registers balanced to the tiles would leave no room for the port
       budgets.
     - none
     - Port budgets count from the mean clock arrival at each interface's
       own registers.
     - Sign-off port-budget checks, not run yet (needs the clock tree)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - 1
     - An asynchronous reset assertion that reaches synchronous-reset logic
       in the middle of a cycle can clear part of the committed scissor, or
       leave a counter half stepped.
     - serious
     - Fixed in the plan before the RTL: both resets are synchronized on
       assertion and release, and the ready outputs fall one cycle before
       the logic reset.
     - ``+test=axi_reset`` (scissor of x 1024 to 1279), ``+test=core_reset``
       (``PRIMS_ACCEPTED`` at 0x0FFF)
   * - 2
     - Setting the divider phase during an AXI reset could give two
       ``axi_clk`` edges one ``clk`` cycle apart.
     - serious
     - Fixed in the plan before the RTL: the phase change only lengthens one
       period to three ``clk`` cycles.
     - Bench phase checker through ``+test=axi_reset``; RTL assertion on the
       enable
   * - 3
     - With 12 lanes a lane's two-record queue could overflow.
     - serious
     - Already handled: ``LANES`` is 16, where the rotation spaces a lane's
       jobs by 16 cycles and the occupancy model found at most 2 records.
     - RTL assertion on the queue; ``+test=workload``
   * - 4
     - Software could not tell when queued primitives had been dispatched, so
       a scissor change clipped them.
     - serious
     - Fixed in the specification: the ``PRIMS_FINISHED`` counter and the
       rule for changing the scissor between draws.
     - ``+test=scissor_draws``

Clock plan review
-----------------

The top's clock distribution was rebuilt for latency after top-d11, and the
new plan was reviewed before it was routed, by a reader who had only the
requirements and the plan. Wire capacitance, M7's resistance and the fast
corner's scaling were the reader's assumptions, since the plan did not give
them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - 1
     - The scissor and snapshot registers stand at the ``axi_clk`` latency
       (at most 395 ps) and the latest tile flop at 547 ps, 152 ps apart at
       SS against the 100 ps skew target.
     - serious
     - The architecture puts these registers on a branch matched to
       ``axi_clk``, and the 420 ps ``axi_clk`` target cannot stand within
       100 ps of a 547 ps flop. The plan takes the skew target over the
       ``clk`` tree without that branch, and the clock report prints the
       spread with the branch as well.
     - ``make tiler-clock-report`` on top-e01, which prints both figures
   * - 2
     - The AXI root was held at a 395 ps mean, 25 ps inside the 420 ps
       target, while routing added 34.8 ps on top-d04.
     - serious
     - The AXI root is delayed until the latest ``axi_clk`` register stands
       at 375 ps, 45 ps inside the target.
     - top-e01: balance session and ``make tiler-clock-report``
   * - 3
     - With the trunk's stages 15% slower than estimated, the tile pins
       reach 395.8 ps and the latest flop 592.8 ps.
     - moderate
     - The tree step's figures are read against the budget before routing,
       and the routed figures against the tree step's.
     - top-e01 tree step and sign-off, against the budget in the run record
   * - 4
     - The tile's latest register stands at 197 ps against its 200 ps target.
     - minor
     - No change: the lane tile is signed off at that figure (tile-r04).
     - ``make tile-clock-report``
   * - 5
     - One join driving both rows puts the upper row's top node, at the end
       of the 112 um rise, about 14 ps after the lower row's.
     - moderate
     - The rise over a tile found no capacity in the global route (197
       overflow on M7 on that one net), so each row now gets a trunk of its
       own, the upper row's rising in the west end. The rows' trunks take
       the same number of stages, and the lower row's top nodes take the
       buffer size that matches the rows.
     - top-e01 tree step (rows within 0.5 ps) and ``make tiler-clock-report``
   * - 6
     - Hold between abutting tiles under different top nodes keeps little
       of the 40 ps margin once the 5% derates apply to the unshared tree.
     - moderate
     - No change to the tile. Hold between tiles is judged at sign-off.
     - top-e01 sign-off, hold at SS, TT and FF
   * - 7
     - The registers that launch into the first tile column and capture
       from the last share only the port stage with the tile tree, and need
       about 30 to 80 ps of hold on 300 to 590 bits at each boundary.
     - moderate
     - These registers get roots of their own: the launching ones stand
       25 ps after the common latency and the capturing ones 25 ps before
       it, as the tile's own edge registers do.
     - top-e01 sign-off, hold at SS, TT and FF
   * - 8
     - The pipe hops between the west trees and the east strip roots share
       only the port stage, and need about 56 to 106 ps of hold at SS.
     - moderate
     - Left to hold repair, which sizes each hop's buffers at both corners.
     - top-e01 sign-off, hold at SS, TT and FF
   * - 9
     - The scissor registers feed the dispatcher about 130 ps before it is
       clocked, which asks about 155 ps of hold at SS and 100 ps at FF.
     - moderate
     - The scissor and snapshot registers stand 15 ps after the ``axi_clk``
       mean, inside their 30 ps match, and hold repair pads these paths,
       which have about 1,000 ps of setup to spare.
     - top-e01 sign-off, hold and setup at SS
   * - 10
     - The plan's port window loss of a tenth of the latency left out the
       port register's distance from the mean (top-d11 lost 143 ps at
       750 ps).
     - moderate
     - The plan gives both parts, with top-d11's worst intake input.
     - Plan, section Top distribution
   * - 11
     - The clock distances fit 79 x 103 um tiles, not the plan's first
       sizing of 65 x 84 um.
     - minor
     - The Sizes section now carries the frozen outline.
     - Plan, Sizes
   * - 12
     - A middle-channel root fed from the nearest trunk stage would stand
       about 170 ps early and need four delay stages along the channel.
     - minor
     - Channel roots hang on the strip net, whose last stage stands at
       about the middle channel's height.
     - top-e01 tree step
   * - 13
     - The tile's clock port is budgeted with a BUFx8 driver, while the
       row trees' leaves are BUFx16f.
     - minor
     - No change: the tile's views are written without a port driver, and
       the top times the tile pin from the BUFx16f leaf that drives it.
     - top-e01 sign-off, clock slew

Clock plan review, second round
-------------------------------

After top-e04a the top's distribution changed in four ways. The channel
registers take feeds of their own from the port, a root with at most four
clock gates drives them without a tree, the launching registers stand 25 ps
after the tile flops, and each root's last delay buffer is sized. A reader who
had only the requirements and the plan worked these cases through before the
tree was routed. No flow step was run for this review, and the Covered by
column names the run or check that would show each case. The plan took up
findings 2, 3, 4 and 6 for top-e04e, as their Outcome says; the others stand as
written until a routed run shows them.

The plan gives no corner scaling, threshold voltage, clock-to-Q or pipe
layout, so the reader assumed the following. The top's tree cells are LVT,
since an LVT ``BUFx16f`` driving 180 um of the plan's M6 estimate gives the
plan's 60 ps stage. OpenSTA on small chains of kit cells, not on the design,
with the kit's LVT Liberty and the plan's wire figures, gives the corner
ratios used below. A trunk-like stage keeps 0.75 of its SS delay at FF, a
single buffer, gate or flop level keeps 0.58, and a long net's wire keeps
0.86, because the kit has one RC set for every corner. The tile's SLVT tree
is taken to keep 0.66. Clock-to-Q is 47 ps at SS and 25 ps at FF. The
``axi_clk`` registers' mean is about 360 ps, the tile's earliest flop about
492 ps (from the plan's 80 ps spread), and the launching registers spread
15 ps either side of their mean. The pipe stages are evenly spaced about
97 um apart, so the three east channel roots span about 200 um of their
feed's last net, and a channel root's own tree takes about 100 ps. The east
gates' roots tap the east trunk after four of its five stages.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - 1
     - The common latency is the later of the latest root and the tile
       flops, and the budget puts the tile flops at 545 ps. The budget
       still gives every other tree about 525 ps and the scissor step about
       150 ps. At 545 ps the step from the scissor and snapshot registers
       (about 375 ps) into the core is about 170 ps, which asks about 175 ps
       of hold at SS and 115 ps at FF.
     - moderate
     - The budget should give the other trees the tile flops' 545 ps and
       carry the larger step. The scissor capture registers' hold buffers
       then grow by about 20 ps on the stretch that their long clamp paths
       share, where top-e02 already lost setup, so their setup at SS must be
       judged against the new step. On top-e04e the step at FF was about
       170 ps, the tree step put up to twelve hold buffers on each scissor
       register's output, and the multiplier paths that share it stood at
       -124.2 ps at SS before the ECO. The ECO's setup passes mended them,
       and sign-off's misses at SS lie elsewhere (run record "Top level: the
       register trees rebuilt at their roots").
     - The tree step's root latencies against the budget, and sign-off setup
       at SS and hold at FF on the scissor capture paths
   * - 2
     - The launching registers' mean stands 25 ps after the tile flops, at
       570 ps, beside the tile's latest flop at 572 ps. With a 15 ps
       half-spread over the 600 job-chain registers and a last delay buffer
       that lands up to 13 ps late (case 4), their latest register reaches
       about 598 ps at the tree step, and 608 ps when the tile root is
       delayed to its 385 ps limit, against the plan's 595 ps for any flop.
       The ``clk`` spread without the scissor branch grows from about 80 ps
       to about 105 ps.
     - moderate
     - Place the launching roots by their latest register, at or below the
       tile's latest flop, and let their last delay buffer round down. Their
       mean then stands about 12 ps after the tile flops, which still gives
       the first column's west-edge registers about 32 ps of hold margin at
       SS. Taken up in part: from top-e04e both boundary groups stand 15 ps
       from the tile flops, where top-e04c put the launching registers at
       566.0 to 576.5 ps at the tree step with 25 ps.
     - ``make tiler-clock-report`` on the routed top (latest flop and
       ``clk`` spread), and sign-off hold at FF on the job chains into the
       first column
   * - 3
     - The capturing registers stand 25 ps before the common latency, not
       before the tile flops. When a root lands after the tile flops, as the
       gated roots did at 579.4 ps on top-e04a, they stand at about 554 ps,
       11 ps before the last column's east-edge registers (about 565 ps)
       instead of 45 ps. Their root shares only the port stage with the tile
       tree, so at FF about 35 ps of derate and 8 ps of uncertainty, less
       the 8 ps left of the offset and a 25 ps clock-to-Q, leave each of the
       560 result-chain bits about 10 ps short of hold.
     - moderate
     - Place the capturing registers 25 ps before the tile flops, as the
       launching ones are placed after them, so that both boundaries keep
       45 ps whatever root sets the common latency. The tree step should
       print how far the common latency stands after the tile flops. Taken
       up from top-e04e, with 15 ps (case 2).
     - Sign-off hold at SS and FF on the result chains into the east end,
       and the tree step's report of the common latency
   * - 4
     - Landing nearest lets a root stand past its target. Into a root's
       input the kit's LVT buffers from ``BUFx4`` to ``BUFx16f`` take 19 to
       31 ps at SS, so at the plan's 43 ps step the last buffer can vary by
       about 16 ps. The reachable delays leave gaps of about 27 ps, and a
       root can land 13 ps late. The AXI root then reaches 388 ps, and with
       the 34.8 ps that routing added on top-d04 the latest ``axi_clk``
       register stands at about 423 ps against 420 ps. The scissor and
       snapshot roots, aimed 15 ps after the ``axi_clk`` mean, can land 28 ps
       after it at SS and about 35 ps at FF, where the divider's gate lets
       the ``axi_clk`` registers gain about 7 ps, against their 30 ps match.
     - moderate
     - Roots whose target is a limit round down, which covers the AXI root
       and the launching registers (case 2). The scissor and snapshot roots
       should be aimed about 5 ps after the ``axi_clk`` mean, so that the
       nearest landing stays inside the 30 ps match at both corners. Taken
       up from top-e04e, with the roots aimed at the mean itself: on the
       routed top-e04c the snapshot registers stood 35.6 ps after it.
     - ``make tiler-clock-report`` on the routed top (latest ``axi_clk``
       register against 420 ps, and the scissor branch against the
       ``axi_clk`` mean at SS and FF)
   * - 5
     - A root that drives up to four gates without a tree has nothing
       between root and gate to equalize them, and its delay is set once for
       all four. Gates whose trees differ in depth differ by about 22 ps a
       level (the plan's two levels took 45 ps). Wire differs too, since from
       an LVT ``BUFx16f`` root a gate 20 um away sees the clock at 38 ps and
       one 150 um away at 75 ps at SS. Two such gates, with one and three
       levels below them, put their registers about 80 ps apart on one root.
     - moderate
     - Put on one root only gates whose trees have the same depth and that
       stand within about 60 um of it. Otherwise give each gate a delay
       buffer at its clock pin that brings the gates' register means within
       about 10 ps. The clock report should print the spread below each
       gated root.
     - ``make tiler-clock-report`` on the routed top (register spread below
       each gated root), and sign-off hold at SS and FF between the gates'
       registers
   * - 6
     - A gate's clock pin is a clock pin in the kit's Liberty, so sign-off's
       clock-pin slew limit for ASAP7, 60 ps at TT, applies to it. Four
       ``ICGx4`` gates on their own M5 branches from an LVT ``BUFx16f`` see
       34 ps at TT at 60 um, 57 ps at 100 um and 97 ps at 150 um. Driven by a
       ``BUFx4``, the smallest size a last delay buffer may take, they see
       80 ps at 60 um. Four gates add only about 9 fF, so the wire sets the
       slew and fanout does not.
     - moderate
     - The plan should name ``BUFx16f`` as the cell that drives the gates,
       with any sized delay buffer ahead of it, and keep every gate within
       about 90 um of wire from its root. A farther gate gets a buffer level
       of its own. Taken up from top-e04e: a root drives its gates only when
       each stands within 60 um of it, and the root is a ``BUFx16f`` with
       its delay buffers ahead of it. On top-e04c the two west port gates,
       150 um and more from their root at the port, saw 107 ps at SS at the
       tree step.
     - Sign-off's clock check (clock-pin slew at TT) and electrical check on
       the routed top
   * - 7
     - The east channel roots now share only the port stage with the east
       strip, where they shared about 220 ps of the east trunk before. On
       the hop from the strip into the channel (the credit pipe's first hop)
       the derates on about 500 ps each side cost about 50 ps at SS and 35 ps
       at FF. At FF the channel roots, which have about 73% of their latency
       in trunk-like stages, also stand about 10 ps after the strip's
       registers, so that hop asks about 53 ps against a 25 ps clock-to-Q.
       The hop between the west and east channel roots shares the spine only
       up to the east head's tap (about 180 ps) and asks about 37 ps of
       derate at SS. The east roots stand 29 ps apart along their 200 um
       last net at both corners, and the delay buffers that make this up at
       the nearest root give only 17 ps at FF, so the tag pipe's hops
       between them ask another 12 ps at FF.
     - minor
     - Left to hold repair, which pads each pipe hop at both corners. The
       west channel roots and the west end tap the same spine and share
       about 300 ps, so their hops ask only about 24 ps of derate. The lost
       reconvergence credit in the east is the price of taking the east
       channel roots off the strip, where they stood at 562 to 568 ps
       (top-e03).
     - The ECO's hold pass at FF, and sign-off hold at SS, TT and FF on the
       tag and credit pipes
   * - 8
     - Balanced at SS, the roots part at FF. With the plan's budget the tile
       flops come to about 384 ps at FF, the west end and east strip
       registers 3 to 4 ps before them, the channel roots about 5 ps after
       them, and both kinds of gated root about 20 ps before them, because a
       gate and its tree are about 258 ps of cell delay at SS (537.7 ps less
       the port stage, four east trunk stages and the root's wire). A gated
       register that feeds an ungated neighbour on the same side then needs
       about 15 to 20 ps of hold at FF, which SS does not show.
     - moderate
     - Left to hold repair at FF. The tree step should print every root at
       FF as well as at SS, so that the split is read before routing.
     - The ECO's hold pass at FF, and sign-off hold at FF
   * - 9
     - The plan hangs the east port registers on the strip net, but does not
       say where a port register behind a clock gate goes. If the coverage
       data registers load through a gate while ``out_valid`` does not (an
       assumption), the coverage interface is split between a gated root and
       the strip. At FF the gated root stands about 20 ps earlier (case 8).
       Added to the port trees' spread of -26 to +37 ps (top-d06) and a
       landing error of up to 13 ps, that gives about -59 ps against the
       47 ps that sign-off allows at every corner.
     - moderate
     - The plan should list the port registers that stand behind gates and
       give them a root of their own beside the port trees, balanced at FF
       as well as at SS.
     - Sign-off's port skew (clock check) at SS and FF
