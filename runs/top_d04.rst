Top level: matched AXI branch, scan-input buffers, setup one corner a session (top-d04)
=========================================================================================

This record follows "Top level: repair one corner a session, trunk-like root
delays, denser grid" (top-d02, top-d03). It states what top-d03's databases
showed, the changes, and top-d04, built from synthesis to GDS with commit
``75705d9`` and signed off with every check of ``signoff run`` in one run
(``--record``). Figures marked "exploratory" come from timing sessions run on
the databases by hand and are not sign-off results.

What top-d03 showed
-------------------

- **Hold buffers on the functional path.** Top-d03's worst setup path at SS
  (-757 ps, ``scissor_core[34]`` into ``u_counters/count[60]``) held 34 hold
  buffers, about 1 ns at SS. Timed at FF on its sign-off parasitics
  (exploratory), the first 19 of them serve the scan hop from
  ``scissor_core[34]`` into ``u_core_reset_sync/logic_stage/SI``: the
  scissor register was clocked at 533 ps and the synchronizer at 802 ps, and
  hold repair put the buffers on the register's output, ahead of the split
  into the dispatcher's logic. The dispatcher's registers (664 ps) read
  162 to 189 ps of hold slack at FF through about 210 ps of those buffers,
  so they needed about 50 ps as well. In a session at SS with ``scan_en``
  left free (exploratory), 1,843 endpoints missed setup, 1,158 of them with
  hold buffers on the path; the 121 with 15 or more averaged -466 ps.
- **The AXI branch was out of step with itself.** The AXI root was delayed on
  the mean of all its registers, the scissor and snapshot registers included,
  which stand ahead of the divider's clock gate and its subtree. The axi_clk
  registers then came 91 ps after the other trees (940.2 ps against a mean
  of 848.8 ps at SS), the scissor registers 159.5 ps and the snapshot
  registers 77.7 ps before them, and in the shift mode, where the AXI inputs
  are referenced to the mean of ``clk``, the AXI inputs missed hold.
- **The flow's port budgets referenced another register than sign-off's.**
  The SDC references each port budget to the register nearest the mean clock
  arrival and picks it when it is read. The repair sessions read the SDC
  before estimating any wire, so they picked a register at the mean of a tree
  without wires. Sign-off reads its parasitics first. At FF on top-d03,
  sign-off's reference stood 223 ps before ``u_counters/count[88]``, whose
  scan input then missed hold by 92.8 ps from ``scan_in[19]``, where the
  flow's last session had met it with 10 ps to spare.
- **The VSS miss under the second mask bank** is the row at y = 125.28 um
  from x = 778.41 to 814.914 um: its top rail lies 0.576 um below the SRAM,
  just outside the SRAM grid's 0.54 um halo, where the M5 straps end, and
  none of the six crossings got a via (the via's enclosure would reach past
  the strap's end).
- **The input paths into clock gates**: ``out_ready`` into the drain's skid
  gates (-233 ps at SS) takes 470 ps outside, a 72 ps input buffer and three
  gates, against a gate clocked 260 ps before the reference register and an
  ICGx1 setup time of 87 ps.

Changes (commit ``75705d9``)
----------------------------

- ``post_cts.tcl``: the AXI root is delayed on its axi_clk registers alone.
  The scissor capture registers get branch buffers at their clock pins and
  then stages of the delay buffer ahead of them, and the snapshot clock gate
  stages ahead of its clock pin, until each set's mean reaches the axi_clk
  mean at SS. Setup repair left the tree step.
- ``hold_repair.tcl``: four passes, one corner loaded each: slow (slew and
  capacitance with a 15% margin, setup, hold), fast (hold), slow (setup,
  keeping the hold buffers, then hold), fast (hold). Before each hold repair a
  scan input that misses hold and shares its net with other loads gets a
  buffer of its own, so that the hold buffers stay on its branch. Every wire
  is estimated on the clock's layer before the SDC is read, and the signal
  wires again after it, so that the port budgets reference the register that
  sign-off would pick.
- ``blockages.tcl``: the rows that reach within one row of an SRAM's halo
  are cut over the SRAM's width before the taps go in (73 row segments).
- ``scripts/signoff_all.sh`` (commit ``1eed79f``): the verdict line reads
  ``SIGNOFF PASS lane_tile: ...``, which the exact comparison had counted as
  a failure.

A hold ECO on the routed database (extraction, fast-corner hold repair,
incremental global route and detailed route) was tried on top-d03's
``5_route.odb`` and stopped: it placed 1,671 buffers, and the detailed route
then read 276,032 violations at 10% of its first pass with 18 GB in use, so
the incremental route did not keep the other nets' wires. It is not in the
flow.

Top-d04 flow
------------

.. image:: top_route_d04.png

Tree step (slow corner estimates, both corners loaded): tile pins 682.0 ps
(676.2 to 687.8), tile flops 852.1 ps, west registers 849.5 ps after 9 stages,
east 832.0 ps, axi_clk registers 842.3 ps after 11 stages and one buffer;
scissor registers 860.8 ps (four branches of two stages), snapshot registers
869.3 ps (not delayed).

.. list-table:: Repair passes (the session's own timing, placement parasitics)
   :header-rows: 1

   * - Pass
     - Before
     - Scan inputs given a net
     - Hold endpoints, buffers
     - After
   * - slow 1
     - setup -297.7 ps (TNS -117,593), hold -179.0 ps
     - 444
     - 1,779, 3,878
     - setup -194.9 ps (TNS -79,295), hold +9.1 ps
   * - fast 1
     - hold -106.3 ps
     - 499
     - 3,835, 6,771
     - hold +9.5 ps
   * - slow 2
     - setup -421.6 ps (TNS -179,968)
     - 0
     - none missing
     - setup -188.6 ps (TNS -142,399), hold +10.1 ps
   * - fast 2
     - hold -32.0 ps
     - 0
     - 61, 27
     - hold +10.0 ps

The fast pass's buffers cost the slow corner 227 ps of setup, which the
second slow pass won back on the worst path (-188.6 ps) but not on the total.
Timed on ``4_cts.odb`` at SS with ``scan_en`` held at 0 (exploratory): -282.4
ps, 800 endpoints; the worst is ``in_valid`` into the intake's record gate,
behind 13 hold buffers on the input itself, against a gate clocked 229 ps
before the reference register (``u_reorder/g_buffer[0].g_entry[3].
entry_mask[40]``, 903.8 ps). The rest: the reorder's entry valid bits (256
endpoints; on top-d03 these paths start at the core reset synchronizer), the edge functions (217), the
mask banks (163) and the counters from ``in_valid`` (53).

Global route: 0 overflow, 620,705 um. Detailed route: 15,076 violations
after the first pass and 0 at the end, 54 minutes at 8 threads. Stage times
from the logs: floorplan to legal placement 16 minutes, tree step 10 and the
four repair passes 14, global route 7, detailed route 54, fill and the
orientation ECO 7, final report and GDS 9.

Sign-off
--------

``signoff run signoff/tiler.toml -j 7 --record`` on top-d04, every check in
both modes (summary lines in ``top_d04_signoff.txt``):

.. list-table::
   :header-rows: 1

   * - Check
     - top-d04
     - top-d03
   * - lock, size, design, placement, structure, grid, equiv, crossings,
       corners, bench, coverage, power, exceptions, constrained, sdc,
       macros, gatesim, routing, rtl, mutants, levels, goals
     - pass
     - pass (function checks in a run of their own)
   * - drc (394 of 1,968 windows)
     - pass, 3,764 s; 697,785 markers in the 18 stock rules, not judged
     - pass
   * - ir (limit 1.5%)
     - VDD 1.13%, VSS 1.12%, both at the tag banks: pass
     - VDD 1.13%, VSS 3.79%
   * - slack, setup SS / TT / FF, functional mode
     - -270 / -19 ps / met (850 endpoints at SS, 41.0 ns in all)
     - -757 / -182 ps / met (1,223, 133.5 ns)
   * - slack, output setup SS / TT / FF
     - -100 / -55 / -27 ps (16 tile scan outputs)
     - -105 / -53 / -25 ps
   * - slack, hold SS / TT / FF, functional mode
     - -43 / -38 / -31 ps (286 endpoints at FF, 2.5 ns in all)
     - -47 / -72 / -93 ps (700, 18.6 ns)
   * - slack, hold in shift mode SS / TT / FF
     - -254 / -205 / -171 ps (AXI inputs)
     - -166 / -138 / -119 ps
   * - clocks, port skew at clk
     - 134 / 126 / 130 ps at SS / TT / FF, 383 / 383 / 175 of 675 over;
       axi_clk within 8 ps; clock slew 74.7 ps at 2 pins (TT)
     - 193 / 184 / 179 ps, 49 to 59 over
   * - electrical, slew
     - 26 / 2 / 8 pins at SS / TT / FF, intake data nets (0.579 ns)
     - 9 to 13 clock leaves
   * - lvs, parasitics
     - the two 'tool:' rows only
     - the two 'tool:' rows only
   * - record
     - 15 figures written to ``runs/signoff.csv``
     - not run
   * - rebuilt, frozen, faults, antenna
     - not applicable (no view listed, nothing frozen, no fault, no rules)
     - not run

The run took 63 minutes at 7 jobs, beside the clean-clone run of
``make signoff``. Power at SS on the workload: 262 mW, 248 mW of it the tile
and SRAM views' own figures.

``make tiler-clock-report`` (top-d04, SS, the flow's parasitics): tile pins
676.8 to 715.1 ps, top registers 689.0 to 999.0 ps (mean 839.9 ps), tile
flops 846.9 to 885.2 ps, axi_clk registers at a mean of 994.3 ps, scissor
registers 89.8 ps and snapshot registers 81.4 ps before it; 7 of 9 targets
missed, 49,993 standard cells, no SLVT, utilization 77.1%. The axi_clk
registers came 152 ps later routed than the tree step's estimate (842.3 ps):
the routed subtree below the divider's gate is slower than its estimate on
M5, so the matching done at the tree step did not hold. ``make
tiler-well-taps``: 0 of 4,167 merged n-wells without a tap. ``make
tiler-abutting-nets``: 8,260 nets without a wire, all between touching tile
pins. The scan shift (``make tiler-scan``) passes on all 20 chains
(446 s). ``make flat-timing`` on top-d04's sign-off netlist and parasitics
(the tile's from tile-r04; the target stops at the first corner that fails,
so FF ran by hand with its commands): the models read up to +62.9 ps of
setup (row 0, column 0 ``job_in``) and +41.5 ps of hold (``res_out``) more
than flat timing at SS, and +31.3 and +24.5 ps at FF; 121 and 119 of 122 pin
groups differ by more than 10 ps. The top's hand-off views were written by ``make tiler-views``.

What is left
------------

- **Setup at SS** (-270 ps, 850 endpoints): ``in_valid`` into the counters and
  the intake's record gate, behind hold buffers on the input itself; the
  reorder's entry valid bits (from the core reset synchronizer across the
  die on top-d03);
  the edge functions; ``out_ready`` into the drain's clock gates. The input
  paths into clock gates want gates cloned next to their registers, so that
  each gate is clocked at its registers' latency, and the reset wants a
  synchronizer stage near the east end (an RTL change).
- **The AXI branch after routing** stands 154 ps after the mean, which gives
  the shift-mode hold misses at the AXI inputs (-254 ps at SS). Matching on
  the tree step's estimate is not enough: the stages want sizing on a routed
  or globally routed estimate.
- **Slew at SS**: 26 pins, data nets in the intake (0.579 ns at
  ``u_intake/_426_/A``, limit 0.32); the second slow pass repairs setup but
  not slew.
- **Port skew**: 134 ps at SS, 383 of 675 port registers over 47 ps.
- **Hold at FF**: -31 ps, 286 endpoints (top-d03: -93 ps, 700), the scissor
  registers from the AXI registers among them.

``make signoff`` from a clean clone
-----------------------------------

Run from a clean clone of ``cc7c784`` at 8 threads, beside top-d04: 312
minutes in all, 17 steps passed and 5 failed.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Outcome
   * - tile-final, tile-views
     - 2,848 s, 91 s
     - pass
   * - tile-signoff
     - 1,378 s
     - SIGNOFF PASS with tile-r04's figures; counted as a failure by the
       script's exact comparison (fixed in ``1eed79f``)
   * - tile scan and clock report, with their bad inputs
     - 141 s
     - pass
   * - top-final
     - 5,280 s
     - ended in the detailed route by the kernel for memory (19 GB), while
       top-d04's sign-off ran beside it
   * - top-views
     - 4,144 s
     - pass; it built the top again to GDS first
   * - top-signoff
     - 3,222 s
     - fails as top-d03 does, with the same figures to the picosecond
       (setup -757 ps, hold -166 ps); record fails against top-d04's figures
   * - top scan, with its bad input
     - 401 s, 427 s
     - pass
   * - top clock report, with its bad input
     - 39 s, 26 s
     - fails its targets; the bad input fails
   * - well taps, abutting nets, four-state, with their bad inputs
     - 126 s
     - pass
   * - flat-timing, with its bad input
     - 633 s, 0 s
     - fails at SS; see below

Two weaknesses came out of it. ``make flat-timing`` stops at the first corner
that fails, so FF is never timed. Its bad-input step then passed only because
the FF figures that it copies were missing, not because the check rejected a
bad input. The one-pass run time of ``make signoff`` is still not known.

