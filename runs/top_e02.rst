Top level: the clock estimate taken from the route, and a timing ECO on the routed top (top-e02)
================================================================================================

This record follows "Top level: a clock distribution built for latency"
(top-e01). top-e01's routed clock came out later than the tree step had
estimated: the horizontal stages by 5 to 8 ps each, the vertical runs in the
east strip and the west end by up to about 100 ps, so that the east trees
stood late, the boundary registers missed hold, the latest flop stood at
665.3 ps and the skew at 133.6 ps. top-e02 keeps top-e01's placement and
structure, takes the estimate from that route, and adds a timing ECO stage
on the routed database. It was built in main's build from commit
``496e56f`` through the detailed route and from commit ``adf0dc5`` through
the timing ECO and the finish, on the tile views as now written. Figures marked "estimate" are the
flow's own timing on placement parasitics, "exploratory" marks sessions run
by hand.

The estimate by direction
-------------------------

The flow's extraction of top-e01's routed clock nets (``6_final.spef``,
which sign-off's own parasitics equal on these nets) gave, per um of wire
with vias and coupling:

.. list-table::
   :header-rows: 1

   * - Nets
     - Layer
     - Resistance
     - Capacitance
   * - spine, trunk and row stages (horizontal)
     - M6
     - 12.8 to 14.3 ohm
     - 0.108 to 0.127 fF
   * - delay stages and root nets in the east strip and west end (vertical)
     - M5
     - 19.7 to 21.0 ohm
     - 0.099 to 0.121 fF
   * - the single figure used for every clock wire before
     - M6
     - 11.9 ohm
     - 0.105 fF

The flow now estimates the clock wires with 13.5 ohm and 0.115 fF per um
horizontally and 20.0 ohm and 0.110 fF vertically (``set_wire_rc -clock
-h_resistance ... -v_capacitance``, back_end.mk), at the tree step, in the
balancing and repair sessions, and in ``make tiler-clock-report-cts``.

Trials at the tree step
-----------------------

Three tree steps were stopped before their repair passes, once their
latencies showed the next fix (tree step, estimate, SS):

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Result
   * - e02a
     - the estimate by direction alone
     - tile pins 370.9 ps (369.5 to 372.1) after the row match; the
       middle channel's east roots 589.6 to 608.4 ps unbalanced, the latest
       of every tree, so every tree was to be brought to 608.4 ps
   * - e02b
     - a feed of two trunk buffers from the trunk's net ahead of the strip
       net, along the middle channel, for the channel group's roots
     - the channel roots at 562.7 to 568.1 ps, the common latency 577.9 ps;
       but the first stage ahead of an east root cost 115 to 154 ps where
       the loop counted 60, so four roots overshot to 622 to 660 ps
   * - e02c
     - the first stage's cost counted as 150 ps up or down the east strip
     - the strip roots met their target; the east port root in the south
       corner still overshot (622.7 ps, one horizontal stage of 115 ps), and
       a delay buffer cost 43 ps where 35 was counted, which put a landing
       root 25 ps late
   * - e02d (built)
     - a stage counted as 115 ps, a delay buffer as 43 ps
     - every root within 20 ps of 577.9 ps

Tree step
---------

The tree step of e02d at SS (estimate, ``make tiler-clock-report-cts`` and
the step's own log):

.. list-table::
   :header-rows: 1

   * - Figure
     - top-e01
     - top-e02
   * - tile pins, spread
     - 352.3 to 354.4 ps, 2.1 ps
     - 356.9 ps worst, 3.4 ps (the clock report); 369.5 to 372.1 ps in the
       step's own reading
   * - common latency of the register trees
     - 553.6 ps
     - 577.9 ps
   * - latest flop, skew
     - 601.2 ps, 103.6 ps
     - 634.0 ps, 132.1 ps
   * - ``axi_clk`` registers, worst
     - 369.8 ps
     - 386.8 ps
   * - port registers at ``clk`` (balance session)
     - 512.8 to 584.8 ps, mean 535.8 ps
     - 534.0 to 601.8 ps, mean 560.8 ps
   * - clock targets met (estimate)
     - 7 of 9
     - 7 of 9

The common latency rose by 24 ps where the estimate now carries the vertical
runs' resistance, and the latest flop and the skew with it: the registers
behind the deepest gated subtrees stand about 55 ps after their roots' mean,
so the 595 ps target would need a common latency near 540 ps.

Setup at SS in the functional mode after the repair passes (estimate, scan
enable held low): -70.8 ps over 106 endpoints. 67 are the dispatcher's edge
products, 14 the counters, 14 the scan outputs, the rest clock gate enables
and the setup store's chip enables. The worst path starts at a scissor
capture register (``scissor_core[10]``), whose root is matched to the
``axi_clk`` registers at about 383 ps, while the edge product registers
stand at about 557 ps. The fast hold pass put ten hold buffers (290 ps at SS)
right at that register's output, on the stretch that its short paths and the
long path through the clamp share, since a session with the fast corner
alone sees no setup at SS. After the first slow pass, before any fast hold
buffer, setup stood at -34.6 ps; after the fast pass's 7,399 buffers, the
second slow pass came back only to -79.6 ps (-70.8 ps with the scan enable
held). top-e01's tree step read -62.3 ps on the same kind of paths.

Hold after the last passes: +10.0 ps at FF in the functional mode (23
endpoints mended in the second fast pass); the two shift-mode passes held
the 39 AXI outputs with 75 and 184 buffers (from -32.5 ps at SS and -45.6 ps
at FF).

Global route
------------

0 overflow on every layer in 46 s (M2 16.3% of its capacity, M5 10.8%, M6
6.8%, M7 5.5%), 600,908 um of wire over 54,306 nets.

Detailed route
--------------

The detailed route took 61 minutes at 8 threads and ended with 0 violations
(16,060 after the first iteration, 1,691, 1,197, 43, then 0), as top-e01's
did.

Timing ECO
----------

The timing ECO stage (run record "Top level: a timing ECO on the routed
database") ran on the routed database at 12 threads. Its first session reads
the routed database with the flow's extraction, as sign-off does. The routed
top before the ECO already held far closer to the tree step than top-e01
did:

.. list-table::
   :header-rows: 1

   * - Routed, before the ECO (flow's extraction)
     - top-e01 (sign-off)
     - top-e02
   * - setup at SS, functional mode
     - -86.6 ps, TNS -2,635 ps
     - -71.1 ps, TNS -2,114 ps (tree step: -70.8 ps)
   * - hold at SS
     - -23.0 ps, 192 endpoints
     - -17.7 ps, 3 endpoints
   * - hold at TT
     - -49.0 ps, 818 endpoints
     - -8.6 ps, 115 endpoints
   * - hold at FF
     - -47.4 ps, 1,560 endpoints (after the TT pass)
     - -23.0 ps, 394 endpoints (after the TT pass)
   * - output hold in the shift mode at FF
     - -93.7 ps, 267 endpoints
     - -21.7 ps, 25 endpoints
   * - slew misses at SS
     - 4
     - 6

The passes, one corner a session (``eco_summary.txt``):

::

    slow func hold:      hold -17.7 -> +10.3 ps, slew misses 6 -> 0, 108 nets changed
    typical func hold:   hold -8.6 -> +10.1 ps, 948 nets changed
    slow func setup:     setup -139.8 -> -25.9 ps (tns -261.8), 231 nets changed
    fast func hold:      hold -23.0 -> +10.0 ps, 3,942 nets changed
    slow func setup:     setup -436.2 -> -28.1 ps (tns -167.2), 277 nets changed
    fast shift hold:     hold -21.7 -> +10.0 ps, 209 nets changed
    slow func setup:     setup -196.6 -> -23.0 ps (tns -139.7), 187 nets changed

The passes took 12 minutes. Each hold pass at TT and FF costs setup at SS,
which its session can't see: the fast pass's delay cells put SS at -436.2 ps,
and the setup pass after it took them back to -28.1 ps, mostly by sizing and
by moving cells from RVT to LVT. The detailed route then routed the 7,351
nets whose pins changed.

The ECO's checks then time the routed result, each corner in a session of
its own:

::

    slow func check:    setup -27.5 ps (tns -323.9), hold +12.2 ps
    typical func check: setup +33.6 ps, hold +15.5 ps
    fast func check:    setup +47.1 ps, hold -15.0 ps (2 endpoints)
    fast shift check:   hold -15.0 ps (2 endpoints)
    0 signal nets without wires

The route stopped once on DRT-1231, 35 minutes in, at the data pin of a
write buffer register (``entry_mask[117]``) whose net had kept its wire, as
it had on top-e01. The stage took that net's wire off and routed again from
the last pass's database; the second route ended with 0 violations after
another 35 minutes. The stage took 88 minutes in all.

Routed clock
------------

``make tiler-clock-report`` on the finished database (the flow's OpenRCX
parasitics, SS):

::

    clk to tile clock pin, 16 pins, worst (ps)            360.1       <= 395  PASS
    tile clock pins, 16 pins, spread (ps)                   7.2        <= 15  PASS
    clk to any flop, top and tiles, worst (ps)            661.3       <= 595  FAIL
    skew, clk tree's top and tile registers (ps)          149.7       <= 100  FAIL
    clk to axi_clk register, all of them, worst (ps)      388.6       <= 420  PASS
    scissor capture mean less axi_clk mean (ps)            -6.7   -30 to +30  PASS
    counter snapshot mean less axi_clk mean (ps)          +26.2   -30 to +30  PASS
    SLVT share of standard cells (%)                       0.00        <= 28  PASS
    Clock report: FAIL, 2 of 9 targets missed

The tile pins came out 3.2 ps later than the tree step's clock report
(356.9 ps), where top-e01's came out 36 to 38 ps later, and their spread is
7.2 ps against top-e01's 17.8 ps. The top's registers stand 374.8 to
661.3 ps (mean 573.9 ps), 27 ps later at the latest than at the tree step,
and the tile registers 511.6 to 557.2 ps; the latest flop and the skew are
the top's gated subtrees.

Sign-off
--------

``signoff run signoff/tiler.toml --only
parasitics,corners,slack,clocks,electrical,routing,placement -j 8`` on
top-e02 (signoff 1.6d). The drc, lvs, power, IR and function checks were
left out to keep the run short, so this is no verdict on the block.

::

    PASS  placement    4 of 4 items passed
    OPEN  parasitics   0 of 3 items passed   (its 'tool:' row: the 8,260 nets between abutting tile pins)
    PASS  electrical   13 of 13 items passed
    FAIL  slack        33 of 36 items passed
            fail setup/func/SS: -0.02746 ns, u_setup_store/fetch_data[278] to u_dispatch/g_edge[2].u_edge/next_product_a[23]; 33 of 25532 endpoints miss, by 0.2643 ns in all
            fail hold/func/FF: -0.014991 ns, scissor_core[44] to u_axi/scissor[22]/SI; 2 of 25530 endpoints miss
            fail hold/shift/FF: -0.014994 ns, the same 2 endpoints
    PASS  corners      11 of 11 items passed
    PASS  clocks       13 of 13 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - top-e01
     - top-e02
   * - setup at SS
     - -86.6 ps, 180 endpoints
     - -27.5 ps, 33 endpoints
   * - hold at SS / TT / FF
     - -23 / -52 / -86 ps
     - +12.2 / +15.5 / -15.0 ps (2 endpoints)
   * - output hold in the shift mode
     - -96 ps, 39 AXI outputs
     - met
   * - port skew
     - 52.3 / 62.6 / 67.3 ps over 47 ps
     - passes
   * - slew
     - 0.347 ns on 4 pins
     - passes
   * - tile pins, spread
     - 390.8 ps, 17.8 ps
     - 360.1 ps, 7.2 ps
   * - latest flop, skew
     - 665.3 ps, 133.6 ps
     - 661.3 ps, 149.7 ps
   * - standard cells
     - 50,831
     - 54,942

The two hold misses are scan hops from the scissor capture registers into
the AXI scissor registers: the fast hold pass mended them, and the last
setup pass at SS, which cannot see the fast corner, took some of their delay
back. The setup misses are the paths that the tree step left: the
dispatcher's edge products from the setup store's fetch registers and from
the scissor capture registers, and ``out_ready`` into a drain clock gate.

Own checks
----------

On the finished database: ``make tiler-well-taps`` passed (4,164 merged
n-wells, 0 without a tap) and ``make tiler-abutting-nets`` passed (8,260
signal nets without a wire, all joining touching tile pins); they stand in
for the two 'tool:' rows. ``make tiler-scan`` shifted 5,016 bits through
each of the 20 chains and got them all back (SCAN SHIFT PASS, 518 s).

The top's views failed at first: ``write_views.tcl`` stopped on ``rst_n``,
whose ``set_max_delay`` bound to the reset synchronizer's first stage gives
``write_timing_model`` a setup check that no register check ends, so no
derated margin was measured for it. A check without a measured margin now
stays as written (the tile's views, written again, came out byte for byte the
same), and the second attempt stopped on the next check (section Views).

What was not run
----------------

- The drc, lvs, power, IR and function checks of ``signoff run`` on
  top-e02; the sign-off run above is no verdict on the block.
- ``make signoff`` from a clean checkout.
- SLVT cells in the top; the ECO's setup passes used RVT and LVT only.

Next
----

- Allow SLVT in the ECO's setup passes: a swap between a cell's R, L and SL
  twins keeps its pins and wires, so it costs no reroute.
- Hold the scissor hops in a last fast pass, and give the fast passes a view
  of setup at SS, so that hold buffers go on the short branches.
- Bring the gated subtrees' roots earlier, so that the common latency falls
  near 540 ps and the latest flop under 595 ps.

Flat timing
-----------

``make flat-timing`` on top-e02's sign-off netlist and parasitics (with
``TOP_SIGNOFF`` pointed at that run's folder), with the tiles' port wires
stitched on the 8,260 nets between abutting tiles:

::

    SS: Flat timing: model less flat, largest: setup -6.4 ps at g_row[1].g_col[0].u_lane_tile scan_in, hold +3.4 ps at g_row[0].g_col[3].u_lane_tile scan_out
    SS: Flat timing: PASS, 122 pin groups within 10.0 ps, 6 untimed in both
    FF: Flat timing: model less flat, largest: setup +2.3 ps at g_row[1].g_col[7].u_lane_tile scan_out, hold +2.5 ps at g_row[0].g_col[4].u_lane_tile scan_out
    FF: Flat timing: PASS, 122 pin groups within 10.0 ps, 6 untimed in both

The top was built on the tile models as now written, and they agree with flat
timing within the specification's 10 ps on every tile-boundary pin group at
both corners.

Views
-----

``make tiler-views`` on the finished top stopped in its slow-corner session
on the script's own consistency check: the margins that it measures with the
derates set aside differ from ``write_timing_model``'s by up to 55.13 ps, on
a check that was not traced in this run. No view of the routed top was
written, and the routed top's read-backs were not run.
