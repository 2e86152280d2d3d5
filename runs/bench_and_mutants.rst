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

``bench-04`` answered survivor 14 and added the reset cases that the bench
lacked, on commit ``51a94f2`` (RTL unchanged since ``4cfc9d6``), through
``signoff run signoff/tiler.toml --only lock,design,bench,mutants,coverage
--out build/so_func -j 3`` (12 minutes 20 s)::

    FAIL  lock         1 of 2 items passed, 0 s
            fail files: 2 of 2 locked files are missing or changed: signoff/lane_tile.limits.toml, signoff/tiler.limits.toml
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        15 of 15 items passed, 259 s
    PASS  coverage     4 of 4 items passed, 268 s
    PASS  mutants      2 of 2 items passed, 737 s
    mutants all      93.333 % (at least 85), 28 of 30 caught
    mutants control  80 % (at least 70), 16 of 20 caught
    figures: bench_cycles=9264 bench_records_per_kcycle=999.4
    SIGNOFF FAIL tiler (not signed off): 4 passed; failed: lock

Lock failed because the branch was made before commit ``d5272dd``, which adds
the outline goals on ``die_area_um2`` to both limits files on main, so its
limits files differ from the locked copies. The bench, coverage and mutants
don't read those goals. The twelve runs took 3.9 s of simulation together.

Survivor 14 was alive because the interface specification did not say in
which cycle ``in_ready`` rises when the setup store leaves the full state.
The section "Intake" now gives the rule from the RTL: the store passes a
record on only in read slots, which can be found at the ports from the first
cycle of ``in_ready`` after a core reset, and ``in_ready`` rises in the next
cycle. It also gives the case the bench uses. With ``out_ready`` low the
block takes 520 one-tile records, and after ``out_ready`` rises so that a
record leaves in cycle R, ``in_ready`` is high in cycle R+9 or R+10 by the
parity of the read slot. The ``stalls`` run ends with four such rounds, two
of each parity, and checks the count, the spacing of the transfers and the
cycle of the rise. The mutant's ``in_ready`` rose one cycle late in every
round, and the mutant was caught by ``test=stalls``.

The ``core_reset`` and ``axi_reset`` runs now start from random register
contents (``+verilator+rand+reset+2``) and reset one domain at a time, the
core first in one and the AXI domain first in the other, each with an access
waiting for the first cycle after the release. The sweep adds both resets
together over the snapshot transfer and prints where each reset input fell
against the write. Every reset is held to its minimum length and counted by
kind. The cases and the lines that show them are in the verification guide,
section "Resets".

.. list-table::
   :header-rows: 1

   * - Figure
     - bench-03
     - bench-04
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
   * - Mutants, all
     - 27 of 30
     - 28 of 30
   * - Mutants, control
     - 16 of 20
     - 16 of 20
   * - Lines, branches
     - 100 %, 100 %
     - 100 %, 100 %
   * - Survivors
     - 7, 13, 14, 90, 98, 101, 109
     - 7, 13, 90, 98, 101, 109

Survivors 7, 13 and 109 keep the reasons given above, and survivor 101 keeps
its coverage exclusion's reason. The reasons for 90 and 98 are restated here,
because the earlier ones did not hold as written.

Survivor 98 makes the queue of lane row 1, column 2 keep its head entry when
it pops, which shows only when the queue holds two records at a pop. The
state can't be reached while no job has more than 13 partial children:

* A row issues to its lanes in strict rotation. The lane at the rotation
  pointer last took a job eight jobs of that row earlier, at least 16 cycles
  before, since a row takes a job at most every second cycle, and a
  reservation is at most 16 cycles. It is therefore always free, so every
  lane takes every eighth job of its row, at least 16 cycles apart.
* A lane's child stage takes one cycle for each partial child and one cycle
  when there is none. Two records of one lane are therefore pushed at least
  16 - (p - 1) cycles apart, which is 5 cycles or more while p is at most 12.
* Column 0 of a row pushes its record into an empty chain word, so its words
  are at least 5 cycles apart. Column 1 waits only for a word of column 0,
  one cycle at most, so its own words are at least 4 cycles apart. In any 5
  consecutive cycles at most 3 valid words reach column 2, so a record there
  waits at most 3 cycles and has left before the lane pushes its next record.

The bound on p comes from the reference model's search (the interface
specification, section "Reservation bound"), not from a proof, so the
argument is stated with that condition. It holds up to p = 13, at which the
spacing is 4 cycles and at most 3 words can arrive in 4 cycles. No directed
test was written for this survivor.

Survivor 90 keeps a record in entry 3 of row 1's write buffer from writing
bank 1. Entry 3 is taken only when entries 0 to 2 are all full and a
landing record can't be written. No directed test reached that state, and
the state was not shown to be unreachable. What was shown is what it needs.
The number of parked records of a row rises in a cycle only when the drain
reads the bank that the landing record and every parked record target. In
any other cycle with parked records, a parked record is written unless a
landing of the same bank takes the write's place. The drain reads one bank at
most every fourth cycle, so filling entries 0 to 2 and then entry 3 needs
bank-1 landings in row 1 in about ten consecutive cycles, with the drain
running at full rate. Under the strict rotation, bank-1 records of row 1
come only from lanes 0, 2, 4 and 6, so the odd lanes must stay blocked while
the even lanes send a train of ten records. A probe of ``buffer_valid`` and
of the lane queues, bound into a build of the bench outside the repository,
saw at most one parked record per row in all twelve runs of this bench, and
one pop with two records queued (row 1, column 7, in the workload run).

Not run: gate-level simulation. The two bad inputs that CI gives the new
checks (verification guide, section "Checks shown failing") were run once by
hand with ``scripts/expect_reject.sh``.

``bench-05`` settled survivors 90 and 98 on commit ``ad96823`` (RTL
unchanged). Each needs a state that no traffic at the ports reaches, so no
directed run was written for either, and both stay survivors. The arguments
below replace the ones under bench-04, and a probe outside the sign-off bench
shows in all twelve runs that neither state occurs.

Both arguments count cycles at one place on a row's result chain. Job words
and result words cross every tile edge in step, so the record of job j is
ready to enter the chain in cycle I + m there, plus a constant that is the
same for every lane, where I is the cycle in which the dispatcher issued the
job and m = max(p, 1). Four facts bound the traffic:

* p is at most 12 for any edge equations. ``tests/partial_bound.py`` proves
  it by enumeration. A child's class depends only on which of the 25 corners
  of the 4x4 child grid each edge leaves at or above zero. The script lists
  the 402 corner sets that one closed half-plane can cut out, tries every
  triple of their 306 child classifications, and finds at most 12 partial
  children. 2000 random edge triples give the same count as the reference
  model. The interface specification (section "Reservation bound") still
  quotes the bound as a search result.
* A row takes a job at most every second cycle, and the jobs of one bank
  (sequence number mod 4) are issued at least 4 cycles apart.
* Every lane takes every eighth job of its row (bench-04), so two records of
  one lane are ready at least 16 + 1 - 12 = 5 cycles apart.
* The chain never lets a slot pass a lane empty while that lane holds a ready
  record. In a run of busy slots at any place that began in cycle T, every
  record in it was therefore ready in cycle T or later.

Survivor 98 needs lane row 1, column 2 to hold two records. Its first record
must then wait at least 5 cycles, and every slot of those cycles carries a
record of column 0 or 1, so the chain west of column 2 is busy for some N of
at least 5 cycles with N records ready inside that period. Each of the two
lanes has at most floor((N - 1) / 5) + 1 records ready in N cycles, and twice
that is less than N for every N of 5 or more. The same holds for columns 0 to
2 of both rows. This argument needs only p of 14 or less.

Survivor 90 needs a record in entry 3 of row 1's write buffer, and entry 3 is
taken only when entries 0 to 2 are full. Let B be the parked records of one
row that target bank k. In a cycle in which the drain doesn't read bank k,
one bank-k record is written if any waits or lands. B therefore rises only in
a cycle that reads bank k while a bank-k record lands, and falls in a cycle
that doesn't read bank k while none lands. Reads of one bank are at least 4
cycles apart, so for B to climb from 0 in cycle t to 3 in cycle t + D, with
D of 8 or more, bank-k records must land in at least D - floor(D / 4) + 3 of
those cycles. The east end of a row is busy for at most 12 cycles in a row,
because N busy cycles need N records ready in them and at most
floor(N / 2) + 6 are. Every one of those records was ready in cycle t - 11 or
later, and at most floor((D + 22) / 4) + 1 bank-k records are, which is fewer
for every D of 8 or more. B is therefore at most 2. The number of parked
records of a row rises only in a cycle that reads the bank that every parked
record and the landing record target, so it can't exceed 2 either, and entry
3 is never used. This argument needs p of 12 or less.

``tests/bench_probe.sh`` builds the bench under ``tb/occupancy_probe.sv``,
which reads ``buffer_valid`` of both rows and ``entry_valid`` and ``pop`` of
every lane queue by hierarchical reference, and runs all twelve runs of
``design.json``. The sign-off bench may not reach inside the design, so the
probe can't be one of its runs. A run fails when a row holds three parked
records or any in entry 3, or when a lane in columns 0 to 2 holds two records.
All twelve passed with the same peaks::

    occupancy_probe: parked records, peak row 0 1 and row 1 1; cycles with two parked, row 0 0 and row 1 0; cycles with entry 2 in use, row 0 0 and row 1 0
    occupancy_probe: lane queue pops with two records held: none

except that ``+test=workload`` reported ``row 1 column 7 1``, the pop that the
probe of bench-04 saw. The bench's traffic therefore stays below both bounds,
and the bound of two parked records was not reached by any run.

The bad inputs were run once by hand, and ``scripts/ci.sh`` now runs them as
``bench-probe-buffer-rejects``, ``bench-probe-queue-rejects`` and
``partial-bound-rejects``::

    $ scripts/expect_reject.sh '^occupancy_probe: FAIL, cycle [0-9]+: row 1 write buffer holds 3 records' \
        tests/bench_probe.sh +test=directed +probe_force_states
    occupancy_probe: forcing three parked records in row 1 and two queued records in row 1, column 2 at cycle 1562
    occupancy_probe: FAIL, cycle 1562: row 1 write buffer holds 3 records (valid 0111), the bound is 2 and entry 3 stays empty
    occupancy_probe: FAIL, cycle 1562: lane queue of row 1, column 2 holds two records
    expect_reject: PASS, the check rejected the bad input (status 1): occupancy_probe: FAIL, cycle 1562: row 1 write buffer holds 3 records (valid 0111), the bound is 2 and entry 3 stays empty

    $ scripts/expect_reject.sh '^occupancy_probe: FAIL, cycle [0-9]+: lane queue of row 1, column 2 holds two records' \
        tests/bench_probe.sh +test=directed +probe_force_states
    expect_reject: PASS, the check rejected the bad input (status 1): occupancy_probe: FAIL, cycle 1562: lane queue of row 1, column 2 holds two records

    $ scripts/expect_reject.sh '^partial_bound: FAIL, 12 partial children exceed the limit of 11' \
        tests/partial_bound.py --limit 11
    expect_reject: PASS, the check rejected the bad input (status 1): partial_bound: FAIL, 12 partial children exceed the limit of 11

In the forced run the lane tile's latency check fired two cycles later and
stopped the run.

The sign-off run on the same commit, ``signoff run signoff/tiler.toml --only
lock,design,bench,mutants,coverage --out build/so_func -j 3``, took 19
minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 6 s
    PASS  coverage     4 of 4 items passed, 309 s
    PASS  bench        15 of 15 items passed, 310 s
    PASS  mutants      2 of 2 items passed, 758 s
            note: survivors were not tried for differences that no output uses: the design is too large
    figures: bench_cycles=9264 bench_records_per_kcycle=999.4
    SIGNOFF PARTIAL tiler (not signed off): 5 passed; not run: gatesim, size, equiv, ...

The mutant check caught 28 of 30 over all modules and 16 of 20 in control
logic, with the same six survivors. Lines and branches stayed at 713 of 713
and 289 of 289.

.. list-table::
   :header-rows: 1

   * - Figure
     - bench-04
     - bench-05
   * - Bench runs passed
     - 12 of 12
     - 12 of 12
   * - Probe runs passed
     - not run
     - 12 of 12
   * - Mutants, all
     - 28 of 30
     - 28 of 30
   * - Mutants, control
     - 16 of 20
     - 16 of 20
   * - Survivors
     - 7, 13, 90, 98, 101, 109
     - 7, 13, 90, 98, 101, 109
   * - Survivors without a proof that no port shows them
     - 90, and 98 rested on a searched bound of p
     - none

Not run: gate-level simulation, and the mutated netlists of 90 and 98 under
the probe. The probe checks the RTL only, and only after the first core
reset. The two arguments rest on the lane timing and the strict rotation as
the RTL has them today. A change to either, or to the reservation, must
repeat them.
