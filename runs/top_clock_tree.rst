Top level: scan, placement and clock trees
==========================================

These runs took the top level from the trial netlist to its clock trees,
with the lane tile's views from tile-r02. The top's own flops were stitched
into four chains of 1,885 and 1,886 flops after global placement.

Placement (top-p06)
-------------------

With the scan enable timed in the flow for the first time, placement ended
at -352 ps (TNS -1,684,402 ps). The enable took the intake's 380 ps budget and
then a daisy chain of BUFx5 buffers to 7,543 scan flops::

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_axi/_1812_ (rising clock gating-check end-point clocked by axi_clk)
     97.3  ^ place12670/Y (BUFx5_ASAP7_75t_L)   40 loads
    -225.4   slack (VIOLATED)

The second worst group was the top's scan outputs, which leave a tile's
lockup latch half a period late, against the coverage edge's 470 ps. In the
flow the enable now arrives 400 ps ahead of the clock edge (sign-off still
holds it at 0 in the functional mode), and the scan outputs get the 300 ps
that the tile's scan budget leaves outside it. Placement then ended at
-19.1 ps (TNS -92 ps) at SS with an ideal clock; the worst path is the
dispatcher's origin product, as in top-p05.

Clock trees (top-c01 to top-c05)
--------------------------------

A script builds the tree from the ``clk`` port to the 16 tile clock pins,
and the tree builder makes the register trees below roots that stand beside
the port. Each run below changed the register trees or the tile tree after
reading the latencies that the previous one printed.

.. list-table::
   :header-rows: 1

   * - Run
     - Structure
     - Tile pins (SS)
     - Top's registers (SS)
     - Slack before repair
   * - top-c01
     - one register tree for every register and SRAM, SRAMs hung on the
       nearest ungated leaf afterwards
     - 439 ps
     - 613 ps
     - setup -2,167 ps, hold -2,555 ps
   * - top-c02
     - AXI, west and east register trees, the east root fed from the tile
       trunk; repeaters every 50 um in the tile tree
     - 647 ps
     - west delayed to 829 ps, east 885 ps, AXI 280 ps
     - setup -449 ps, hold -674 ps
   * - top-c03
     - AXI and core trees, SRAMs left on the core tree; repeaters only on
       the trunk, every 100 um
     - 470 ps, within 12 ps
     - core delayed to 650 ps, AXI 280 ps
     - setup -350 ps, hold -520 ps
   * - top-c04
     - as c03, core tree 150 ps before the tile flops, AXI tree at 400 ps
     - 470 ps
     - core 493 ps, AXI 401 ps
     - setup -302 ps, hold -413 ps

In top-c01 the east end held no ungated leaf, so the eight east SRAMs were
hung on leaves 600 to 700 um away, and a single tree over the whole die put
the AXI registers over their 420 ps cap. The repeaters of top-c02 made the
tile tree slower, since at SS a BUFx16f costs more than the wire it splits.
In top-c03 every scan hop from the AXI tree into the core tree missed hold by
about 400 ps (``u_dispatch/g_edge[0].u_edge/job_a[21]/SI``), and
``clk_phase`` by 360 ps.

Top-c04 repaired setup to -286 ps on 10% of the violating endpoints, on the
path from ``in_valid`` through the intake's handshake into the PRIMS_ACCEPTED
counter. Hold then found 5,895 violating endpoints, the worst at -387 ps on
``u_reorder/landing_mask[0][486]/D``, fed from the last tiles, whose flops
clock 150 ps after the east end. After 1,590 iterations hold repair had
inserted 4,147 buffers without moving the worst endpoint, and the run was
stopped. Hold repair now waits for the routed database.

Top-c05 is top-c04 with setup repair alone (commit ``2787256``). It ended at
-285.7 ps of setup and -413.5 ps of hold, estimated after placement. The
project's clock report on its database (``scripts/clock_report.tcl`` with
clock wires estimated on M5, as the flow does) read:

.. code-block:: text

    clk to tile clock pin, worst (ps)                     475.9       <= 395  FAIL
    tile clock pins, spread (ps)                           11.6        <= 15  PASS
    clk to any flop, worst (ps)                          1114.4       <= 595  FAIL
    skew over top registers and tile flops (ps)           792.2       <= 100  FAIL
    clk to axi_clk register, worst (ps)                   501.0       <= 420  FAIL
    scissor capture mean less axi_clk mean (ps)          -174.3   -30 to +30  FAIL
    counter snapshot mean less axi_clk mean (ps)          -92.9   -30 to +30  FAIL
    SLVT share of standard cells (%)                       0.00        <= 28  PASS
    utilization, cells and macros over core (%)            79.6               reported

The top's registers spread from 322 to 1,114 ps: the core tree spans both
ends of the die from one root, and its east leaves come 600 ps after its
west ones. The ``axi_clk`` registers sit behind the divider's clock gate and
a subtree of their own, about 100 ps after the scissor and snapshot
registers on the same root. The early sign-off on this database
(``signoff run signoff/tiler.toml --early``) passed its 5 checks, among them
``sdc`` (22 of 22) and ``exceptions``.

Global routing of top-c05 stopped at pin access::

    [ERROR DRT-0073] No access point for g_row\[0\].g_col\[3\].u_lane_tile/clk (lane_tile).

All eight clock pins of the lower row failed and none of the upper row's.
The two rows have the same LEF and x positions, but stand differently against
the M4 track grid: the lower row's bottom edge is 112.512 um below the upper
row's, which is not a multiple of the 0.144 um M4 pitch. That was tested and
ruled out: ``pin_access`` on a copy of the database with the lower row moved
up by 0.192 um, onto the upper row's offset, failed on the same eight pins.
The abstract blocks M1 to M6 over the whole tile, the clock pin included, so
the router can reach the pin only from outside the tile's edge, and the next
thing to read is what stands on M4 to M6 in the south channel below the pins
that the middle channel lacks. Moving the lower row by -0.078, +0.048 or
+1.0 um instead made the upper row's eight pins fail as well (16 in all),
which suggests that the router derives the access of like instances from one
of them, and that what blocks it stands around the lower row's pins. The
cause is not found.

The scan shift simulation of the top's chains on this database, with the
routed tile's netlist in all 16 places, is recorded in the README.

What is open
------------

The tile tree reaches the tile pins in 470 ps, 75 ps over the plan's 395 ps,
with the port's BUFx2 driver and a 400 um trunk. The three trees differ by
up to 240 ps, far over the 100 ps skew target, because the AXI registers
must stay under 420 ps while the tile flops come at about 640 ps. A faster
tile trunk (wider clock wires on M7, stronger buffers) is the first fix to
try, since every other latency is matched to it.

The picture is top-c05 after its clock tree: the setup store at the west, the
two tile rows, and the reorder banks at the east.

.. image:: top_cts_05.png
