Top level: pipes, one clock latency, strap halo (top-d01)
=========================================================

This record follows "Top level: pin access, east strip and register trees"
(top-c08). It reads the sign-off of top-c08, states the causes found, and
records the run built with their fixes (top-d01, from commit ``28aee7e``).

What top-c08's sign-off showed
------------------------------

Read from its sign-off reports (``build/signoff/tiler``, top-c08) and from
timing sessions on its databases:

- **Setup -439 ps at SS** (credit pipe into the counters). Global placement
  put all six stages of the tag pipe and of the credit pipe together at x = 615
  to 647 um, beside the seventh tile column, so the credit pipe's last hop ran
  550 um west to the counters in one cycle; one buffer on that wire took
  515 ps. The same wire gave 9 of the slew misses.
- **Port skew 365 ps at clk** (limit 5% of the period, 47 ps, from the mean of
  674 port registers). The west tree's registers stood at 532 to 642 ps, the
  east tree's at 777 to 822 ps, and the divider's phase register, which drives
  the ``clk_phase`` port, at 346 ps on the AXI tree.
- **Hold -122 ps at FF** from the last tile column into the reorder landing
  registers, whose east tree arrived about 190 ps after the tile flops.
- **90 router violations and 10 M6 bends** at x = 90.0 to 90.3 um: the top's
  M6 VSS straps ended at x = 90.184 um, 0.1 um from the first tile column's
  west edge, on the rows of its M4 and M6 signal pins.
- **scan_in[19]** had no port buffer: the scan inputs are unread in the RTL,
  and hold repair happened to put a buffer on the other three.
- **2,976 n-wells without a tap**: 186 in each of the 16 tiles, which is every
  merged n-well of the tile (its own sign-off passed the same item on the
  same GDS). ``scripts/well_taps.py`` traces the n-wells to n+ active in the
  n-well through the whole hierarchy and finds 0 of 4,168 merged n-wells
  without a tap in top-c08's GDS (17 s); it finds all 186 on the tile's GDS with
  the tap cells' n+ implant removed.
- **8,260 nets without parasitics**: ``scripts/abutting_nets.tcl`` finds
  exactly 8,260 signal nets without a wire in top-c08's database, and each
  joins tile pins that touch on the same layer (2 s). With one tile moved one
  site east it fails on 590 nets.
- **62 unread inputs and 2 constant outputs**: address bits 1:0, write data
  bits 15:12 and 31:28, setup record bits 383:334 and the low response bits,
  all unused by the interface specification; they are now listed under
  ``[[allow]]`` with that reason.

Flat timing on top-c08
~~~~~~~~~~~~~~~~~~~~~~

``make flat-timing`` ran on top-c08's sign-off netlist and parasitics with
the tile's own (tile-r04, extracted again by ``signoff run --only
parasitics``). The tile models differ from flat timing by more than the
10 ps limit at both corners:

.. list-table::
   :header-rows: 1

   * - Corner
     - Pin groups over 10 ps
     - Model less flat, setup
     - Model less flat, hold
     - Worst flat hold, tile boundary
   * - SS
     - 121 of 122
     - +66.3 ps (column 0 ``job_in``)
     - +41.9 ps (``res_out``)
     - -118.9 ps (row 1, column 7 ``res_out``)
   * - FF
     - 119 of 122
     - +31.0 ps (row 1, column 0 ``scan_in``)
     - +24.5 ps (``job_out``)
     - -131.1 ps (row 1, column 7 ``res_out``)

The models are optimistic, on hold by about 40 ps at SS at every tile
output. The clock arrival at the tile pins agrees within 9 ps, so the
difference lies in the models' own arcs; its cause was not found in this
session. The hold misses out of the last column are the east tree's, above.

Changes in top-d01
------------------

- **Pipes** (``flow/tiler/pipes.tcl``, before global placement): each stage
  of the two pipes is held (FIRM) at its own place along the middle channel,
  evenly spaced from the pipe's source end to its sink end (x = 180.6 to
  632.4 um, 90 um apart), and let go after global placement. A first try that
  moved the registers after global placement left their inverters and the
  placer's buffers behind and still read -459 ps after placement repair; held
  before it, placement repair ended at -18.9 ps.
- **Strap halo** (``flow/tiler/pdn.tcl``): the tile grid's halo of 1.08 um in
  x keeps the top's M5 and M6 straps off the tiles' west and east edges. On the
  floorplan the VSS M6 straps west of the first column now end at 87.84 um
  instead of 90.184 um, and the M7 straps over the tiles are unchanged (56 a
  rail).
- **One latency** (``flow/tiler/post_cts.tcl``): the tile flops and the west,
  east and AXI register trees are all brought to the latest of them by delay
  buffers ahead of their roots; the divider's phase register is on the west
  tree. Setup repair runs with ``scan_en`` held at 0.
- **Scan inputs** (``flow/tiler/scan_ports.tcl``): the four scan inputs of the
  top's own chains get a port buffer each.
- **Global route** (``flow/tiler/pre_global_route.tcl``): M6's layer
  adjustment is 0.15 instead of the platform's 0.25.

Clock tree (top-d01, estimates at the tree stage, SS)
-----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Tree
     - Before delay buffers
     - Delay buffers
     - After
   * - Tile pins (tile flops)
     - 461.5 ps (631.6 ps)
     - 6
     - 653.8 ps (823.9 ps)
   * - West registers
     - 359.5 ps
     - 15
     - 833.7 ps
   * - East registers
     - 830.8 ps
     - 0
     - 828.7 ps
   * - AXI registers
     - 253.9 ps
     - 20
     - 831.4 ps

The first top-d01 tree held the AXI tree at 400 ps, under the divided
clock's 420 ps target; the scissor capture registers then launched 430 ps
before the dispatcher's, and the hold buffers on those paths left them 223 ps
over the period at SS. The AXI tree now joins the others, which gives up the
420 ps target.

After repair, timed with one corner loaded and ``scan_en`` at 0 on the tree
stage's database: setup -217.6 ps at SS (TNS -63.7 ns; 276 reorder, 181
dispatcher and 127 counter endpoints), hold -86.2 ps at FF. Hold repair
placed 11,229 buffers; the flow's own report of -514 ps hold comes from a
session with both corners loaded, where the divided clock's latency mixes
them. The worst setup paths are the core reset's synchronizer into the
reorder banks across the die (-161 ps), and the scissor into the edge
functions through a clock-gated branch that arrives 70 ps before the mean
(-112 ps).

Global route (top-d01)
----------------------

With the platform's adjustment, two gcells at the intake's M6 input pins on
the west edge overflowed by one track each (hold buffers beside them). With
M6 at 0.15: 0 overflow on every layer, 600,797 um of wire.

Route and sign-off (top-d01)
----------------------------

.. image:: top_route_d01.png

The detailed route stopped after its ten iterations with 184 violations
(16,003 after the first), all in one place: x = 4 to 7 um, y = 130 to
145 um, where the intake's inputs enter on M6 among their hold buffers. None
is left at the tiles' edges. The orientation ECO flipped no cell, since the
tree buffers now take their rows' orientation when they are made.

``signoff run`` with every check but drc and the function checks (bench,
coverage, mutants, gatesim, rtl), in both modes, on top-d01:

.. list-table::
   :header-rows: 1

   * - Check
     - top-d01
     - top-c08
   * - structure, grid, placement, macros, equiv, crossings, power, corners,
       sdc, constrained, exceptions
     - pass
     - structure and grid failed
   * - slack, setup SS / TT / FF
     - -306 / -74 ps / met (699 endpoints at SS)
     - -439 / -286 / -192 ps
   * - slack, hold SS / TT / FF
     - -107 / -41 / -50 ps (1,147 endpoints at FF)
     - -119 / -119 / -122 ps
   * - clocks, port skew at clk (limit 47 ps)
     - 96 ps at SS, 48 of 674 registers over
     - 365 ps, 661 of 674
   * - electrical, slew
     - 7 pins at SS (0.353 ns against 0.32)
     - 9 pins (1.131 ns)
   * - ir (limit 1.5%)
     - 3.85% VDD, 4.01% VSS at the east tag banks
     - did not run (VDD and VSS cut at the root buffers)
   * - lvs
     - 25 shorts at the intake's pins; wells as top-c08
     - shorts at the root buffers, 2 opens, wells
   * - routing
     - 26 items, 4 pass: the west-end crowd above
     - 90 violations at the first tile column
   * - parasitics
     - 8,260 abutment nets (a 'tool:' row)
     - the same
   * - drc
     - started, not finished in this session
     - 10 M6 bends at the first tile column

The worst setup paths start at ``out_ready`` and ``in_valid`` into the clock
gates of the drain's skid buffer and the intake's record register, and at the
core reset synchronizer and the scissor registers, whose paths cross the die
in one cycle. ``make tiler-clock-report`` on the routed top-d01 (SS,
extracted): tile pins 614.8 to 655.6 ps, top registers 718.0 to 950.9 ps,
axi_clk registers at a mean of 943.3 ps; 7 of 9 targets missed. The scan
shift passes on all 20 chains (424 s). ``make tiler-well-taps`` finds 0 of
4,164 merged n-wells without a tap, and 4,164 with the taps' implant
removed; ``make tiler-abutting-nets`` finds 8,260 wireless nets, all between
touching tile pins, and 590 that fail with one tile moved a site.
