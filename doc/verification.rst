Shetland-TLR verification
=========================

The top level is verified by one self-checking testbench, ``tiler_tb``
(``tb/tiler_tb.sv`` with its tests in ``tb/tiler_tb_tests.svh``). It drives
every port of ``tiler`` and reaches nothing inside it. Each coverage record is
compared with the reference model's records for the same primitive and
scissor, which ``model/make_cases.py`` writes to ``tests/cases``. The counters
are compared with the bench's own counts of transfers, jobs and records, and
the handshake and reset rules of the interface specification are checked in
every cycle. A run ends with ``BENCH PASS`` or ``BENCH FAIL`` and prints its
progress as it goes.

Running the bench
-----------------

The runs are listed in ``design.json`` and are run by the sign-off command::

    signoff run signoff/tiler.toml --only lock,design,bench,mutants,coverage --out build/so_func -j 3

Each run is named after its plusargs. The logs are in
``build/so_func/bench``, with a ``.cmd`` file beside each log that repeats the
run. The command allows at most twelve runs, so new checks are added to the
runs whose traffic they need.

.. list-table::
   :header-rows: 1

   * - Run
     - Traffic
   * - ``+test=directed``
     - Register map, strobes, snapshots, the directed case under each scissor
   * - ``+test=random +seed=1``, ``+seed=2``
     - Random traffic with idle intake cycles, back-pressure and scissor
       changes between draws, AXI traffic alongside
   * - ``+test=stalls``
     - Sustained traffic with short output stalls, 24 core resets in a stream
       of heavy jobs, the full setup store, and the rate with empty
       primitives
   * - ``+test=workload``
     - Sustained workload for the throughput figure and the power activity,
       then every job at a reservation of 16
   * - ``+test=core_reset +verilator+rand+reset+2``
     - Core reset alone from a random start, at the counter step and in
       mid-traffic, the counters after a core reset that discards held
       primitives, then two resets over long jobs in every lane
   * - ``+test=axi_reset +verilator+rand+reset+2``
     - AXI reset alone from a random start and with core traffic running,
       then the counters after an AXI reset with primitives held
   * - ``+test=both_reset +verilator+rand+reset+2``
     - Both resets together from a random start and in mid-traffic
   * - ``+test=reset_sweep``
     - Each reset kind in each ``clk`` cycle of a scissor commit and of a
       snapshot
   * - ``+test=reset_hold``
     - Resets with the intake and every AXI channel held valid, and an access
       waiting for the first cycle after the release
   * - ``+test=scissor_draws``
     - Scissor changes while earlier draws still wait at the output
   * - ``+test=edges``
     - Arbitrary edge equations of every slope scale, snapshots read during
       traffic

Resets
------

Every reset that the bench applies is counted when it is released, by its
kind and its length in cycles of its own clock. A run fails when a reset is
shorter than the interface specification's minimum (section "Clocks and
resets"), and its last lines give the counts, for example from
``+test=reset_sweep``::

    bench: resets: core 20 alone and 21 with the AXI reset, shortest 26 clk cycles; AXI 20 alone and 21 with the core reset, shortest 8 axi_clk cycles

The bench applies every reset at its minimum length, so each case below is
also a case at the minimum. The table names the run that covers each case and the
lines of its log that show it.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - Shown by
   * - Core reset alone
     - ``+test=core_reset +verilator+rand+reset+2``
     - ``core 8 alone and 0 with the AXI reset``
   * - AXI reset alone
     - ``+test=axi_reset +verilator+rand+reset+2``
     - ``AXI 3 alone and 0 with the core reset``
   * - Both resets together
     - ``+test=both_reset +verilator+rand+reset+2``
     - ``core 0 alone and 3 with the AXI reset``
   * - Core reset in mid-traffic
     - ``+test=core_reset +verilator+rand+reset+2`` (six resets with
       records in flight and AXI traffic alongside), ``+test=stalls`` (24
       resets in a stream of heavy jobs)
     - ``core reset 0 in mid-traffic`` and the counter check that follows
   * - AXI reset in mid-traffic
     - ``+test=axi_reset +verilator+rand+reset+2`` (core traffic running),
       ``+test=reset_hold`` (a write and a read held across the reset)
     - ``held channels completed before the readies fell``
   * - Both resets in mid-traffic
     - ``+test=both_reset +verilator+rand+reset+2``, ``+test=reset_hold``
     - ``both resets in mid-traffic, round 0``
   * - Intake record in the first cycle after a core reset
     - ``+test=reset_hold``, and the start of
       ``+test=core_reset +verilator+rand+reset+2`` and
       ``+test=axi_reset +verilator+rand+reset+2``
     - ``in_ready rose 6 cycles after the core reset was released, taking
       the waiting record``
   * - AXI write and read in the first cycle after an AXI reset
     - ``+test=reset_hold``, and the start of the same two runs
     - ``AXI readies rose 6 axi_clk cycles after the AXI reset was released
       (awready 1 wready 1 arready 1, valids 111)``
   * - Core reset alone from a random start
     - ``+test=core_reset +verilator+rand+reset+2``
     - ``core reset alone from the random start, a record waiting``
   * - AXI reset alone from a random start
     - ``+test=axi_reset +verilator+rand+reset+2``
     - ``AXI reset alone from the random start, a write and a read waiting``
   * - Both resets from a random start
     - ``+test=both_reset +verilator+rand+reset+2``
     - ``out of the first reset``
   * - Each reset kind in each cycle of a scissor commit
     - ``+test=reset_sweep``
     - ``core reset at step 0 of a scissor commit: input low from write
       cycle -1, response in write cycle 4``, through step 9 (write cycle 8)
   * - Each reset kind in each cycle of a snapshot
     - ``+test=reset_sweep``
     - ``both resets at step 0 of a snapshot`` through step 9

A random start is Verilator's random register and memory contents
(``+verilator+rand+reset+2``), followed by 40 cycles of random inputs on
every port. In the core-first start of ``+test=core_reset`` the AXI domain
still holds its random scissor, so the records of the waiting primitive are
drained without a comparison. Every record after the AXI reset is compared.

In the sweep, write cycle 0 is the cycle of the write's address transfer and
the response comes in write cycle 4. The reset input falls in each of write
cycles -1 to 8, from the cycle before the address transfer to four cycles
after the response, in both phases of ``axi_clk``. An AXI reset that falls
before write cycle 3 discards the write without a response, as the
specification allows, and the bench then checks that the scissor registers
and counters read their reset values.

All of these runs passed in bench-07 (run record "Top level: top-f02 to sign-off, and core resets over long jobs").

Full setup store
----------------

``+test=stalls`` ends with four rounds that fill the setup store. The output
is held off, and one-tile primitives of the random case are offered in every
cycle. The bench checks that records are taken exactly every second cycle,
that exactly 523 are taken before ``in_ready`` stays low, and that
``in_ready`` rises in the cycle that the interface specification gives
(section "Intake") once ``out_ready`` rises. Two rounds raise ``out_ready``
so that the fetch falls in a read slot and two so that it does not::

    bench: full store round 0: 523 records taken with out_ready low, in_ready low from cycle 23052
    bench: full store round 0: out_ready high from cycle 23117, in_ready rose in cycle 23126, expected 23126
    bench: full store round 1: out_ready high from cycle 25054, in_ready rose in cycle 25064, expected 25064

The read slots are found from the ports, as the first cycle of ``in_ready``
after the last core reset.

The same run then fills the store with repeating mixes of empty primitives
(``x_min`` above ``x_max``) and primitives of three or four macro-tiles in one
row, with the output always ready, and counts the records sent over 6,000
cycles once the store is full. Each mix must give at least 5,940. The mixes
are E 3 3 3, E 3 3 3 3, E followed by five and by seven 3s, E E followed by
six 3s, and E 3 3 3 E 4 4, where E is an empty primitive and a digit the
number of macro-tiles::

    bench: mix E E 3 3 3 3 3 3: 6000 records in 6000 cycles

The rate condition of the interface specification (section "Throughput and
latency") is checked beyond these mixes by ``model/dispatch_rate.py``, a
cycle model of the store's read slots, the fetch register, the
clamped-primitive register, the next-primitive queue and the walk. It runs every repeating mix of up to six primitives of at
most six macro-tiles that meets the condition, and 300 random sequences that
mix in primitives of up to 64, and fails on any cycle without a job while
work is waiting. It is a model of the RTL's handshakes, not the RTL. CI runs
it, and runs it again with a queue of one entry, where it fails.

Counters across resets
----------------------

Two cases hold two-tile primitives with the output held off: 300 are taken,
260 jobs issue, 130 primitives finish and 170 wait in the intake, the setup
store and the dispatcher. About 700 cycles after the first record, the
``+test=core_reset`` run resets the core for 26 cycles, drains 20 one-tile
primitives, and takes snapshots as the integration notes' scissor procedure
does until ``PRIMS_FINISHED`` equals ``PRIMS_ACCEPTED``, failing after four.
The ``+test=axi_reset`` run resets the AXI domain alone for 16 ``clk`` cycles
instead and lets the core drain with no record offered, then holds a mix of
two-tile, three-tile and empty primitives, which carries more jobs than the
reorder credits, resets the AXI domain again and drains the mix with
back-pressure, so that empty primitives are dropped in the cycle of another
primitive's last job while finish events are still being skipped. Twenty
one-tile primitives offered after the reset must then all be counted, which
a skip count left too high would not do. It does this twice, the second time
with one record more, so that those drops meet skip counts of both
parities::

    bench: after the core reset: snapshot 1, PRIMS_ACCEPTED 320, PRIMS_FINISHED 320
    bench: after the AXI reset: snapshot 1, PRIMS_ACCEPTED 0, PRIMS_FINISHED 0
    bench: after AXI reset 1 with empty primitives: snapshot 1, PRIMS_ACCEPTED 17, PRIMS_FINISHED 17

Each case follows the run's first case after both resets. Every counter
check of the bench expects the rule of the interface specification (section
"Counters"): a core reset counts each discarded primitive as finished, and
after an AXI reset the two primitive counters are equal once the block is
idle.

Records in flight at a core reset
---------------------------------

A lane's records that leave the east end of its row after the reorder has
left reset would fill a reorder entry with the mask of a discarded job. The
east end holds every such record back only as long as the control chain
carries the reset to each tile of the row. The end of the
``+test=core_reset`` run checks this twice. It streams two-tile primitives
whose jobs each evaluate at least six partial children, so that every lane
holds a long job, and resets the core for the minimum of 26 cycles after 24
primitives are taken (25 the second time, which moves the last lanes hit by
one). It then gives each sequence number used before the reset to a short
one-tile job followed by a long one, with six empty primitives after each
pair. A stray record that lands after the release is then read by the drain
before the real record of its sequence number arrives, and the scoreboard
sees it::

    bench: long jobs 0: core reset after 46 jobs
    bench: long jobs 0, short and long jobs after the reset: counters checked (192 accepted, 192 finished, 48 jobs, 48 records, 0 stalls, 240 node evaluations, 0 chain waits)

With the control-chain register at the east edge of row 1, column 0 held at
0, the case gives four record mismatches and a ``NODE_EVALS`` count too high.
The case depends on the minimum reset length: with 28 or 29 cycles of reset
one stray record still shows, and from 30 cycles on none does. The reorder
itself accepts a record for any sequence number once it is out of reset, so
it relies on the reset's length alone, and only the RTL assertions
``a_entry_free`` and ``a_tag_written`` watch for a stray record. They are not
part of the gate-level runs.

Write buffers and lane queues
-----------------------------

Two states inside the block can't be reached from the ports, and the bench
can't see them, so a probe watches them instead. You run it with::

    tests/bench_probe.sh

It builds the bench under ``tb/occupancy_probe.sv``, which reads the reorder
write buffers and the lane queues by hierarchical reference, and runs every
run of ``design.json``. The sign-off bench may not reach inside the design, so
the probe is a build of its own. A run fails when a row of the reorder holds
more than two parked records or a record in entry 3, or when a lane in columns
0 to 2 holds two records. The probe arms after 16 cycles of core reset, as the
RTL checks do, and ends each run with its peaks, for example from
``+test=workload``::

    occupancy_probe: parked records, peak row 0 1 and row 1 1; cycles with two parked, row 0 0 and row 1 0; cycles with entry 2 in use, row 0 0 and row 1 0
    occupancy_probe: lane queue pops with two records held: row 1 column 7 1

Both limits are proved in the run record "Bench and mutants", and both proofs
need p, the number of partial children of a job, to be at most 12.
``tests/partial_bound.py`` shows that bound for any edge equations. A child's
class depends only on which of the 25 corners of the 4x4 child grid each edge
leaves at or above zero, so the script lists every set of corners that one
half-plane can cut out and tries every triple of them.

Checks shown failing
--------------------

``tests/bench_fault.sh`` builds the bench on a copy of the RTL, with one
deliberate fault put in where asked, and fails unless the run ends in
``BENCH PASS``. CI runs it twice through ``scripts/expect_reject.sh``, and
each step passes only on the check's own error line. The probe's bad input
is ``+probe_force_states``, which forces three parked records into row 1 and
two records into the queue of row 1, column 2 for one cycle, and the bound's
is a limit of 11.

.. list-table::
   :header-rows: 1

   * - CI step
     - Bad input
     - Expected line
   * - ``bench-full-store-rejects``
     - ``intake_store_full``: the intake's ``store_full`` without the store
       pop, ``+test=stalls``
     - ``full store round 0: in_ready rose in cycle ..., expected ...``
   * - ``bench-short-reset-rejects``
     - no fault, ``+test=core_reset +verilator+rand+reset+2
       +core_reset_cycles=25``
     - ``core reset low for 25 cycles of its clock, below the minimum of 26``
   * - ``bench-probe-buffer-rejects``
     - ``tests/bench_probe.sh +test=directed +probe_force_states``
     - ``occupancy_probe: FAIL, cycle ...: row 1 write buffer holds 3 records``
   * - ``bench-probe-queue-rejects``
     - the same run
     - ``occupancy_probe: FAIL, cycle ...: lane queue of row 1, column 2 holds
       two records``
   * - ``partial-bound-rejects``
     - ``tests/partial_bound.py --limit 11``
     - ``partial_bound: FAIL, 12 partial children exceed the limit of 11``

Each build takes about six minutes on one thread. The two probe steps reuse
the build of ``bench-probe``.

What the bench does not show
----------------------------

The bench sees only the ports, so some states inside the block are argued
rather than reached. Four mutants of the top level survive the bench in the
sample of bench-07 (28 of 30 caught, 18 of 20 in control logic).

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no run catches it
   * - 9
     - Bit 11 of an edge's low value after the walk loads is held at 1. Every
       corner that a lane tests keeps the origin's low 12 bits, so a negative
       value stays negative and no bin changes. Argued from the RTL in the
       run record "Top level: counters across resets and the next-primitive
       queue", not proved by a tool.
   * - 14
     - The tag bank model's chip enable is held at 1. The drain takes a tag
       bank's read data only in the cycle after that bank's own read, so no
       port sees the difference. Argued in the same run record.
   * - 90
     - Entry 3 of a write buffer is never used, because a row never holds
       more than two parked records (run record "Bench and mutants").
   * - 99
     - A lane in columns 0 to 2 never holds two records (run record "Bench
       and mutants").

Gate-level simulation is run by the sign-off command's ``gatesim`` check and
is not part of the runs above.
