Netlist read-back in the shift mode (netlist-s01, netlist-s02)
==============================================================

The netlist read-back (``make tile-netlist-check``, ``make
tiler-netlist-check``) reads a level's netlist with its three SPEFs and one
mode's SDC in OpenSTA on the slow corner's cells. It passed the functional
mode at both levels and failed the shift mode on unconstrained endpoints.
Both runs below read the same views in main's build: the routed lane tile's
(``build/views``) and top-e03's (``build/views_top``). netlist-s01 is the
check of commit ``30874b8``, netlist-s02 the check as changed here.

Cause
-----

The shift mode's SDC holds scan enable high: ``set_case_analysis 1`` on the
tile's ``scan_en_in``, and at the top on ``scan_en`` and on every tile's
``scan_en_in``. Every clock gate of both levels is ``ICGx1_ASAP7_75t_R``
(3 in the tile, 34 in the top). The kit's Liberty gives its ``GCLK`` three
arcs from ``CLK``: an unconditional arc with both edges, and two
``combinational_fall`` arcs under ``(ENA) + (!ENA * SE)`` and ``(!ENA *
!SE)``. OpenSTA turns off an unconditional arc when the condition of another
arc between the same pins is true under the constants, and with ``SE`` at 1
the first condition is true whatever ``ENA`` is. Only the falling edge then
passes a gate. On the tile's gate ``u_root/_27134_`` in netlist-s01, ``clk``
rises at ``CLK`` at 58.7 to 68.6 ps, and ``GCLK`` carries the falling edge
alone, at 5,087.8 to 5,104.3 ps. The registers behind the gates are
rising-edge scan flops, so they had no capture clock and launched nothing.

Each unconstrained endpoint of netlist-s01 was traced, in sessions of its
own on the same views, to its register's clock root through the buffers and
inverters of the tree, and with the fix below to the startpoint of its worst
path:

.. list-table::
   :header-rows: 1

   * - Class
     - Tile
     - Top
   * - ``SI`` of a register behind a clock gate
     - 823
     - 5,324
   * - ``D`` of a register behind a clock gate
     - 0
     - 1,062
   * - ``D`` of a register on ``clk``, launched from gated registers
     - 488
     - 361
   * - ``SI`` of a register on ``clk``, launched from gated registers
     - 582
     - 328
   * - SRAM write data (``wd_in`` of the setup store)
     -
     - 334
   * - ``out_data`` ports (registers behind ``u_drain/u_output_gate``)
     -
     - 280
   * - AXI outputs: ``axi_rdata`` (32), ``axi_arready``, ``axi_awready``,
       ``axi_wready``, ``axi_rvalid``, ``axi_bvalid``, ``axi_bresp[1]``,
       ``axi_rresp[1]``
     -
     - 39
   * - ``scan_out`` ports
     -
     - 4
   * - Total
     - 1,893
     - 7,732

The registers behind the gates number 1,405 in the tile and 5,656 in the
top, where three gates of ``u_axi`` sit behind the divider's gate. Note that
``check_setup`` lists an endpoint only when it has a clocked launch or a
capture clock, so the count left out the pins that had neither: every
``D`` pin of the 1,405 gated registers in the tile, and 4,593 ``D`` and 332
``SI`` pins of gated registers in the top had no timed path either.

The AXI outputs come from registers behind ``u_clock_div/u_clock_gate``,
which makes ``axi_clk`` in the functional mode. The shift mode's SDC
creates no ``axi_clk``, because with scan enable high every clock gate is
open and the AXI registers shift on ``clk``, and it gives every port but
``clk``, ``rst_n`` and ``rst_axi_n`` a budget against ``clk``. No endpoint
is therefore unclocked by design, and none is counted apart.

Fix
---

``scripts/netlist_check.tcl`` reads each library that holds a clock-gating
cell from a copy in the check's output folder
(``build/readback/NAME/*_gates.lib``) without those cells' conditional
``combinational_rise`` and ``combinational_fall`` arcs: 60 arcs of 30 cells
in the three SEQ libraries at SS. Every gate is then timed through its
unconditional arc in both modes, as the functional mode already did. The
sign-off command mends its own copy of the kit's Liberty, and the check
reads none of it. Two items are added:

.. list-table::
   :header-rows: 1

   * - Item
     - Fails when
   * - ``scan enable MODE``
     - An ``SE`` pin of a scan flop or clock gate is not held at 0 in the
       functional mode or at 1 in the shift mode.
   * - ``clock gates MODE``
     - A clock gate's output carries no rising clock edge.

A generated clock on each gate's ``GCLK`` (``-combinational``, source at
the gate's ``CLK``) was tried first and is not used. It gives the gated
registers a clock, but OpenSTA finds its source latency through the same
blocked rising arc and leaves it at 0. In that session the clock reached
``u_result/entry[448]`` at 66.8 to 79.5 ps, against 168.7 to 200.6 ps in the
functional mode, which would have put every gated register about 100 ps
early.

Results
-------

Worst slack is on the slow corner's cells, in ps.

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Unconstrained, netlist-s01
     - Unconstrained, netlist-s02
     - Setup, s01 / s02
     - Hold, s01 / s02
   * - Tile, functional
     - 0
     - 0
     - +41.6 / +41.6
     - +23.9 / +23.9
   * - Tile, shift
     - 1,893
     - 0
     - +49.9 / +49.9
     - +25.6 / +23.9
   * - Top, functional
     - 0
     - 0
     - +5.5 / +5.5
     - +10.5 / +10.5
   * - Top, shift
     - 7,732
     - 0
     - +865.5 / +865.5
     - +26.5 / +10.5

In netlist-s02 both levels pass every item in both modes. The mode holds
every ``SE`` pin (4,950 in the tile, 7,577 in the top), every gate passes a
rising edge (3 in the tile, 34 in the top), and the parasitics and
constraints items read as before. The shift mode's hold now includes the
gated registers and equals the functional mode's at both levels, as in
sign-off (tile-r04, top-e03).

You can repeat netlist-s02 on main's views with these commands (the
expected verdict of each bad input is the pattern that ``make signoff``
gives it)::

   make tile-netlist-check TILE_VIEWS=/path/to/build/views
   make tiler-netlist-check TILE_VIEWS=/path/to/build/views TILER_VIEWS=/path/to/build/views_top
   scripts/expect_reject.sh '^FAIL  clock gates shift: 1 of [0-9]+ pass no rising clock edge: ' \
     make tile-netlist-check-gate-bad TILE_VIEWS=/path/to/build/views
   scripts/expect_reject.sh '^FAIL  scan enable shift: [0-9]+ of [0-9]+ SE pins not held at 1' \
     make tile-netlist-check-enable-bad TILE_VIEWS=/path/to/build/views

.. list-table::
   :header-rows: 1

   * - Bad input
     - Verdict in netlist-s02
   * - SS SPEF without ``job_out[5]`` (tile) or ``out_data[7]`` (top)
     - rejected, as before: ``FAIL  parasitics no_net_SS.spef: 1 drivers
       without full parasitics``
   * - Tile netlist with the first clock gate's ``CLK`` left open
       (``tests/faults/cut_gate_clock.py``, ``u_result/_6737_``)
     - rejected: ``FAIL  clock gates shift: 1 of 3 pass no rising clock
       edge: u_result/_6737_``, and 756 endpoints unconstrained
   * - Tile shift SDC without its ``set_case_analysis``
     - rejected: ``FAIL  scan enable shift: 4950 of 4950 SE pins not held
       at 1``

The two new bad inputs run in ``make signoff`` after the tile's netlist
read-back. They are not in CI, which builds no routed tile and so has no
SPEF to read.

What remains
------------

- ``check_setup`` still counts only endpoints with a clocked launch or a
  capture clock. A register cut off from every clock, with inputs only from
  registers like it, is seen by the clock gates item only when the cut is
  at a gate.
- The open gate's ``CLK`` still stands on its clock net in the SPEF. OpenSTA
  warns when it reads that connection (``Warning 1651``), and the parasitics
  item does not count it.
- The check reads the slow corner's cells alone, so the copy is of the SS
  libraries.
- ``make signoff`` was not run with these steps. The checks ran by the
  commands above on main's views.
