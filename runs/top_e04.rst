Top level: the register trees rebuilt at their roots (top-e04)
==============================================================

This record follows "Top level: SLVT in the timing ECO, and a trim by
threshold-voltage swaps" (top-e03), whose routed top met setup and hold at
every corner but missed two of the nine clock targets: the latest register
stood at 661.4 ps against 595 ps and the skew over the ``clk`` tree was
150.0 ps against 100 ps, both on the top's own registers. top-e04 keeps
top-e03's synthesis and placement (main's build) and builds the clock tree
again. Each run started in a folder of its own from that placement. top-e04e
ran the flow of commit ``28c8df2``; top-e04a to top-e04c ran earlier states of
the same scripts, which differ as each run's paragraph says, and top-e04d
(the boundary offset alone at 15 ps) was stopped before it gave a figure.
Figures marked "exploratory" come from sessions run by hand on copies of the
databases.

Where top-e03's late registers stood
------------------------------------

The routed top-e03 was timed at SS on its sign-off SPEF, and every cell of
the ``clk`` network was listed with the registers below it (exploratory):

::

    root                          registers  latency (ps)
    clock_core_root                    494   514.2 to 661.4
    clock_east_port_gated_root_1       560   605.7 to 622.0
    clock_core_gated_root            1,349   548.3 to 615.0
    clock_west_launch_root             302   596.8 to 609.2
    clock_east_port_gated_root_0       543   588.1 to 604.3
    clock_west_port_gated_root         668   566.3 to 599.7

Four causes stand behind them.

- The west root's 494 registers included 135 that stand in the middle
  channel, 90 to 364 um east of the west end. The tree builder put the top of
  that root's tree at their joint centroid in the channel (202, 122 um), and
  the west end's registers hung on a branch that ran out to it and back
  through three long-wire buffers of the resizer (``max_length12062``,
  ``wire12063`` to ``wire12065``): 189 registers stood at 636.8 to 661.4 ps.
- The common latency that every tree was delayed to, 577.9 ps at the tree
  step, was set by the east clock gates' roots. Below each of them the tree
  builder put two buffer levels ahead of the root's one or two gates. On
  top-e03's balanced tree step, ``clock_east_port_gated_root_2`` took 35 ps,
  its two levels 23 ps each, the gate (``ICGx1``) 35 ps and the three levels
  below the gate about 100 ps (exploratory).
- The east channel roots were fed from the east strip, after about 1,000 um
  of trunk and feed, and stood at 562 to 568 ps before any delay.
- Delay buffers came in steps of about 43 ps and a root stopped within half
  a step of its target, so roots stood up to 21 ps after it
  (``clock_east_port_gated_root_1``: 597.5 ps against 577.9 at the tree
  step). The registers that launch into the first tile column stood 25 ps
  after the common latency by design, at 603 ps.

Changes
-------

- The registers that stand in a channel leave the west and east roots. Each
  side's channel registers get roots along the channel (two west, three
  east) on a feed that starts at a head beside the port, rises in the west
  end beside the upper tile row's trunk and runs along the channel; the head
  is delayed on the spine like the port's roots.
- A root that feeds at most four clock gates and nothing else drives them
  without a tree (``GATED_ROOT_DIRECT_GATES``).
- A spine stage that would take a root more than 8 ps past its target is
  left out, and a root's last delay buffer takes the size from ``BUFx4`` to
  ``BUFx16f`` that lands nearest the target (``REGISTER_FINE_PS``,
  ``REGISTER_FINE_CELLS``).
- The launching registers stand 25 ps after the tile flops rather than after
  the common latency.

Tree step
---------

Each run built the tree from top-e03's placement; the figures are the tree
step's own lines (``Clock tree:`` in the tree step's log, two corners
loaded) and the clock report on the tree step's database with the clock
wire estimate by direction (``make tiler-clock-report-cts``, one corner).

- top-e04a (8 threads, stopped after the roots' delays): the channel feed on
  the west side only, sized delay buffers. The west root's registers came to
  256.9 ps before any delay, against 398.4 ps on top-e03, but the common
  latency stayed at 579.4 ps, set by ``clock_east_port_gated_root_2``, and
  the launching registers were delayed to 611.1 ps.
- top-e04b (stopped at the roots' delays): channel feeds on both sides. The
  east channel roots came to 363.1 to 368.4 ps before any delay, against
  562.7 to 568.1 ps; the common latency stayed at 579.2 ps. It also showed
  that a spine stage chosen as the nearer of two could overshoot: the east
  head took stage 4 at 615.9 ps against 579.2 ps, which led to the 8 ps rule.
- top-e04c (6 threads, 68 minutes for the tree step and its hold passes):
  every change above. The east gates' roots came to 474.7 to 537.7 ps before
  any delay, against 479.5 to 577.9 ps, and the tile flops (543.8 ps) set the
  common latency.

.. list-table:: Tree step at SS
   :header-rows: 1

   * - Figure
     - top-e03
     - top-e04c
   * - Common latency (tree step's reading)
     - 577.9 ps
     - 543.8 ps
   * - Latest root before any delay
     - 577.9 ps (``clock_east_port_gated_root_2``)
     - 537.7 ps (the same root)
   * - Clock report: latest flop
     - 634.0 ps
     - 576.5 ps
   * - Clock report: skew over the ``clk`` tree
     - 132.1 ps
     - 91.2 ps
   * - Clock report: tile pins, spread
     - 356.9 ps, 3.4 ps
     - 356.9 ps, 3.4 ps
   * - Clock report: ``axi_clk`` registers, latest
     - 386.8 ps
     - 371.9 ps
   * - Hold buffers at the tree step (SS, FF, SS, FF, shift SS, shift FF)
     - 29, 7,399, 0, 21, 75, 184
     - 2,744, 4,476, 0, 9, 30, 286
   * - Setup at SS after the last pass
     - -79.6 ps
     - -93.0 ps

On top-e04c the clock report meets all nine targets at the tree step. The
earliest registers of the ``clk`` tree are those that capture from the last
tile column (485.3 to 500.4 ps, on ``clock_east_landing_root_*``) and the
latest those that launch into the first (566.0 to 576.5 ps), so the two
boundary offsets of 25 ps make 50 ps of the 91.2 ps skew by design. The west
gated root spreads its 1,349 registers over 61 ps (493.1 to 554.3 ps).

At global route, on the global router's own estimate, which read top-e03
111 ps late at the latest flop against its routed figure, the report read
695.2 ps for the latest flop and 113.9 ps of skew, against 772.7 ps and
162.3 ps on top-e03 (``make tiler-clock-report-grt``). The global route had
no overflow (610,962 um of wire).

Routed top-e04c
---------------

top-e04c went on through the global route and the detailed route in its own
folder (8 threads; the detailed route took 73 minutes and ended with 0
violations after its tenth iteration, picture ``top_route_e04c.png``), and
the routed database was extracted with the flow's OpenRCX as the timing ECO
does. The clock report on it (SS,
the extracted SPEF):

::

    Clock report: clk tree: 7112 top registers and the tiles' registers 495.7 to 585.8 ps; 431 axi_clk and matched registers apart
    Clock report: tiles' registers at most 565.0 ps; top registers over 595 ps: 0
    clk to tile clock pin, 16 pins, worst (ps)            367.9       <= 395  PASS
    tile clock pins, 16 pins, spread (ps)                   9.9        <= 15  PASS
    clk to any flop, top and tiles, worst (ps)            585.8       <= 595  PASS
    skew, clk tree's top and tile registers (ps)           90.1       <= 100  PASS
    clk to axi_clk register, all of them, worst (ps)      371.3       <= 420  PASS
    scissor capture mean less axi_clk mean (ps)           +26.4   -30 to +30  PASS
    counter snapshot mean less axi_clk mean (ps)          +35.6   -30 to +30  FAIL

.. list-table:: Clock targets at SS, routed and extracted
   :header-rows: 1

   * - Target
     - Limit
     - top-e03 (sign-off SPEF)
     - top-e04c (flow's extraction, before any ECO)
   * - Latest flop
     - 595 ps
     - 661.4 ps
     - 585.8 ps
   * - Skew over the ``clk`` tree
     - 100 ps
     - 150.0 ps
     - 90.1 ps
   * - Tile pins, spread
     - 395 ps, 15 ps
     - 359.9 ps, 7.2 ps
     - 367.9 ps, 9.9 ps
   * - Latest ``axi_clk`` register
     - 420 ps
     - 388.5 ps
     - 371.3 ps
   * - Scissor, snapshot against the ``axi_clk`` mean
     - 30 ps
     - -6.9 ps, +26.4 ps
     - +26.4 ps, +35.6 ps

The two targets that three attempts had missed are met on the routed tree,
and routing added 9.3 ps to the latest flop where top-e03 had taken 27.4 ps.
The counter snapshot registers, aimed 15 ps after the ``axi_clk`` mean and
found 15.6 ps after it at the tree step, stood 35.6 ps after it once routed.
From top-e04e the scissor and snapshot roots are aimed at the ``axi_clk``
mean itself.

Before any ECO the routed database timed (the ECO's check, its own
extraction):

::

    ECO: slow func check before: setup -69.3 ps (tns -5148.3), hold 3.7 ps (0 endpoints), slew misses 6
    ECO: fast func check before: setup 20.3 ps (tns 0.0), hold -28.8 ps (117 endpoints), slew misses 0

against -71.1 ps (TNS -2,114 ps) on top-e02's routed database, from which
top-e03's ECO started. top-e04c goes no further: the settings that the
second review of the plan and these figures called for (top-e04e below)
change the tree, so the ECO and sign-off run on top-e04e.

Tree step of top-e04e
---------------------

top-e04e (6 threads) carries the settings of commit ``28c8df2``: every change
of top-e04c, gates driven directly only within 60 um of their root (the two
west port gates keep their tree), both boundary groups 15 ps from the tile
flops, and the scissor and snapshot roots aimed at the ``axi_clk`` mean. The
common latency is again the tile flops' 543.8 ps; the launching registers'
root stands at 561.4 ps against 558.8 ps and the capturing ones' at 526.9
and 530.5 ps against 528.8 ps. The clock report on its tree step (the clock
wire estimate by direction):

::

    clk to tile clock pin, 16 pins, worst (ps)            356.9       <= 395  PASS
    tile clock pins, 16 pins, spread (ps)                   3.4        <= 15  PASS
    clk to any flop, top and tiles, worst (ps)            570.4       <= 595  PASS
    skew, clk tree's top and tile registers (ps)           76.0       <= 100  PASS
    clk to axi_clk register, all of them, worst (ps)      371.9       <= 420  PASS
    scissor capture mean less axi_clk mean (ps)            -3.6   -30 to +30  PASS
    counter snapshot mean less axi_clk mean (ps)           -3.2   -30 to +30  PASS

With top-e04c's routing additions (+9.3 ps at the latest flop, +20.0 ps at
the snapshot branch) every target keeps at least 6 ps of margin. The hold
passes of the tree step added 2,739, 6,304, 0, 27, 29 and 287 buffers (SS,
FF, SS, FF, shift SS, shift FF; 9,386 against top-e03's 7,708), and left
setup at SS at -78.7 ps (top-e03: -79.6 ps). The paths that took the
additional buffers at FF were not traced. The tree
step, its global route and its detailed route are the next runs of the
flow; its timing ECO, trim, finish and sign-off have not been run.

Routed top-e04e
---------------

top-e04e's global route (8 threads) ended with no overflow and 614,071 um of
wire, and its detailed route (8 threads, 73 minutes) with 0 violations. The
clock report on the routed database, extracted with the flow's OpenRCX (SS),
before any ECO:

::

    Clock report: clk tree: 7112 top registers and the tiles' registers 497.6 to 590.5 ps; 431 axi_clk and matched registers apart
    clk to tile clock pin, 16 pins, worst (ps)            367.2       <= 395  PASS
    tile clock pins, 16 pins, spread (ps)                  12.5        <= 15  PASS
    clk to any flop, top and tiles, worst (ps)            590.5       <= 595  PASS
    skew, clk tree's top and tile registers (ps)           92.9       <= 100  PASS
    clk to axi_clk register, all of them, worst (ps)      371.7       <= 420  PASS
    scissor capture mean less axi_clk mean (ps)           +10.8   -30 to +30  PASS
    counter snapshot mean less axi_clk mean (ps)          +15.4   -30 to +30  PASS

All nine targets are met on the routed tree, with 4.5 ps of margin at the
latest flop and 7.1 ps on the skew. The scissor and snapshot branches, aimed
at the ``axi_clk`` mean, came out 10.8 and 15.4 ps after it.

The SRAM clock pins
-------------------

The first run of the timing ECO on this database was stopped after its
second pass. Its first lines:

::

    ECO: slow func hold before: setup -124.2 ps (tns -8702.2), hold -29.9 ps (246 endpoints), slew misses 6
    ECO: typical func hold before: setup 12.4 ps (tns 0.0), hold -67.7 ps (302 endpoints), slew misses 0
    ECO: slow func setup before: setup -405.5 ps (tns -32639.5), hold 19.3 ps (0 endpoints), slew misses 0

Every hold miss at TT ended at a mask bank or tag bank SRAM, and the TT pass's
delay cells on the paths into them took setup at SS to -405.5 ps. The clock
arrivals at the SRAM pins (SS, the same extraction) showed the cause:

.. list-table:: SRAM clock pins at SS, routed top-e04e
   :header-rows: 1

   * - SRAM
     - Leaf net shared with
     - Arrival
     - Slew
   * - mask bank 2
     - mask bank 0, tag bank 0
     - 708.9 ps
     - 352.4 ps
   * - tag bank 0
     - mask banks 0 and 2
     - 692.3 ps
     - 318.5 ps
   * - mask bank 0
     - mask bank 2, tag bank 0
     - 609.5 ps
     - 149.6 ps
   * - tag banks 1 to 3
     - each other
     - 585.7 to 604.4 ps
     - 94.4 to 125.1 ps
   * - setup store 0 to 2
     - each other and one register
     - 560.6 to 581.2 ps
     - 45.2 to 87.1 ps
   * - mask banks 1 and 3
     - nothing
     - 556.1, 556.5 ps
     - 36.6, 38.0 ps

The tree builder had clustered the east SRAMs' clock pins with one another.
One BUFx16f drove two mask banks 62 um apart and a tag bank over 162 um of
wire (M2 18 um, M3 33 um, M4 29 um, M5 54 um, M6 28 um, 3.9 kohm and 25 fF of
wire) into three 25 fF pins. The registers around them stand at about 545 ps.
top-e04c's database has the same clusters. Its wire on that net was
2.8 kohm and 17 fF, and it was not timed at TT.

The ECO now begins with a preparation step (``eco_prepare.tcl``) that drives
each SRAM clock pin on a shared net from a BUFx12f placed beside the pin, so
that the long leaf wire carries only buffer inputs. It added 9 buffers (mask
banks 0 and 2, the four tag banks, the three setup store SRAMs) and took the
wires off the nets that it split. The passes then began from:

::

    ECO: slow func hold before: setup -124.2 ps (tns -8702.1), hold -1.2 ps (1 endpoints), slew misses 6
    ECO: typical func hold before: setup 12.5 ps (tns 0.0), hold -7.6 ps (7 endpoints), slew misses 0
    ECO: slow func setup before: setup -124.2 ps (tns -8699.9), hold 19.3 ps (0 endpoints), slew misses 0

The tree step should give each SRAM its own leaf in the same way. That change
has not been made, since it needs a new tree step and route.

The scan outputs
----------------

That second run was stopped after its ninth pass, with every path but the
``scan_out`` ports within setup at SS. Each setup pass's repair (scan enable
held low, as at sign-off) ended on them:

::

    final |  0 |  0 |  0 |  0 |  0 | +0.0% | -43.322 | -62913.1 | -510.8 | 19 | scan_out[7]
    [WARNING RSZ-0062] Unable to repair all setup violations.

The path runs from a lockup latch in the last tile column to the east edge.
The port buffers stood beside the ports, 90 um from the tile pins, so the
latch drove 17 fF of wire and its arc took 302.9 ps at SS, and the buffer,
with a slow input edge, added 58.9 ps. The functional-mode budget of 300 ps
(plan, "Scan") leaves the top's wire no share. The preparation step now also
moves each of the 16 port buffers beside its tile pin. On the estimate of
the moved nets the tile's arc fell to 284.5 ps and the buffer's delay to
21.0 ps, with 18.8 ps of wire after it, and the worst port after the first
setup pass stood at -7.6 ps in place of -43.3 ps.

The hold buffers in front of the scissor capture registers were traced on
the same database. The scissor registers stand at the ``axi_clk`` latency,
about 170 ps ahead of the dispatcher's clamp registers at FF, so the tree
step's hold passes put up to twelve buffers on each register's output ahead
of its fan-out. The multiplier paths into ``next_product_b`` share that
output and carried those buffers, which made them the worst setup paths
before the ECO (-124.2 ps). After the ECO's third setup pass they had
10 ps of slack or more. Placing the hold delay on the clamp branch alone would
keep it off the multiplier paths, and has not been tried.

Timing ECO, trim and finish of top-e04e
---------------------------------------

The third run of the ECO (flow of commit ``872d261``, 8 threads) began with
the preparation step and ran its nine passes in 27 minutes:

.. list-table:: Timing ECO passes on top-e04e (flow's extraction, scan enable free)
   :header-rows: 1

   * - Pass
     - Before
     - After
     - Nets changed
   * - SS hold
     - hold -1.2 ps (1 endpoint)
     - hold +16.3 ps
     - 31
   * - TT hold
     - hold -7.6 ps (7)
     - hold +10.0 ps
     - 69
   * - SS setup
     - setup -124.2 ps
     - setup -27.7 ps
     - 472
   * - FF hold
     - hold -19.1 ps (231)
     - hold +10.0 ps
     - 3,015
   * - SS setup
     - setup -90.9 ps
     - setup -23.1 ps
     - 27
   * - FF shift hold
     - hold -2.5 ps (3)
     - hold +10.0 ps
     - 133
   * - SS setup, SS hold
     - setup -117.6 ps
     - unchanged
     - 0
   * - FF hold
     - hold +9.4 ps
     - hold +10.0 ps
     - 6

The pass summary times the scan enable as a free input, as the flow's
constraints do, so that its tree is buffered. The shift mode's hold pass put
delay on that tree, and from then on the summary's worst setup paths at SS
end on scan enable pins (``u_reorder/landing_mask[0][81]/SE`` at -123.9 ps
after the route), which sign-off holds constant in both modes. With the scan
enable held low, each setup pass's own repair reported its worst endpoint at
``scan_out[7]``: -16.9, -8.8 and -12.1 ps.

The route of the 5,188 changed nets stopped on DRT-1231 in its third
iteration, at ``u_intake/record_data[121]/D``, 40 minutes in. The second
attempt, with that pin's net unrouted, finished with 0 violations in 67
minutes. The checks on the routed database:

::

    typical func check before: setup 11.8 ps (tns 0.0), hold 14.0 ps (0 endpoints), slew misses 0
    fast func check before: setup 24.8 ps (tns 0.0), hold 0.7 ps (0 endpoints), slew misses 0
    fast shift check before: setup 905.1 ps (tns 0.0), hold 0.7 ps (0 endpoints), slew misses 0
    slow func check before: setup -123.9 ps (tns -198410.1), hold 18.8 ps (0 endpoints), slew misses 0
    ECO: slow func trim before: setup -17.7 ps (tns -115.7, 21 endpoints)
    ECO: slow func trim after: setup -17.7 ps (tns -78.6, 13 endpoints)

The trim, which holds the scan enable low, swapped 48 cells to faster twins
and left 13 endpoints at SS. The worst of them are ``scan_out`` ports: the
wire from the moved buffer to the port came out at 21.3 fF and 34.5 ps on
``scan_out[10]`` (-17.7 ps) against 16.3 fF and 11.0 ps on ``scan_out[1]``
(+1.1 ps). The others are edge products of the dispatcher (-6.2 ps at worst)
and the drain's skid gate enables (-5.6 ps). The finish and the GDS followed
(picture ``top_route_e04e.png``).

Sign-off of top-e04e
--------------------

``make tiler-clock-report`` on the finished database (SS, the flow's final
SPEF):

::

    clk to tile clock pin, 16 pins, worst (ps)            367.5       <= 395  PASS
    tile clock pins, 16 pins, spread (ps)                  11.6        <= 15  PASS
    clk to any flop, top and tiles, worst (ps)            590.5       <= 595  PASS
    skew, clk tree's top and tile registers (ps)           92.0       <= 100  PASS
    clk to axi_clk register, all of them, worst (ps)      371.9       <= 420  PASS
    scissor capture mean less axi_clk mean (ps)           +11.4   -30 to +30  PASS
    counter snapshot mean less axi_clk mean (ps)          +15.9   -30 to +30  PASS
    SLVT share of standard cells (%)                       1.61        <= 28  PASS
    Clock report: PASS, 9 targets met

The ECO and the trim changed no clock cell, and the latest flop kept its
590.5 ps. The two targets that three attempts had missed are met.

``signoff run signoff/tiler.toml -j 8 --record`` on the same database (72
minutes, summary in ``top_e04e_signoff_record.txt``):

::

    FAIL  slack        34 of 36 items passed, 190 s
            fail setup/func/SS: -0.005595 ns (at least 0), out_ready to u_drain/g_skid[0].u_entry_gate/u_icg/ENA; 4 of 25532 endpoints miss, by 0.01782 ns in all
            fail output_setup/func/SS: -0.017679 ns (at least 0), g_row[1].g_col[7].u_lane_tile/scan_out[2] to scan_out[10]; 9 of 342 endpoints miss, by 0.06077 ns in all
    OPEN  parasitics   0 of 3 items passed, 185 s
    OPEN  lvs          6 of 7 items passed, 1016 s
    PASS  clocks       13 of 13 items passed, 862 s
    PASS  drc          3 of 3 items passed, 4319 s
    SIGNOFF FAIL tiler (not signed off): 26 passed; failed: slack; open: lvs, parasitics; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table:: Sign-off timing, top-e03 against top-e04e
   :header-rows: 1

   * - Figure
     - top-e03
     - top-e04e
   * - Setup, SS / TT / FF (functional)
     - +5.5 / +36.0 / +47.6 ps
     - -17.7 / +11.8 / +24.9 ps
   * - Hold, SS / TT / FF (both modes)
     - +10.5 / +13.0 / +6.8 ps
     - +18.8 / +14.0 / +0.7 ps
   * - Latest flop, skew (clock report)
     - 661.4 ps, 150.0 ps
     - 590.5 ps, 92.0 ps
   * - Static IR drop, VDD / VSS
     - 1.11%, 1.13%
     - 1.11%, 1.13%

Every other check passes. The two open items are the 'tool:' rows, which
fail the same way as on top-e03; ``make tiler-well-taps`` (0 of 4,164 merged
n-wells without a tap) and ``make tiler-abutting-nets`` (8,260 nets without a
wire, each joining touching tile pins) pass on this GDS. ``make tiler-scan``
shifts all 20 chains. The setup misses stand in ``signoff/pending`` as rows
of their own. At SS the worst ports are those whose buffer-to-port wire came
out long and on thin layers; the register misses are input paths from
``out_ready`` into the drain's skid clock gates, which the ECO's passes
left at -5.6 ps.

``make flat-timing`` passes on top-e04e at SS and FF: all 122 pin groups
within 10 ps (largest at SS: setup -6.4 ps, hold +3.4 ps; at FF: +1.8 ps,
+2.5 ps). The LEF, GDS, netlist and Liberty read-backs pass on its views
(``make tiler-views``, then ``tiler-lef-check``, ``tiler-gds-check``,
``tiler-netlist-check`` and ``tiler-model-check``). Their bad inputs were not
run again on this database.
