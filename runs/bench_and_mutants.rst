Bench and mutants
=================

``bench-01`` was the bench's first run against the complete RTL, through
``signoff run signoff/tiler.toml --only lock,design,bench``. Seven of its
eleven runs passed. The AXI reset runs failed because the bench still
required the AXI ready outputs to be low whenever ``rst_axi_n`` was low,
while the design synchronizes the assertion as well as the release. The
interface specification now states the window, three cycles of the domain,
in which a transfer can still complete and is then discarded with its
domain's state, and the bench checks that rule. An earlier draw left
``scissor_core[8]`` stuck at 0 alive, since no case committed a scissor whose
x minimum has bit 8 set. The scissor case now has one at x 300 and y 300. The random-start run failed
because RTL checks fired on random state before the first reset. They are
now armed only after 16 cycles of reset, which random chain contents can't
imitate.

``bench-02`` is the same command on the RTL of commit ``dc07a4d``, with twelve
runs::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    figures: bench_cycles=8086 bench_records_per_kcycle=999.4

Mutants on the same RTL (``--only lock,design,bench,mutants``, 395 s on 6
threads) met both bars: 26 of 30 drawn over all modules and 16 of 20 in
control logic were caught. The lane tile's own run caught 30 of 30 and 20 of
20.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Place
     - Cause
   * - 3
     - ``tiler_dispatch_lane_select`` free test, bit 1 of the remaining count
     - A lane then looks free one reservation too early. At 16 lanes the
       rotation never returns to a lane inside its reservation, so no port
       shows it.
   * - 7
     - ``walk_low`` bit 11 of the dispatcher's edge unit
     - No output can show it. Every corner offset inside a macro-tile is a
       multiple of 2^12, so bits 11 to 0 of the tile-origin value never change
       a sign test. The tool did not settle the proof on a design of this size.
   * - 13
     - tag-bank model ``ce_in`` stuck at 1
     - Only idle reads change, which no output uses.
   * - 14
     - intake ``store_full`` without the pop term
     - ``in_ready`` then falls one cycle early at a full store, which the
       specification does not fix to the cycle.
   * - 90
     - reorder bank select of a deep write buffer
     - No case fills a write buffer past one entry on both banks.
   * - 98
     - lane queue's shift of the second entry
     - Needs a record to wait 16 cycles or more for a result slot, which no
       traffic built so far produces.
   * - 101
     - ``PRIMS_FINISHED`` plus-three path
     - Needs three primitives to finish in one cycle's events, which no case
       produces.
   * - 109
     - reorder ``read_pending`` reset
     - The state is cleared again before any output uses it.

``bench-03`` measured coverage for the first time and answered these
survivors, on the RTL of commit ``bdcbc0b``, through ``signoff run
signoff/tiler.toml --only coverage`` and the same for the lane tile, both on
4 threads. Before any bench change the top level reported::

    lines     99.86 % (at least 90), 713 of 714 covered; not rtl/top/tiler_counters.sv:43
    branches  99.655 % (at least 90), 289 of 290 covered; not rtl/top/tiler_counters.sv:43 (case)

and the lane tile covered 149 of 149 lines and 58 of 58 branches. The line
left at the top is the ``default`` arm of the ``PRIMS_FINISHED`` case in
``tiler_counters``. The dispatcher's ``prims_finished`` is the sum of two
one-bit events, a last job issued and an empty box taken, so it never
reaches 3. ``signoff/tiler_coverage.toml`` excludes that arm with this
reason, and ``signoff/tiler.toml`` includes the file.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines before
     - Branches before
     - Lines after
     - Branches after
   * - ``tiler``
     - 99.86 %
     - 99.66 %
     - 100 % (713 of 713)
     - 100 % (289 of 289)
   * - ``lane_tile``
     - 100 %
     - 100 %
     - 100 % (149 of 149)
     - 100 % (58 of 58)

Survivor 3 is caught now. The mutant takes lane 6 of row 0 out of the
rotation. Because a row gets a job at most every second cycle and every lane
is given one in turn, a lane is needed again no sooner than 16 cycles after
its last job, and exactly then at full rate. A lost lane therefore shows only
when the jobs hold the full reservation at full rate. The reserve case holds 400 thin slivers whose boxes are two to
four whole macro-tiles, so that all three edges cross every tile and the bin
box holds all 16 children, and every one of their 1022 jobs carries a
reservation of 16. The workload run streams it after the workload and must
again reach 990 records per 1000 cycles. The design sent 617 records in 617
cycles there. A run of the mutated netlist with ``+signoff_mutant=3`` sent
530 in 607 cycles (873.1 per 1000 cycles) and failed.

``--only bench,mutants`` on the same RTL and the new bench (534 s of mutants
on 4 threads) gave::

    PASS  bench        15 of 15 items passed, 63 s
    mutants all      90 % (at least 85), 27 of 30 caught
    mutants control  80 % (at least 70), 16 of 20 caught
    figures: bench_cycles=9264 bench_records_per_kcycle=999.4

``bench_cycles`` rose from 8086 because the workload run now carries the
reserve case. The seven survivors that are left can't be caught at the ports.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Place
     - Cause
   * - 7
     - ``walk_low`` bit 11 of the dispatcher's edge unit stuck at 1
     - The lanes read bits 44 to 12 of the tile-origin value and the
       saturation reads bits 45 to 43, so bits 11 to 0 of the job word's
       edge value reach no port.
   * - 13
     - tag bank 0's ``ce_in`` stuck at 1
     - Only reads in idle cycles change. The drain loads ``data_record``
       only in the cycle after a read, which enables the bank anyway.
   * - 14
     - intake ``store_full`` without the pop term
     - ``in_ready`` rises one cycle later when the store leaves the full
       state. The intake then settles at 255 held records and accepts at
       the same rate. No port shows a store pop, so a bench can't predict
       that cycle from the specification.
   * - 90
     - row 1's write buffer entry 3 never writes bank 1
     - It needs four records parked in row 1 at once. A record is parked
       only in a cycle where the drain reads its bank or an earlier entry
       takes it. A probe of ``buffer_valid`` outside the bench saw at most
       one parked record per row in the twelve runs before this change,
       and a short search of the occupancy model parks two.
   * - 98
     - queue shift of lane row 1, column 2, stuck
     - It matters only when that lane holds two records at a pop. Every lane
       gets a job once every 16 cycles and p is at most 12, so its records
       are ready at least 5 cycles apart. Column 0 never waits and column 1
       waits at most one cycle, so a record at column 2 waits at most 2
       cycles and the second entry is never filled there.
   * - 101
     - ``PRIMS_FINISHED`` plus-three path
     - ``prims_finished`` never reaches 3, as above.
   * - 109
     - reorder ``read_pending`` reset lost
     - In the first cycle of a core reset the drain may load one record into
       ``out_data`` while ``out_valid`` is low. The specification defines
       ``out_data`` only while ``out_valid`` is high.

The lane tile's own ``--only bench,mutants`` run on the new bench passed 7 of
7 bench items and caught 30 of 30 and 20 of 20 (142 s of mutants).

Not run: gate-level simulation of both netlists.
