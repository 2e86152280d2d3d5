Top level: top-f02 to sign-off, and core resets over long jobs (bench-07, top-f02)
==================================================================================

top-f02 is the top laid out from the RTL of commit ``b2dc11f`` with the flow of
commit ``611ec1d`` on tile-r05's views. Its synthesis, placement, tree step and
global route are in the run record "Top level: counters across resets and the
next-primitive queue". This record covers its detailed route, timing ECO,
trim, finish and sign-off, and bench-07, the bench run with a case added for
the last mutant that no test caught.

Core resets over long jobs (bench-07)
-------------------------------------

The mutant that holds the control-chain register at the east edge of tile row
1, column 0 at 0 keeps the core reset from the lanes in columns 1 to 7 of that
row and from the row's east end. Every bench run passed with it. The lanes
empty themselves once their job ends, so nothing is left in them when the
first job after the reset arrives. Records that the un-reset lanes produce
late do reach the reorder after it leaves reset, and a trace of the mutant in
``+test=stalls`` showed 47 of them over its 24 resets. Each fills the reorder
entry of its sequence number, and in every existing case the real record of
that number landed before the drain reached the entry, overwrote the mask,
and left once with the right data. Only the RTL assertion ``a_entry_free``
fired, and the mutation run simulates netlists, which carry no RTL
assertions.

The new case at the end of ``+test=core_reset`` streams two-tile primitives
whose jobs each evaluate at least six partial children, so that every lane
holds a long job, and resets the core for 26 cycles after 24 accepts (25 the
second time). It then gives every sequence number used before the reset to a
short one-tile job followed by a long one, with six empty primitives after
each pair, so that the drain reaches a stray record's entry before the real
record of its number lands:

::

    RTL as it stands:
    bench: long jobs 0: core reset after 46 jobs
    bench: long jobs 0, short and long jobs after the reset: counters checked (192 accepted, 192 finished, 48 jobs, 48 records, 0 stalls, 240 node evaluations, 0 chain waits)
    BENCH PASS
    control-chain register of row 1, column 0 held at 0:
    BENCH ERROR: cycle 12630: record 0 of case primitive 308 differs from the model (prim_id 1134 tile 7,5)
    BENCH ERROR: cycle 12799: long jobs 0, short and long jobs after the reset: NODE_EVALS rose by 259, bench counted 240
    BENCH FAIL

The run grew from 13,324 to 15,004 cycles. The mutant fails with seeds 2 to 9
and with the RTL assertions switched off. The case needs a reset near the
minimum: at 28 or 29 cycles the mutant shows one stray record, and from 30
cycles on none.

bench-07 is ``signoff run signoff/tiler.toml --only
lock,design,coverage,bench,mutants`` on the tree of commit ``54646f6``:

.. list-table::
   :header-rows: 1

   * - Check
     - bench-06
     - bench-07
   * - Bench runs
     - 12 of 12 (15 items)
     - 12 of 12 (15 items)
   * - Mutants, all and control
     - 27 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - Lines and branches
     - 100%, 100%
     - 100%, 100%

Survivors 9, 14, 90 and 99 remain, as listed in the verification guide.
Three weaknesses were found on the way and are not mended. The reorder
accepts a record for any sequence number once it is out of reset, so a record
that arrives late is kept out only by the reset's length. The bench bounds
``JOBS_ISSUED`` and ``NODE_EVALS`` across a core reset from below alone, and
``CHAIN_WAITS`` from above alone, since the ports don't show which records the
reset discarded. The new case depends on the minimum reset length, as above.

Timing ECO
----------

The detailed route took 57 minutes at 8 threads and ended with 0 violations.
The timing ECO then ran its passes one corner a session, each on the
extraction of the database before it:

.. list-table::
   :header-rows: 1

   * - Pass
     - Setup at SS before, after (ps)
     - Hold before, after (ps)
     - Nets changed
   * - SS hold (slew first)
     - -136.5, -136.5
     - +14.1, +14.1
     - 34
   * - TT hold
     -
     - -9.8, +10.1
     - 336
   * - SS setup
     - -136.5, -34.2
     -
     - 465
   * - FF hold
     -
     - -20.7, +10.0 (223 endpoints)
     - 2,982
   * - SS setup
     - -108.2, -29.2
     -
     - 253
   * - FF hold, shift mode
     -
     - -5.4, +10.0 (8 endpoints)
     - 172
   * - SS setup
     - -108.4, -29.7
     -
     - 221
   * - SS hold, FF hold
     - -29.8
     - +19.5, +10.0
     - 0 and 4

The setup figures in this table hold ``scan_en`` free with the flow's
400 ps lead, so they include ``scan_en`` into the scan enables of the setup
store's fetch register, which sign-off holds at 0 in the functional mode.
With those left out, the last setup pass left four ``scan_out`` ports at
-4.1 ps and better and every register path met (SS, on the pass's own
extraction):

::

    failing endpoints 24 by unit: u_setup_store 19 u_intake 1 {scan_out[7]} 1 {scan_out[1]} 1 {scan_out[2]} 1 {scan_out[5]} 1
      -29.8 scan_en -> u_setup_store/fetch_data[178]$_DFF_P_/SE
       -4.1 g_row[0].g_col[7].u_lane_tile/scan_out[7] -> scan_out[7]

Each setup pass mended the clamp paths into ``clamped_terms`` (-136.5 ps at
``u_dispatch/g_edge[0].u_edge/clamped_terms[23]``), and each later hold pass
broke them again. The scissor registers' outputs carry a chain of about a
dozen hold buffers from the tree step, shared by the clamp paths and by the
scan path behind them. In the shift mode's FF hold pass,
``scissor_core[9]/QN`` gained an ``HB4xp67`` of 115.5 ps at the head of that
chain, which took ``clamped_terms[49]`` of edge 1 from about -14 ps back to
-108.4 ps, and the next setup pass sized it away again. The ECO then routed
5,627 changed nets. Its first route stopped in its third iteration on DRT-1231 at
``u_counters/count[39]/SI``, as top-e04e's did at another pin, and the
access step took the wire off that net and routed again.
