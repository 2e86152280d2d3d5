Top level: a timing ECO on the routed database (top-e01)
=========================================================

The top's hold, slew and shift-mode output misses on top-e01 (record
"Top level: a clock distribution built for latency", section Sign-off) sit
on the routed database, where the tree step's repair passes cannot see them.
This record covers the flow stage that repairs them there (target
``make tiler-eco``, scripts ``eco_extract.tcl``, ``eco_timing.tcl``,
``eco_route.tcl`` and ``eco_access.tcl`` in ``flow/tiler``), and why the earlier hand ECOs on this top rerouted the
whole die. Every figure here comes from the stage run by ``make`` on a copy
of top-e01's routed database, except those marked exploratory, which come
from sessions run by hand.

The stage
---------

The stage starts from the routed database that the route step leaves
(``5_4_routed.odb``, a copy of ``5_route.odb``) and writes ``5_route.odb``
again, so the finish step is unchanged. It runs one OpenROAD session per
pass, each with one corner's views loaded, since sign-off times each corner
alone and with several corners loaded the divided clock's latency mixes
them (hold repair notes in ``flow/tiler/hold_repair.tcl``).

.. list-table::
   :header-rows: 1

   * - Pass
     - Corner and mode
     - Repair
   * - 1
     - SS, functional
     - slew and capacitance (15% margin), then hold
   * - 2
     - TT, functional
     - hold
   * - 3, 5, 7
     - SS, functional
     - setup, only when the pass before left it worse than pass 1 found it
   * - 4
     - FF, functional
     - hold
   * - 6
     - FF, shift
     - hold, for the AXI outputs
   * - route
     -
     - detailed route of the changed nets, fill
   * - checks
     - SS, TT and FF functional, FF shift
     - none, timing only

Each pass first extracts the database it starts from with OpenRCX on the
platform's rules (the final report's extraction), in a session of its own
that writes only the SPEF. The pass then estimates every net from placement
and reads that SPEF over the estimate. Nets that an earlier
pass took the wires off keep their estimate, and the resizer estimates the
nets it changes. The SDC is read after the parasitics, as in the tree step's
passes. Hold repair may use the HB delay cells, which the rest of the flow
bars, and adds at most 5% of the instances a pass. The shift pass reads the
shift mode's SDC, in which every output is timed on ``clk`` against the
``clk`` registers' mean arrival, so the AXI outputs, whose registers stand
about 200 ps early, get their delay in front of the port.

Within a pass, fill is removed, the global route is opened with
``global_route -start_incremental``, and every cell that was there before
the repair with the same cell, apart from its threshold voltage, is set
LOCKED around ``detailed_placement``,
so that only new and resized cells move. Each net whose pins, cells or
places differ from the pass's start then loses its wire
(``odb::dbWire_destroy``), and ``global_route -end_incremental
-allow_congestion`` writes its guides. The route session runs
``detailed_route`` once for all passes, puts the fill back and counts the
router's violations. The check sessions fail on any signal net left without
a wire, apart from the nets that only join touching tile pins
(``make tiler-eco-check-bad`` runs one on the last database before the
route).
Every session appends its figures to ``eco_summary.txt`` in the report
folder, and the stage prints that file and ``ECO: done`` at its end.

Why the earlier ECO routes covered the whole die
------------------------------------------------

On top-d07 a hand ECO's detailed route counted 249,259 violations at 10% of
its first iteration, and on top-d09 a detailed route resumed with no edit
began its first iteration over the whole die with 92 violations and had 185
at 40% (record "Top level: one shared delay spine at the port", section
Left open and next). Neither log was kept, and the two have different
causes.

The first one is OpenRCX. Extraction orders every routed net's wire before
it extracts it, and rewrites the wire in the database as it does so: on
top-e01's routed database all 52,871 routed nets changed their wire's
length and count after ``extract_parasitics`` (exploratory, a session that
only extracted), for example::

    _000_: 37 14 -> 17 2
    _001_: 83 37 -> 39 7

The top-d07 session judged its repair on OpenRCX parasitics (same record),
so the database that it routed most likely carried such rewritten wires;
its script was not kept, so this is inferred. The first version of this stage did
the same, and its routes began like top-d07's, over the whole die, even for
the SS pass alone (594 nets without wires)::

    ECO: route: 594 nets to route
        Completing 10% with 274329 violations.
        elapsed time = 00:04:29, memory = 16306.26 (MB).

With all seven passes (15,420 nets without wires) it read 643,298
violations at 40% of the first iteration. Both routes were stopped.

The second is how the router starts. It gets no list of changed nets from
an earlier session: every net that has a wire counts as routed, and in the
first three iterations it leaves such nets alone, but its first iteration
still takes up every region of the die and checks the wires there again,
so it costs what a first route's does however small the change. Later
iterations take up only the regions that hold violations. A
HB1xp67 delay buffer put ahead of ``u_reorder/landing_sequence[0][10]``'s D
pin, with an incremental global route and a detailed route at 4 threads in
the same session and no extraction, showed it (exploratory, stopped at 30%
of the first iteration)::

    loaded: 61866 signal nets, 52871 with guides, 52871 with wires, have_routes 1
    after global route: 61867 signal nets, 52872 with guides, 52870 with wires
    nets whose guides differ: 6355
    [INFO DRT-0157] Number of guides:     465688
    [INFO DRT-0184] Done with 201541 vertical wires in 29 frboxes and 148483 horizontal wires in 9 frboxes.
        Completing 10% with 94 violations.
        elapsed time = 00:04:18, memory = 18881.14 (MB).
        Completing 30% with 232 violations.
        elapsed time = 00:12:58, memory = 19419.51 (MB).

The routed database keeps every net's guides. The global route took the
wire off the one net that the buffer split and kept the others, though it
rewrote the guides of 6,355 nets that it did not route again. The detailed
router assigned tracks to every net (201,541 vertical wires against 201,538
in top-e01's first route) and its first iteration ran at a first route's
pace, with a few hundred violations on wires that nobody had touched, as on
top-d09. No DRT-1231 came up in any of these routes.

The stage therefore extracts in a session of its own that writes no
database (``eco_extract.tcl``), and each pass reads that SPEF. It holds
every unchanged cell LOCKED while it legalizes, takes the wires off exactly
the nets whose pins, cells or places changed (a swap between the kit's R
and L twins of a cell keeps its pins, so it counts as no change), and
routes once after all passes, since each route costs a whole-die first
iteration. A comparison of the last pass's database with the routed one
found no net that kept its wire while one of its cells had moved or changed.

Run on top-e01
--------------

``make tiler-eco NUM_CORES=4 TILE_VIEWS=...`` on a copy of top-e01's routed
database, with the tile views that top-e01 was built on (the fast and
typical Liberty copied from the main build before it was rewritten, the
slow one from an earlier copy of the same views whose fast Liberty is
identical to top-e01's byte for byte). The passes took
19 minutes in all. The first session's figures equal sign-off's on top-e01:
setup -86.6 ps, hold -23.0 ps on 192 endpoints and the same four slew pins
(0.347 ns at ``u_tag_pipe/stage_tag[55]$_DFF_P_/SI``).

.. list-table:: Passes, from the stage's summary (flow timing, one corner a session)
   :header-rows: 1

   * - Pass
     - Before
     - After
     - Cells
     - Nets changed
   * - SS hold and slew
     - hold -23.0 ps (192), slew 4 pins
     - hold +10.0 ps, slew 0
     - 283 hold, 11 slew buffers
     - 594
   * - TT hold
     - hold -49.0 ps (818)
     - hold +10.0 ps, TT setup +3.0 ps
     - 1,970 hold cells
     - 3,905
   * - SS setup
     - -237.6 ps, TNS -42,476 ps
     - -65.7 ps, TNS -1,407 ps
     - 452 Vt swaps, 38 up, 2 buffers
     - 112
   * - FF hold
     - hold -47.4 ps (1,560)
     - hold -2.0 ps (151), stopped at the 5% cap
     - 3,056 hold cells
     - 6,110
   * - SS setup
     - -477.2 ps, TNS -158,353 ps
     - -60.8 ps, TNS -1,627 ps, SS hold -3.7 ps (1)
     - 771 Vt swaps, 239 up, 34 buffers, 10 clones
     - 766
   * - FF shift hold
     - hold -93.7 ps (267)
     - hold +10.0 ps
     - 341 hold cells
     - 3,199
   * - SS setup
     - -245.0 ps, TNS -65,963 ps
     - -76.3 ps, TNS -1,475 ps
     - 472 Vt swaps, 72 up, 9 buffers
     - 505

``scripts/expect_reject.sh '^ECO: FAIL, [0-9]+ signal nets without wires in 5_5_eco_' make tiler-eco-check-bad``
passed: the check read the database that the access session wrote and
printed ``ECO: FAIL, 15411 signal nets without wires in
5_5_eco_access_test.odb``.

The route took the wires off 15,410 nets in all (the 8,260 nets that only
join touching tile pins have none and are left out). Pin access over the
65,832 cells took 4 minutes 56 seconds and 1.1 GB, and the first iteration
began at a first route's scale, not at the 274,329 violations of the
extraction-damaged database::

    ECO: route: 15410 nets to route
        Completing 10% with 916 violations.
        elapsed time = 00:04:24, memory = 14782.50 (MB).
        Completing 50% with 4709 violations.
        elapsed time = 00:20:40, memory = 15414.29 (MB).
    [ERROR DRT-1231] Pin u_reorder/g_buffer\[0\].g_entry\[2\].entry_mask\[72\]$_DFF_P_/SE does not have access point

It stopped there, 41 minutes after the stage began. The pin's net
(``net11960``) had kept its wire, since none of its pins had changed. The
stage now runs the route again, up to three times, after a short session
(``eco_access.tcl``) takes the wire off the net of each pin that DRT-1231
names. That session was run on the last pass's database and freed
``net11960``. A route from that database (exploratory, the
route session run by hand) passed the point where the first stopped and
ended its first iteration without DRT-1231, after 44 minutes at 4 threads
and 16.4 GB at its peak::

    [INFO DRT-0199]   Number of violations = 12688.
    Short                0   2176    112   1740     17    518     26    123      2     44      2     22
    eolKeepOut           0   2316      0   1078      0    374      0     54      0      6      0      0

top-e01's first route had 15,619 after its first iteration and ended with
none. The route was stopped there, at the end of the session, so whether
the later iterations clear the 12,688 is not known.

So the routed result, its router violations and the after figures at each
corner are not measured yet. Figures for the stage as a whole:

.. list-table::
   :header-rows: 1

   * - Figure
     - top-e01 sign-off
     - after the passes (flow, before the route)
   * - setup at SS
     - -86.6 ps
     - -76.3 ps (TNS -1,475 ps against -2,631)
   * - hold at SS / TT / FF
     - -23.0 / -52.1 / -85.9 ps
     - +10.1 ps / not timed after pass 3 / not timed after pass 5
   * - output hold, shift mode at FF
     - -96.2 ps
     - +10.0 ps (pass 6, all endpoints)
   * - slew
     - 4 pins, 0.347 ns
     - 0
   * - cells added
     -
     - 6,985 new cells (the passes' logs report 5,650 hold insertions)
   * - nets without wires
     -
     - 15,410

The hold cells cost setup at SS that the TT and FF sessions cannot see:
the TT pass took SS setup from -86.6 to -237.6 ps and the FF pass to
-477.2 ps, mostly through HB delay cells, which are three to four times
slower at SS than at FF. Each SS setup pass won it back, mainly by moving
cells to LVT, and ended better than top-e01's -86.6 ps. A setup pass can in
turn cost TT and FF hold, which only the checks after the route show.

What was not run
----------------

What was not run
----------------

- Sign-off (``signoff run signoff/tiler.toml --only timing``) was not run on
  the ECO'd database, so the after figures are the stage's own OpenRCX
  timing, which matched sign-off's to 0.1 ps before the ECO. The finish
  step, GDS and the rest of sign-off were not run on it either.
- The stage did not run inside a full ``make tiler-final``: it ran through
  ``make tiler-eco`` with the route step's stamp taken as made, on a copy of
  top-e01's routed database.
- The stage has not run to its end: no routed database, router violation
  count or after figure at any corner exists, and the three-attempt route
  loop in ``rules.mk`` has not run as a whole.
- The setup passes repair only at SS, and the hold passes see only their own
  corner. No pass sees hold at TT and FF after the last setup pass, so any
  hold that it costs stands in the checks.
- The port skew on the credit pipe's first stage is a clock matter and was
  left alone.
