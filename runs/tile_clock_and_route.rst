Lane tile: scan, clock tree and first routed tile
=================================================

These runs took the lane tile from placement to GDS for the first time, with
its eight scan chains and its own clock tree, and ran the full sign-off on
the result.

Scan stitching (tile-p10)
-------------------------

The 4,947 flops were stitched after global placement into eight chains of
618 and 619 flops, each ending on a ``DLLx1`` lockup latch. The first
placement of this run missed by 83 ps on ``scan_out[7]`` and could not
converge::

    17* |  ...  |  -83.237 |    -2262.2 |   -17599.3 |    503 | scan_out[7]

The latch opens on the falling edge, so its data reaches the port after
half a period, where the chain budget of 457 ps had assumed a rising-edge
register. The scan ports then got budgets of their own in both modes: the
latch has 144 ps from the falling edge to its port (an output delay of
300 ps at 943 ps), and the next tile's first flop the rest of the period.
The placement after that fix ended at -2.6 ps (TNS -16.5 ps) at SS with an
ideal clock.

Clock tree (tile-c01 to tile-c04)
---------------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Mean latency at SS
     - Range at SS
     - Result
   * - tile-c01
     - stock tree, BUFx24 LVT, clock port driven by BUFx2, one buffer added
       behind every leaf but the west registers'
     - 337 ps
     - 286 to 371 ps
     - over the 200 ps insertion target
   * - tile-c02
     - SLVT BUFx8 to BUFx16f, BUFx8 on the clock port, west registers moved
       to their leaf's parent net
     - 199 ps
     - 174 to 240 ps
     - parents overloaded (143 sinks on one), west registers came out late,
       hold -56 ps at FF
   * - tile-c03
     - as c02, but only one buffer behind each leaf for the east registers
     - 195 ps
     - 183 to 223 ps
     - kept; setup +39.6 ps and hold +9.9 ps after repair (estimated)

In tile-c01 the path to a flop showed where the time went: 65 ps in the
clock port itself, whose BUFx2 driver left a 145 ps slew on the root, and two
delay buffers that the tree builder added on the ungated branch to match the
three clock-gate branches::

     2   18.0  145.3   64.8   64.8 ^ clk (in)
     1    6.9   21.1   51.7  116.5 ^ delaybuf_2_clk/Y (BUFx24_ASAP7_75t_L)

The tile's clock pin is driven by a BUFx12f of the top's tile tree, so its
budget now names a BUFx8. With SLVT clock buffers, the tree itself came to
about 180 ps. Moving the west registers one level up (tile-c02) loaded the
parent nets so much that those registers came out after the mean, so in
tile-c03 the west registers stay at the tree's arrival and only the east
registers get a buffer. The east registers then sit 23 ps after the mean and
the west ones 4 ps before it, where the plan had asked for about 20 ps each
way. An abutting hop keeps about 20 ps of hold margin, not 40.

Hold repair after the tree inserted 3,165 buffers, most of them on
``QN``-to-``SI`` hops of the chains, whose neighbours often sit on different
leaves. Stitching that follows the leaves would need fewer.

First routed tile (tile-r01)
----------------------------

Global routing had no overflow (M2 45%, M3 39%, M4 36%), and the detailed
route ended with no violations. ``signoff run signoff/lane_tile.toml`` on
this database (commit ``d5e1ab2``):

.. code-block:: text

    PASS  slack        30 of 30 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], ...
    FAIL  sdc          18 of 20 items passed
            fail driver/func: ctl_in, job_in[0], job_in[100] and 586 more: driven by BUFx2_ASAP7_75t_R,
                 and the specification has BUFx8_ASAP7_75t_R
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL lane_tile (not signed off): 24 passed; failed: electrical, sdc, record

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-r01
   * - Setup slack, SS / TT / FF
     - +39.2 / +85.1 / +97.8 ps
   * - Hold slack, SS / TT / FF
     - +25.7 / +14.8 / +6.7 ps
   * - Mean clock latency, SS
     - 186 ps
   * - Clock skew
     - 42 ps
   * - Static IR drop
     - 0.40% (2.5 mV), limit 0.5%
   * - Power at the workload
     - 12.4 mW
   * - Placed cells, utilization
     - 35,429, 63.1%
   * - DRC, router violations
     - 0, 0

Two of the three misses were the project's own, and the second run (tile-r02)
fixed one of them. The sign-off of tile-r02 (built from commit ``2822d5d``,
with the figures above unchanged to the last digit) ended
``SIGNOFF FAIL lane_tile (not signed off): 25 passed; failed: electrical``,
and wrote the first record to ``runs/signoff.csv``. The clock report on it
(``make tile-clock-report``) read 196.3 ps of insertion at the latest
register (limit 200), 41.8 ps of skew, west registers 4.3 ps before the mean
and east registers 21.3 ps after it, and 4.5% SLVT cells.

The misses were these. The stitch script had taken
each ``scan_out`` off the port buffer that placement had put there and left
that buffer unconnected, so the lockup latch drove the port directly. The
script in tile-r02 looked for that port buffer, but a tied output gets none,
so the latch still drove the port. Commit ``904d50a`` adds a BUFx2 at each such
port; no routed tile has been built from it yet, so the miss stands in
``signoff/pending``. In the timing
configuration the ``"*"`` entry stood first, so its BUFx8 driver bound every
port; the clock now has an entry of its own ahead of ``"*"``, which gives
the other ports their BUFx2. The record needs a first run with
``--record``, which tile-r02 had. The layout picture below is tile-r01's,
which tile-r02 matches.

.. image:: tile_route_01.png
