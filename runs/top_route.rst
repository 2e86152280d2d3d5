Top level: pin access, east strip and register trees
====================================================

These runs took the top from the stop at pin access (top-c05) to routing. The
lane tile was rebuilt twice on the way (tile-r03 and tile-r04).

Pin access of the tile clock pins (top-c05)
-------------------------------------------

Global routing of top-c05 stopped with ``[ERROR DRT-0073] No access point``
on the eight clock pins of the lower tile row. ``pin_access`` on a copy of
the database with every standard cell removed, only the 16 tiles left, stops
the same way in 3 s, and that copy served for the tests below:

.. list-table::
   :header-rows: 1

   * - Change to the copy
     - Clock pins without access
   * - none
     - lower row (8)
   * - every power and ground wire removed
     - lower row (8)
   * - upper row removed
     - lower row (8)
   * - lower row removed
     - upper row (8)
   * - lower row moved 5 or 20 um
     - lower row (8), then also the upper row (8)
   * - every tile moved 30 nm east
     - columns 0, 1, 2, 4, 5 and 6 of the lower row
   * - every tile moved 6 nm east
     - columns 0, 2, 3, 4, 6 and 7 of the lower row
   * - clock pin widened from 24 to 72 nm about its centre
     - lower row (8)

Every tile's clock pin was inaccessible; the router stops at the first row
it reports, which made the lower row alone look at fault. The tile was
78.948 um wide, 36 nm over a whole number of M5 pitches (48 nm), so in the
abutting rows the clock pins' centres stood 6, 42, 30 and 18 nm east of the
top's M5 tracks in turn. Only the columns whose pin centre fell on a track
gained access. The tile's LEF blocks M1 to M6 over the whole tile, so the pin
is reached on M5 from the south alone, and the router took only an on-track
centre line for it.

The tile's width now steps by whole sites and M5 pitches (432 nm), which made
it 79.056 um (tile-r03), and the top moves the first column east by whole
sites until its clock pin stands on a track (seven sites, x = 90.288 um);
every column then matches. ``pin_access`` on the new top's placement finds
every clock pin (``#macroNoAp = 0``).

Lane tile, tile-r03 and tile-r04
--------------------------------

tile-r03 is the new width with the port buffers on the scan outputs. Its
sign-off passed every check but one::

    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 0.52603 % (at most 0.5), 3.31 mV at clkbuf_4_5__f_clk_regs (64.206, 16.47)

The worst points were two clock buffers side by side on one rail, 2.7 um
from the nearest M5 strap pair. With M5 straps every 2.7 um in place of
5.4 um, tile-r04 (commit ``ad69a2e``) gave::

    drop/VDD 0.25778 % (at most 0.5), 1.62 mV at clkbuf_4_13__f_clk_regs (64.908, 62.91)
    drop/VSS 0.2519 % (at most 0.5), 1.59 mV at clkbuf_leaf_72_clk_regs (35.1, 73.98)
    SIGNOFF PASS lane_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its detailed route ended with 0 violations, and ``make tile-clock-report``
read 197.1 ps of insertion at the latest register, 38.5 ps of skew, west
registers -3.4 ps and east +22.2 ps from the mean, and 6.48% SLVT.

.. image:: tile_route_04.png

Global route with a 10 um east strip (top-c06)
----------------------------------------------

With the clock pins reachable, global routing of top-c06 ran its extra
iterations and the overflow grew from 3,369 (iteration 5) to 14,836
(iteration 25). At iteration 5, 2,994 of the 3,369 lay in the 25 um squares
at x = 700 um, y = 100 to 150 um: the mouth of the middle channel, where the
tag banks stand across the 10 um strip between the last tile column and the
mask banks, and where both rows' result chains, the tag and credit pipes and
the banks' data to the drain meet. By iteration 25 the router had spilled
vertical wires onto M7 over the last tile columns (x = 550 to 725 um), the
only layer free over the tiles. The run was stopped. The east strip is now
40 um wide (``EAST_LOGIC_WIDTH``), which widens the die by 30 um.

Register trees (top-c06 to top-c08)
-----------------------------------

top-c06's tree reached the tile pins at 549 ps, against 476 ps in top-c05.
A trace of the arrivals along the tree (placement estimate, clock wires on
M5) showed the roots' inputs at 93 ps with a 271 ps slew: legalizing had
moved the AXI and core roots 57 and 121 um from the port, and the port's
BUFx2 driver pulled that wire. A copy of top-c06's placement with one buffer
at the port driving the four roots beside it, all five fixed in place, gave
(estimates after the tree, SS):

.. list-table::
   :header-rows: 1

   * - Run
     - Tile pins
     - AXI tree
     - West tree
     - East tree
   * - top-c06
     - 548.8 ps
     - 333 ps, delayed to 410
     - 391 ps, delayed to 735
     - 863 ps
   * - top-c06, roots fixed
     - 461.4 ps
     - 238 ps, delayed to 414
     - 335 ps, delayed to 622
     - 774 ps
   * - top-c07 (40 um strip)
     - 461.6 ps
     - 235 ps, delayed to 410
     - 324 ps, delayed to 642
     - 817 ps

The east tree is the registers east of the middle of the rows, rooted in the
east strip and fed by a trunk of its own, nine buffers along the south channel
and up the strip. It arrives 140 to 185 ps after the tile flops without any
delay, since at SS the 800 um trunk alone costs about 450 ps. Hold repair
after the tree then had 4,567 (copy) and 4,760 (top-c07) endpoints to mend,
among them the result chains from the last tiles into the reorder (-22 ps
each in the copy, more in top-c07), scan hops between the AXI tree and the
west tree, and the counters' snapshot into the AXI registers (-141 ps).
top-c07 stopped at the resizer's buffer cap::

    [INFO RSZ-0032] Inserted 9250 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

In top-c08 the east root stands at the centre of the sinks inside the strip,
no longer pulled west by the pipes of the middle channel (the east tree then
arrived at 822 ps, 5 ps later than in top-c07), and hold repair keeps what it
placed when it reaches the cap. It stopped there again at 9,250 buffers, with
-216.8 ps of hold and -313.9 ps of setup left (estimates after the tree).

Upper row's clock branch (top-c08)
----------------------------------

Global route of top-c08 ended with 180 overflow, all on ``clock_tile_join_net``,
the upper row's branch rising from the join over a lower-row tile::

    M5             1450129        142311            9.81%             0 /  1 / 180
    [ERROR GRT-0116] Global routing finished with congestion.

Its guide ran on M5 over the tile, where the tile's abstract blocks M1 to M6.
A copy holding only the 16 tiles, the two buffers and that net gave the same
180 overflow in a few seconds, and so did copies without the top's M7 straps
and without the tile's M4 to M6 obstructions: the router found no vertical
capacity for the net over the tile on any layer. The cause in the router was
not found. ``flow/tiler/row1_branch.tcl`` now redraws the branch before global
routing: five buffers, as many as the lower row's path from the tile root,
take the upper row from the tile root up the west end, west of the first tile
column, and east along the middle channel. Global route then ended with no
overflow (``Total 8154317 877094 10.76% 0 / 0 / 0``), at 77% utilization.

The project's clock report on that database (placement estimate, clock wires
on M5) read:

.. code-block:: text

    clk to tile clock pin, worst (ps)                     484.6       <= 395  FAIL
    tile clock pins, spread (ps)                           31.7        <= 15  FAIL
    clk to any flop, worst (ps)                           891.3       <= 595  FAIL
    skew over top registers and tile flops (ps)           545.0       <= 100  FAIL
    clk to axi_clk register, worst (ps)                   515.2       <= 420  FAIL
    scissor capture mean less axi_clk mean (ps)          -155.3   -30 to +30  FAIL
    counter snapshot mean less axi_clk mean (ps)          -83.1   -30 to +30  FAIL
    SLVT share of standard cells (%)                       0.00        <= 28  PASS
    utilization, cells and macros over core (%)            77.0               reported

The redrawn branch brings the upper row about 30 ps after the lower one.

Detailed route and the orientation ECO (top-c08)
------------------------------------------------

Detailed routing of top-c08 came down from 14,494 violations after the first
iteration to 1,600 after the second and 90 by the sixth. Every one of the 90
lay at the west edge of the first tile column (x = 90.0 to 90.3 um), on the
tile's west-edge pins on M4 and M6 in both rows: 49 metal spacing, 32 shorts,
10 end-of-line keep-outs and 1 end-of-line spacing. The stubborn-tile
iterations from the seventh to the eleventh cleared none, and the run was
stopped and repeated with ``DETAILED_ROUTE_END_ITERATION = 10``, which gave the
same figures iteration by iteration at the same thread count (14,494, 1,600,
..., 90).

The final report then stopped::

    [WARNING PSM-0039] Unconnected instance clock_core_root/VDD at location (44.064um, 2.160um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The four root buffers beside the clock port are fixed in place, and they kept
the orientation they were made with on mirrored rows, so their supply pins lay
on the wrong rails. ``clock_tree.tcl`` now gives every tree buffer its row's
orientation, and ``eco_orient.tcl`` runs after detailed routing: it flips any
standard cell whose orientation differs from its row's, takes the wires off
the nets on its pins and routes them again. On top-c08 it flipped the four::

    ECO orientation: 4 cells flipped: clock_east_trunk_root clock_tile_root clock_core_root clock_axi_root

The ECO's detailed route did not converge in time (352 violations after its
first iteration, 346 after its second) and was stopped; top-c08's sign-off
ran on the database before it (commit ``f630b1c``), streamed as is.

Sign-off (top-c08)
------------------

``signoff run signoff/tiler.toml`` (patience 4, 12 cores)::

    SIGNOFF FAIL tiler (not signed off): 19 passed; failed: structure, grid, routing, ir, drc, lvs, parasitics, slack, clocks, electrical

Its misses, with their figures, stand in ``signoff/pending`` and the README.
``scripts/scan_shift_sim.sh`` passed on all 20 chains (364 s). The clock
report on the routed top with its SPEF missed 7 of 9 targets.

.. image:: top_route_08.png
