Shetland-TLR integration notes
==============================

Shetland-TLR is delivered as one hardened block, ``tiler``, which contains 16
copies of the hardened lane tile ``lane_tile`` and eleven SRAMs. You place it
at the end of the chip's clock spine with its southwest corner toward the
spine, the triangle setup unit on its west side and the binning memory
interface on its east side. Every port, register and record layout is in the
interface specification.

Outline and pins
----------------

The block is 816.0 x 236.5 um (192,999 um2, top-e01 and top-e02) and is placed R0. The
outline script gives that size for two rows of eight tiles of 79.056 x
102.6 um (tile-r04) and channels of 9.72 um. The
block routes its signals on M1 to M7 and its abstract LEF blocks those layers
over the whole outline. M8 and M9 carry the block's power mesh, so route no
chip signals over the block.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Place
   * - West
     - ``in_valid``, ``in_ready``, ``in_data[383:0]``, ``scan_en``,
       ``scan_in[19:0]``
     - M6
     - From 10 um above the core's south edge to 8 um below the setup store
       SRAMs, which fill the north of the west end
   * - East
     - ``out_valid``, ``out_ready``, ``out_data[279:0]``, ``scan_out[19:0]``
     - M6
     - Anywhere along the edge
   * - South
     - ``clk``, ``rst_n``, ``rst_axi_n``, ``clk_phase``, every ``axi_`` port
     - M5
     - Under the west end only (the first 89.9 um from the west edge), with
       ``clk`` on an M5 track at the middle of that span
   * - North
     - none
     -
     -

The pin placer sets the order within each edge. The pin-order file of the
routed block (section Views) gives every pin's layer and place.

Clock
-----

``clk`` enters at the southwest corner, and the block presents the latencies
below. They come from top-e02, the routed top of the current flow: the first
three rows from ``make tiler-clock-report`` at SS, the others from the clocks
check of its sign-off run. The skew row covers the ``clk`` tree without the
scissor and snapshot registers, which stand on a branch matched to
``axi_clk``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan budget
     - top-e02
   * - ``clk`` pin to the tile clock pins, latest and spread
     - 395 ps, 15 ps
     - 360.1 ps, 7.2 ps
   * - ``clk`` pin to the latest flop, and skew
     - 595 ps, 100 ps
     - 661.3 ps, 149.7 ps
   * - ``clk`` pin to the latest ``axi_clk`` register
     - 420 ps
     - 388.6 ps
   * - Mean arrival at the ``clk`` port registers, SS, TT and FF
     -
     - 578.0 ps, 460.5 ps, 392.9 ps
   * - Largest distance of a port register from that mean, SS, TT and FF
     - 47 ps (5% of the period)
     - 31.3 ps, 18.0 ps, 13.0 ps

Balance your clock tree so that the registers that drive and capture the
block's ports see the clock edge at the mean arrival of the block's port
registers, because the port budgets count from it. The block's Liberty views
include that latency in their arcs.

Divided clock and ``clk_phase``
-------------------------------

The AXI4-Lite slave runs on ``axi_clk``, which the block makes from ``clk``
with a clock gate whose enable toggles every ``clk`` cycle. ``clk_phase``
carries that enable from a register on ``clk``. It is high in each ``clk``
cycle that ends with a rising edge of ``axi_clk``.

Clock your AXI4-Lite master from the same spine and gate its clock with
``clk_phase``, so that its rising edges fall on the block's. A master whose
divider runs one ``clk`` cycle out of phase keeps only 65 ps of the AXI
budgets below.

After ``rst_axi_n`` is released, one period of ``axi_clk`` is three ``clk``
cycles long, and the phase is fixed from then on. A master gated by
``clk_phase`` follows that period without a change of its own. A core reset
never changes the phase.

Port budgets
------------

The input and output delays below are your share of each path. Every minimum
delay is 0. Sign-off drives every input with ``BUFx2_ASAP7_75t_R``,
loads every output with 4 fF, and applies 28 ps of setup and 8 ps of hold
uncertainty and a 5% derate for on-chip variation.

In the functional mode ``clk`` has a period of 943 ps and ``axi_clk`` of
1886 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``in_valid``, ``in_data``
     - ``clk``
     - 380 ps
     -
   * - ``in_ready``
     - ``clk``
     -
     - 380 ps
   * - ``out_ready``
     - ``clk``
     - 470 ps
     -
   * - ``out_valid``, ``out_data``, ``clk_phase``
     - ``clk``
     -
     - 470 ps
   * - ``axi_`` inputs
     - ``axi_clk``
     - 850 ps
     -
   * - ``axi_`` outputs
     - ``axi_clk``
     -
     - 850 ps
   * - ``scan_in``
     - ``clk``
     - 380 ps
     -
   * - ``scan_out``
     - ``clk``
     -
     - 300 ps

These leave the block 535 ps from an intake input to its first register and
445 ps from a register to a coverage output, and 1008 ps on each AXI path.
``scan_en`` is timed only as a constant (section Test), and the ``scan_out``
ports get 300 ps because the tiles' lockup latches launch on the falling
edge.

In the shift mode ``clk`` has a period of 10 ns, no divided clock exists, and
``scan_en`` is held at 1. Every port except ``clk`` and the two resets has
3 ns of input or output delay.

The two resets are asynchronous in both modes. Each reaches only the first
stage of its synchronizer, within one period of its clock (943 ps for
``rst_n`` and 1886 ps for ``rst_axi_n``), and has no hold check, so you can
drive them from any source.

Resets
------

Both resets are active low and may be asserted and released at any time.
Each is synchronized in its own domain, and ``clk`` must run during both.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Keeps
   * - ``rst_n``
     - 26 ``clk`` cycles
     - The AXI registers, the committed scissor and the counters
   * - ``rst_axi_n``
     - 16 ``clk`` cycles, at least 8 of them with ``clk_phase`` high
     - Every primitive and record in the core

At power-up, assert both resets together while ``clk`` runs, release each
after its minimum length, and offer traffic only once ``in_ready`` and the AXI
ready outputs are high. Reset your AXI master together with ``rst_axi_n``. A
core reset loses every primitive and record in flight but keeps the scissor
and the counters, so you can reset the core alone after an error without
programming the block again.

Scissor changes
---------------

The dispatcher clamps a primitive when it takes the record from the setup
store, which can be long after the intake accepted it. A scissor written
while records wait in the store can therefore clamp some of them. To change
the scissor between draws:

#. Stop offering records on the intake.
#. Write ``CONTROL`` with bit 0 set, wait for the response, and read
   ``PRIMS_ACCEPTED`` and ``PRIMS_FINISHED``. Repeat until the two are equal.
#. Write ``SCISSOR_X`` and then ``SCISSOR_Y``. The ``SCISSOR_Y`` write
   commits both.
#. Offer the next draw's records once the ``SCISSOR_Y`` response has arrived.

Records of the earlier draw may still be leaving the east edge, since they no
longer depend on the scissor.

Power
-----

The block's ``VDD`` and ``VSS`` pins are its M9 straps, 1.92 um wide, in
pairs 1.6 um apart every 10.8 um across the core. Connect your supply to
them. An M8 mesh of the same straps lies below, and M7 straps every 2.7 um
carry the supply down to the tiles and the top's own cells.

The specification's static IR-drop limit of 2% per rail at SS (0.63 V) is
shared inside the block, with 1.5% from the M9 pins to the tile pins and the
top's cells and 0.5% inside each tile. The block's analysis feeds its M9
straps as ideal supplies, so your grid's drop up to them is outside that
budget. Top-d11 drops 1.13% on VDD and 1.12% on VSS, and tile-r04 0.26% and
0.25%. The analysis assumes 2.0 mW for each 64x256 SRAM, 1.5 mW for each
256x128 and 0.3 mW for each 64x28. The power check of top-d11's sign-off gives
261.3 mW for the block with the bench's activity.

Test
----

The block has 20 scan chains. Each tile has eight chains, and chain ``c``
passes through the eight tiles of row ``r`` from ``scan_in[8*r+c]`` to
``scan_out[8*r+c]``. The top's own flops form four chains from
``scan_in[19:16]`` to ``scan_out[19:16]``. A lockup latch stands at each
tile's scan outputs. The scan flops (``SDFHx1``) have only an inverting
output, so a chain of odd length shifts out inverted. The stitch writes each
level's chains, flop by flop in shift order, to ``scan_chains.txt`` in that
level's results folder.

To shift, hold ``scan_en`` high and run ``clk`` at 10 ns. Every clock gate
then passes ``clk``, the divider's too, so the AXI registers shift with the
rest. In the functional mode hold ``scan_en`` low. ``scan_en`` passes through
each tile from west to east without a register. Change it only while ``clk``
runs at the shift period or is stopped, because the functional mode holds it
at 0 and the shift mode at 1, so neither times its change.

``make tiler-scan`` shifted a pattern through all 20 chains of top-e01 in
384 s. The shift mode of its sign-off misses hold as the functional mode
does, and 39 AXI outputs miss their output hold by up to 96 ps, since the
``axi_clk`` registers stand about 200 ps before the ``clk`` port registers.

Views
-----

``make tiler-views`` writes the block's hand-off views into
``build/views_top``, and ``make tile-views`` writes the tile's into
``build/views``. The top's views were last written in ``make signoff``'s run
from commit ``03efa6d``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tiler.lef``, ``tiler.gds``
     - Abstract and layout of the routed block
   * - ``tiler_slow.lib``, ``tiler_typical.lib``, ``tiler_fast.lib``
     - Timing models at SS, TT and FF
   * - ``tiler.v``
     - Netlist of the routed block, without fill, taps and other
       physical-only cells
   * - ``tiler_SS.spef``, ``tiler_TT.spef``, ``tiler_FF.spef``
     - Parasitics for each corner that sign-off times
   * - ``tiler_func.sdc``, ``tiler_shift.sdc``
     - Constraints of the functional and shift modes
   * - ``tiler.pins``
     - Pin order
   * - ``lane_tile.lef``, ``lane_tile.gds``, ``lane_tile_*.lib``,
       ``lane_tile.v``, ``lane_tile_*.spef``, ``lane_tile_func.sdc``,
       ``lane_tile_shift.sdc``, ``lane_tile.pins``
     - The same views of the routed tile
   * - ``lane_tile_*.insertion``
     - The tile's mean register clock latency at each corner, which the
       top's tree is matched to

``flow/scripts/write_views.tcl`` writes the Liberty, LEF and pin order of
both levels. It also writes the top's mean register clock latency
(``tiler_<corner>.insertion``) beside the top's results, but
``make tiler-views`` does not copy that file.

``flow/scripts/write_netlist_views.tcl`` writes the netlist and extracts the
parasitics with the kit's OpenRCX rules and via resistance. The kit has one
set of rules, which sign-off uses at SS, TT and FF alike, so the three SPEF
files are the same. ``flow/scripts/write_mode_sdc.tcl`` reads the committed
constraints of each mode as sign-off reads them and writes them out with
OpenSTA. Their port budgets name the register clock pin that they count from,
so the SDC needs the netlist. A placed database (``TILE_VIEW_SOURCE=3_place``,
``TILER_VIEW_SOURCE=3_5_place_dp``) gives every view but the GDS and SPEF.

Pin-order files
~~~~~~~~~~~~~~~

A pin-order file is plain text. The first line names the design and the
database it was written from, and the second describes the lines. A section
follows for each edge, in the order west, east, south, north, each headed by
``#W``, ``#E``, ``#S`` or ``#N``. Under its header every pin shape of that
edge has one line with the layer, the offset along the edge in um to three
decimals, and the pin name, sorted by offset::

   # tiler pin order, written by flow/scripts/write_views.tcl from 6_final.odb
   # edge sections; each line: layer, offset along the edge in um, pin
   #W
   <layer> <offset> <pin>

Offsets are taken at the centre of the pin shape, from the south end of the
west and east edges and from the west end of the south and north edges. A
section with no pins is written with its header alone, and supply pins are
left out. The script stops with an error if a pin is not on the block's edge.

Timing models
~~~~~~~~~~~~~

Each Liberty file holds one corner. Each is written by OpenSTA's
``write_timing_model`` from the routed database, in a session that has read
only that corner's libraries, because with several corners loaded every view
took the slow corner's clock-to-output. The constraints are read without port
drivers and every input is driven ideally, because the tool would otherwise
add a driver's delay to every arc. The clocks are propagated through the
built tree from a source latency of zero, so the arcs include the block's own
clock latency. Use each model at its own corner, with your own drivers and
loads.

The tile's models carry an early clock-to-output twin of each arc for hold,
the tile's own derates on their setup and hold checks, and tables over the
clock pin's and each input's transition. On top-e01 they agree with flat
timing within 10 ps at FF on every pin group, and at SS on every job, result
and control group; the scan groups' hold differs by up to 15.9 ps at SS. The
top's models are written in the same way from a top that misses timing, and
their error against flat timing is not measured.

The model of a placed level is written with ideal clocks but carries the
clock tree delay of its unbuilt clock net (2.57 ns in the tile), and a timer
that reads it with an ideal clock takes that delay off every arc. Use the
models of the routed levels only.

Read-backs
~~~~~~~~~~

Each kind of view is read back against the database that it was written
from, and ``make signoff`` runs every read-back of both levels, each with a
bad input that it must reject.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Fails when
   * - ``tile-lef-check``, ``tiler-lef-check``
     - The LEF in OpenROAD
     - The outline, a pin's name, direction, layer or box, or the set of
       routing layers differs from the database.
   * - ``tile-gds-check``, ``tiler-gds-check``
     - The GDS in KLayout
     - The die outline is missing, a pin has no shape on its layer's pin
       datatype or no label inside it, or the metal layers drawn differ from
       those of the database.
   * - ``tile-netlist-check``, ``tiler-netlist-check``
     - The netlist with every SPEF and each mode's SDC in OpenSTA
     - A driver with a net lacks parasitics, an SDC command matches nothing,
       an endpoint is unconstrained, a scan enable pin is not held by the
       mode, or a clock gate passes no rising clock edge.
   * - ``tile-model-check``, ``tiler-model-check``
     - The Liberty of each corner in a wrapper
     - A port group can't be timed in the model or in the level itself.

The clock tree's load cells have outputs without a net, and the nets that
join two abutting tile pins in the top have no wire, so both pass the
netlist read-back unannotated. The kit's ``ICGx1`` Liberty gives ``GCLK``
two conditional arcs that pass only a falling edge, and once the shift mode
holds ``SE`` high OpenSTA drops the unconditional arc for them, so no rising
edge passes the gate. The read-back therefore reads the clock gates from its
own copy of that Liberty without the conditional arcs. A timer that reads the
kit's Liberty as it is leaves the registers behind the gates unconstrained in
the shift mode.

The Liberty read-back times each port group (the ports of one name without
the bit index) of the level's own database and of its model in a wrapper,
with the same port constraints counted from the clock edge at the port and
the clocks propagated, and writes the worst setup and hold slack of both and
their difference to ``build/readback/NAME/NAME_CORNER.txt``. No limit is set
on the difference. The wrapper applies the constraints' 5% derates, since the
model's arcs are written underated for the parent to derate, and the level's
own timing is read without the constraints' driving cells, as the views are
written.

``write_timing_model`` writes arcs only for clocks defined on ports, so the
views script times the registers of ``axi_clk``, which the top makes on the
divider's clock gate, from the ``clk`` port through that gate. The AXI ports'
arcs in the top's Liberty therefore relate to ``clk``, and a parent must time
them against a clock of ``axi_clk``'s waveform on ``clk`` (edges 1, 2 and 5),
or as two-cycle paths of ``clk``. The resets' ``set_max_delay
-ignore_clock_latency`` has no Liberty form, so their groups read several
hundred picoseconds apart in the read-back.
