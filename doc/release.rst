Shetland-TLR release 1.0
========================

Release 1.0 is the binning tiler as one hardened block, ``tiler``, with 16
copies of the hardened lane tile ``lane_tile`` and eleven SRAMs, on ASAP7 at
943 ps. It is made from the routed top-e02 (run record "Top level: the clock
estimate taken from the route, and a timing ECO on the routed top"), built
in main's build from commit ``496e56f`` through the detailed route and from
commit ``adf0dc5`` through the timing ECO and the finish.

**The block is not signed off.** The lane tile gives SIGNOFF PASS. The top
gives SIGNOFF FAIL, and one ``make signoff`` from a clean checkout has not
run on this flow. Every open item is listed below with its figure and cause.

Views
-----

``make tile-views`` and ``make tiler-views`` write each level's views from
its routed database. None is committed.

.. list-table::
   :header-rows: 1

   * - View
     - Lane tile (``build/views``)
     - Top (``build/views_top``)
   * - GDS
     - ``lane_tile.gds``
     - ``tiler.gds``
   * - Abstract LEF
     - ``lane_tile.lef``
     - ``tiler.lef``
   * - Liberty at SS, TT and FF
     - ``lane_tile_slow.lib``, ``_typical``, ``_fast``
     - ``tiler_slow.lib``, ``_typical``, ``_fast``
   * - Netlist
     - ``lane_tile.v``
     - ``tiler.v``
   * - SPEF for each extraction corner
     - ``lane_tile_SS.spef``, ``_TT``, ``_FF``
     - ``tiler_SS.spef``, ``_TT``, ``_FF``
   * - SDC for each mode
     - ``lane_tile_func.sdc``, ``lane_tile_shift.sdc``
     - ``tiler_func.sdc``, ``tiler_shift.sdc``
   * - Pin order
     - ``lane_tile.pins``
     - ``tiler.pins``

Each view is read back by a short check that rejects a bad input (``make
tile-lef-check`` and the rest, README). The lane tile's views are written
and read back. ``make tiler-views`` stops on the routed top-e02, because its
own consistency check finds the margins that it measures up to 55.13 ps apart
from ``write_timing_model``'s, so the top's views of this release are the
flow's own: ``6_final.gds``, ``6_final.v`` and ``6_final.spef`` in
``build/flow/tiler/results/asap7/tiler/base``, and the SDC files in
``constraints/``. The integration notes give the outline, pins, clocks, port
budgets, resets, power hookup and scan chains.

Sign-off
--------

The lane tile gives SIGNOFF PASS (28 checks) on tile-r04 and on the tile
rebuilt from an empty build folder, whose routed database the views of this
release come from.

The top's ``signoff run`` on top-e02 ran the timing, clock, electrical,
routing and placement checks (``--only
parasitics,corners,slack,clocks,electrical,routing,placement``). Clocks,
electrical, routing, placement and corners pass, slack fails, and
parasitics is open only on its 'tool:' row. The drc, lvs, power, IR and
function checks were not run on top-e02; on top-e01, the same placement
and the same RTL, they passed, lvs but for its 'tool:' row. ``make
signoff`` from a clean checkout has not run on this flow.

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure on top-e02
     - Cause
   * - Setup at SS
     - -27.5 ps on 33 endpoints, 264 ps in all
     - The dispatcher's edge products from the setup store's fetch
       registers and from the scissor capture registers, which stand at
       the ``axi_clk`` registers' latency, about 200 ps before the core
       registers. The fast corner's hold buffers sit on the stretch that
       these long paths share with short ones, and the setup passes at SS
       recover most but not all of it without SLVT cells.
   * - Hold at FF, both modes
     - -15.0 ps on 2 scan hops (scissor capture into the AXI scissor
       registers)
     - The timing ECO's last setup pass at SS, which can't see the fast
       corner, took back some of the delay that the fast pass had added.
   * - Latest flop and skew
     - 661.3 ps against 595 ps, 149.7 ps against 100 ps
     - The registers behind the deepest gated subtrees stand about 55 ps
       after their roots' mean at a common latency of 577.9 ps.
   * - The top's views
     - not written on the routed top
     - ``write_views.tcl`` stops on its own consistency check (55.13 ps).
   * - 'tool:' rows
     - lvs wells, parasitics of the nets between abutting tiles
     - The sign-off command's reading of a hardened block; ``make
       tiler-well-taps`` and ``make tiler-abutting-nets`` stand in and pass
       on top-e02.
   * - Netlist read-back, shift mode
     - registers behind clock gates unconstrained
     - The kit's ``ICGx1`` Liberty passes no rising edge with its test
       enable held.
   * - Top's Liberty at the AXI ports
     - no arcs
     - The AXI registers run on ``axi_clk``, which the top makes inside.
   * - Size
     - 16 lanes, about 526,000 cells; the top's own logic over its
       28,000-cell ceiling
     - 12 lanes can't sustain one record per cycle.
