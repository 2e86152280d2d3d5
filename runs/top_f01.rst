Top level: counters across resets and the next-primitive queue (bench-06, top-f01, top-f02)
=========================================================================================

Two bench cases that follow the integration notes and the interface
specification failed on the RTL of commit ``611ec1d``, and two of the
project's own checks measured less than the requirements ask. This record
gives the RTL change, the bench run on it, the checks as they now measure,
and the layout runs of the changed RTL (top-f01 on commit ``5ff0d5f``, top-f02
on the RTL as it now stands).

Counters across resets
----------------------

The integration notes' scissor procedure takes snapshots until
``PRIMS_FINISHED`` equals ``PRIMS_ACCEPTED``. Two cases never got there, with
300 two-tile primitives held behind the reorder credits (130 finished, 170
waiting in the intake, the setup store and the dispatcher):

::

    core reset for 26 cycles, 20 one-tile primitives drained:
    bench: after the core reset: snapshot 1..4, PRIMS_ACCEPTED 320, PRIMS_FINISHED 150
    AXI reset for 16 clk cycles, the core drained:
    bench: after the AXI reset: snapshot 1..4, PRIMS_ACCEPTED 0, PRIMS_FINISHED 170

``PRIMS_FINISHED`` counted only the dispatcher's finish events, so the
primitives that a core reset discards were never counted, and the AXI reset
cleared both counts while the core kept finishing primitives accepted before
it. ``tiler_counters`` now keeps the number of primitives accepted and not
finished (nine bits, at most 263 in flight). While the core logic is in reset
``PRIMS_FINISHED`` is loaded with ``PRIMS_ACCEPTED``. While the AXI logic is in
reset the in-flight count is copied into a skip count, and once counting
starts again the first finish events are taken off the skip count instead of
being counted. The same cases now give 320 and 320, and 0 and 0, in the first
snapshot.

Empty primitives and the issue rate
-----------------------------------

With the setup store full and the output always ready, a repeating mix of an
empty primitive and three primitives of three macro-tiles gave 5,398 records
in 6,000 cycles. The store passes on one primitive every two cycles, and an
empty one holds a read slot and brings no job. With one next-primitive
register, an empty record waited in the fetch register while the walk was
busy, the store skipped its read slot, and the walk later ran dry for a
cycle. The dispatcher now holds the clamped primitive, with its origin
products, in a register of its own and queues up to three more ahead of the
walk (``tiler_dispatch``). The queue shifts toward its head as the walk loads,
each entry on a clock gate of its own, and an entry takes the entry behind it
when that one is valid and the clamped register otherwise, so its data select
comes from a register. The clamp keeps its path into one register, as
before, and the walk reads the head without a multiplexer.

The depth comes from a cycle model of the read slots, the fetch register, the
clamped register, the queue and the walk (``model/dispatch_rate.py``). The
RTL of ``611ec1d`` (one next-primitive register) lost cycles even when every
run of n successive primitives covers at least 2n - 1 macro-tiles (a mix of
1, 2 and 4 macro-tiles). With the clamped register and three queue entries no
repeating mix of up to six primitives of at most six macro-tiles lost a cycle
when every such run covers at least 2n - 4 macro-tiles, nor did 300 random
sequences with primitives of up to 64; it still holds at 2n - 5 and loses
cycles at 2n - 6::

    dispatch_rate: repeating mixes of 6: 28478 checked, 0 missed
    dispatch_rate: PASS, 28778 runs at one job per cycle
    dispatch_rate --queue 1: FAIL, 3538 of 28778 runs lost a cycle
    dispatch_rate --queue 2: FAIL, 243 of 28778 runs lost a cycle
    dispatch_rate --allowance 6: FAIL, 51 of 30016 runs lost a cycle

The interface specification states the condition at 2n - 4 (section
"Throughput and latency").

Bench (bench-06)
----------------

The bench gained the two counter cases and six mixes of empty primitives.
The sign-off command allows twelve runs, so the counter cases follow the
core reset and AXI reset runs after both resets, and the mixes follow the
full store in ``+test=stalls``. Every counter check of the bench now expects
the new rule. On the RTL of ``611ec1d`` the standalone cases failed
(``+test=counter_core_reset``, ``counter_axi_reset`` and ``empty_mixes``)::

    BENCH ERROR: cycle 1339: after the core reset: PRIMS_FINISHED 150 still differs from PRIMS_ACCEPTED 320 after 4 snapshots
    BENCH ERROR: cycle 1850: after the AXI reset: PRIMS_FINISHED 170 still differs from PRIMS_ACCEPTED 0 after 4 snapshots
    BENCH ERROR: cycle 8814: mix E 3 3 3: 5398 records in 6000 cycles with the setup store full, below 5940

.. list-table::
   :header-rows: 1

   * - Mix
     - 611ec1d
     - This change
   * - E 3 3 3
     - 5,398
     - 6,000
   * - E 3 3 3 3
     - 5,995
     - 6,000
   * - E and five 3s
     - 5,629
     - 6,000
   * - E and seven 3s
     - 5,727
     - 6,000
   * - E E and six 3s
     - 5,400
     - 6,000
   * - E 3 3 3 E 4 4
     - 5,665
     - 5,999

On the RTL and bench of commit ``1abc8fb``, ``signoff run signoff/tiler.toml
--only lock,design,bench,mutants,coverage`` passed in CI on a clean clone
(bench-06): 15 of 15 bench items, lines and branches 100% (761 and 328),
mutants 27 of 30 and 18 of 20 in control. Two gaps were closed on the way.
The skip count's decrement by two was not covered while every held job had
issued before the AXI reset, so the mixed case now holds more jobs than the
reorder credits. Mutant 104, bit 0 of that decrement held at 1, leaves the
skip count one too high, which only shows once a primitive accepted after the
reset finishes, so the case now offers 20 primitives after the reset, in two
rounds of different parity. The full store now takes 523 records with the
output held off, three more than before, for the clamped register and the two
added queue entries.

The mutant sample changed with the RTL. Five survive. 90 and 99 are the
states proved unreachable in the run record "Bench and mutants" (there
numbered 90 and 98). Survivor 11 holds the control-chain register at the east
edge of tile row 1, column 0 at 0, which keeps the core reset from the rest of
that row, and no bench case catches it yet. The other two are argued
equivalent here, from the RTL, and no tool has proved them:

- Survivor 9 holds bit 11 of ``walk_low``, the low 16 bits of an edge's value
  at the tile origin, at 1. Every corner that a lane tests lies a whole
  number of 16-pixel bins from the origin, and the value changes by a
  multiple of 4,096 per bin, so every corner value has the origin's low 12
  bits. With bit 11 clear, a negative corner value is at most -2,049, and
  adding 2,048 leaves it negative, so no bin changes.
- Survivor 14 holds the tag bank model's chip enable at 1, so the model
  returns the addressed word instead of unknown bits after a cycle without a
  read. The reorder marks a tag bank's read data valid only in the cycle
  after that bank's own read (``read_pending``, ``read_bank``), and the drain
  takes the data only when it is valid, so no port sees the difference.

Tile clock latency from its pin
-------------------------------

The tile's clock report and the tile latencies that the top's report and
tree step use were timed from an ideal edge at the tile's clock pin. Both are
now timed at the transition that the tile constraints' budgeted driver
(``BUFx8_ASAP7_75t_R``) gives the pin, measured from the pin. STA puts a
driving cell's own delay on the pin's net and can't remove the cell, so the
registers are timed at transitions of 0 to 160 ps without it, the driver is
applied last, and each register is taken between the two transitions
nearest the driver's.

.. list-table::
   :header-rows: 1

   * - tile-r05, SS
     - Ideal edge
     - Budgeted driver (38.6 ps)
   * - Latest register
     - 197.1 ps
     - 204.3 ps
   * - Mean
     - 170.1 ps
     - 176.8 ps
   * - West, east registers from the mean
     - -3.0, +22.7 ps
     - -3.0, +22.7 ps

The target of 200 ps is missed by 4.3 ps (``signoff/pending``,
``tile_clock_report``). The latest registers are east-edge registers behind
the delay buffer that makes them late by design. The tree has not been
changed for it.

Tile models pin by pin at SS, TT and FF
---------------------------------------

The flat-timing comparison took one worst path per tile and pin group at SS
and FF. It now takes the worst setup and hold slack at every tile pin, in
both views, at SS, TT and FF. On the model a tile pin is a timed pin. On the
flat harness it is a hierarchy boundary, so the script takes the worst slack
of the cell inputs on its far side, through which every path across the pin
runs, and checks that the worst of each group equals the old path search
within 0.05 ps. On tile-r05's harness of three abutting tiles:

.. list-table::
   :header-rows: 1

   * - Corner
     - Pins
     - Largest setup difference
     - Largest hold difference
     - Over 10 ps
   * - SS
     - 3,534
     - +2.0 ps (``east/job_in[234]``)
     - +3.0 ps (``east/scan_in[0]``)
     - 0
   * - TT
     - 3,534
     - +1.9 ps (``east/job_in[233]``)
     - +2.5 ps (``east/scan_in[0]``)
     - 0
   * - FF
     - 3,534
     - +2.2 ps (``east/res_out[10]``)
     - +2.1 ps (``east/scan_in[0]``)
     - 0

The slow model timed at FF fails at all 3,534 pins. ``make flat-timing`` on
the top has not run on top-f01 yet.

First layout of the change (top-f01)
------------------------------------

top-f01 ran the flow of commit ``611ec1d`` on the RTL of commit ``5ff0d5f``,
in which the queue had three entries with a one-hot read pointer at the
walk's side and the counters' skip flags were registered behind the sum. The
tile views came from tile-r05. Synthesis gave 36,674 cells of the top's own
(34,157 before the change), placement took 18 minutes and the tree step 75
minutes (8 threads), and the global route ended with no overflow (608,216 um).
On the global router's own estimate at SS, with the scan enable held low,
setup missed by 165.1 ps at 942 endpoints (exploratory session on
``5_1_grt.odb``)::

    -165.1 in_valid -> u_counters/skip_one$_SDFF_PP0_/D
    -155.7 in_valid -> u_counters/skip_zero$_SDFF_PP1_/D
    -134.0 in_valid -> u_counters/skip[8]$_SDFF_PP0_/D
    -130.6 scissor_core[35]$_DFF_P_/QN -> u_dispatch/g_edge[2].u_edge/g_entry[0].terms[22]$_DFF_P_/D
    -114.3 u_dispatch/next_read[1]$_SDFFE_PP0P_/QN -> row_high (walk load)

    failing endpoints by unit: u_counters 155, u_dispatch edges 454,
    u_reorder 298, u_drain 24, others 11

Two of the causes were new with the change. The skip flags were compares of
the next skip count, which waited for ``in_valid`` through the in-flight sum,
and the queue's read pointer drove the select of about 1,500 register inputs
ahead of the walk's adders. The counters now select among sums formed from
the registers alone, as the counts do, and compare the skip count itself; the
queue now shifts, so the walk reads its head directly. The clamp into the
queue entries stood near the figure that top-e04e's tree step had for the
same paths into one register, and it returns to one register. The reset and
drain paths were also on top-e04e's list, where the timing ECO mended them.
The clock report on the global route, on the router's estimate, read 691.7 ps
at the latest flop and 108.5 ps of skew, against 695.2 and 113.9 ps for
top-e04c at the same step (run record "Top level: the register trees rebuilt at their roots").

top-f01 was not taken further.

Layout of the current RTL (top-f02)
-----------------------------------

top-f02 runs the flow of commit ``611ec1d`` on the RTL of commit ``b2dc11f``
and tile-r05's views, in main's build at 8 threads. Synthesis gave 38,323
cells of the top's own, and placement took 16 minutes. At detailed placement,
with ideal clocks and the placement estimate at SS, setup missed by 64.4 ps at
35 endpoints (TNS -655.5 ps, exploratory session): 30 on the clamp into the
clamped register, from the committed scissor and the fetch register through
the origin products (``scissor_core[34]`` to ``clamped_terms[23]``), and 4
in the counters. The walk load from the queue head into ``row_high`` and
``tile_high`` had +6.8 ps, and the queue's shift +339.9 ps. The flow's own
report after the placement's repair, which times the scan enable free, read
-150.5 ps and a TNS of -28,686 ps, against -204.6 ps and -60,526 ps on
top-f01.

The tree step took 77 minutes. Its passes ended with hold at +10.0 ps (FF)
and setup at SS at -115.1 ps on the tree step's own estimate, after the FF
hold pass had added 7,002 buffers and taken setup from -104.2 to -198.0 ps
(TNS -20,763 ps) before the last setup pass (``4_4_setup_slow.log``). The
global route ended with no overflow (633,868 um). On the global router's own
estimate at SS, with the scan enable held low (exploratory session on
``5_1_grt.odb``)::

    worst slack max -148.19
    tns max -52059.50
    failing endpoints 610 by unit: u_reorder 280, u_dispatch edges 219,
    u_counters 81, u_drain 24, others 6

    -148.2 u_core_reset_sync/logic_stage -> u_reorder/entry_valid[202]/D
    -143.3 u_setup_store/fetch_data[302] -> u_dispatch/g_edge[0].u_edge/clamped_terms[23]/D
    -123.0 scissor_core[45] -> u_counters/skip[6]/D, through 14 hold buffers
           on the scissor register's output ahead of the clamp

The reorder's misses start at the core reset's synchronizer, whose last stage
drives every valid bit of the reorder, and the counters' behind the scissor
registers' hold buffers, which the tree step also put on top-e04e (run record
"Top level: the register trees rebuilt at their roots"); the timing ECO's
setup passes mended both kinds there. After ``prims_finished`` the skip count
still takes six gates on this netlist, since synthesis merged its decrements
into the select; that is for a later change, which would rebuild the top from
synthesis.

``runs/top_grt_f02.png`` shows top-f02 at its global route (clock view: the
tiles' outlines and the top's clock cells, the tree's trunks along the
channels between the tile rows).

The clock report on the global route, on the router's estimate::

    clk to tile clock pin, 16 pins, worst (ps)            443.6       <= 395  FAIL
    tile clock pins, 16 pins, spread (ps)                  17.5        <= 15  FAIL
    clk to any flop, top and tiles, worst (ps)            687.1       <= 595  FAIL
    skew, clk tree's top and tile registers (ps)          100.3       <= 100  FAIL
    clk to axi_clk register, all of them, worst (ps)      420.6       <= 420  FAIL
    scissor capture mean less axi_clk mean (ps)           +19.7   -30 to +30  PASS
    counter snapshot mean less axi_clk mean (ps)          +22.3   -30 to +30  PASS

top-e04c read 695.2 ps and 113.9 ps at the same step, and its routed tree met
all nine targets. The report also gives the transition at the 16 tile clock
pins, 79.0 to 84.1 ps on this estimate, against the 38.6 ps of the tile's
budgeted driver at which the tile's own latencies are now taken. The tile
view's table puts its registers, on average, 6.9 ps after an ideal edge at
40 ps and 11.0 ps at 80 ps, so these pins would add about 4 ps to every tile
latency. The routed transition has not been measured yet.

top-f02's detailed route, timing ECO, trim, finish, views, sign-off and own
checks have not run. Its databases through the global route are in main's
build folder, and ``make tiler-final`` goes on from them while the inputs of
those stages are unchanged.
