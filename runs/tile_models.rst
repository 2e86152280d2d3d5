Lane tile: timing models against flat timing (tile-ft01 to tile-ft03)
=====================================================================

The top is signed off on the lane tile's Liberty models, one for each
corner. Flat timing of top-d11 read them optimistic by up to +60.4 ps of
setup and +41.9 ps of hold at SS and +31.9 and +24.8 ps at FF, against the
specification's 10 ps on every tile-boundary path. No routed top was
available for this work, so the models were judged in a harness of their
own. Both runs use the routed lane tile that the main build made with the
tile flow of commit ``a9fb3e8`` (its stage hashes match this branch):
tile-ft01 on the views as written before this change, tile-ft02 on the views
of ``make tile-views`` with it.

The harness
-----------

``make tile-flat-timing`` builds a wrapper of three abutting tiles in a row
(``west``, ``middle``, ``east``) from the routed tile's netlist, with a
launch register of the top ahead of every input of the west tile and a
capture register behind every output of the east tile
(``scripts/tile_harness.py``). Every pin of the middle tile is therefore
driven or loaded by a neighbouring tile's port register, as in the inner
columns of the top, and the west inputs and east outputs stand for the
first and last columns. Each tile clock pin hangs on its own tile tree
buffer of the top (``BUFx16f_ASAP7_75t_L``) through 50 um of wire at the
top's clock wire estimate, and the nets into the west tile and out of the
east tile take 20 um. The constraints (``scripts/tile_harness.sdc``) carry
sign-off's derates, the top's uncertainty and a source latency that puts the
tile clock pins at about 555 ps (top-d11: 549 ps). The harness is then timed
by ``scripts/flat_timing.tcl``, once with the tile netlist and its
parasitics in all three places and once with the model, at SS and FF, and
every pin group of every tile is compared at the specification's 10 ps.

Where the difference came from
------------------------------

On tile-ft01 the worst group is ``ctl_in`` between two tiles at SS: flat
hold slack 212.5 ps, model 251.1 ps. The path runs from ``u_east/ctl_q``
of one tile through an inverter and the port buffer ``output600`` into
``u_west/ctl_q`` of the next, through two hold buffers and the input
buffer. The difference is accounted for below, from path reports of both
views and of the tile alone at SS with and without the derates (exploratory
sessions, not sign-off results):

.. list-table::
   :header-rows: 1

   * - Term
     - Model less flat (ps)
   * - Hold launched on the late clock-to-output delay: 371.8 ps late against 353.7 ps early without derates (12.7 ps of it in the clock tree, 5.4 ps in the register and the port buffer), at the 0.95 derate
     - +17.2
   * - The constraints' 4 fF output load inside the launching arc: write_timing_model timed the delay at that load and then added its load axis, 11.6 ps too late at 1.44 fF, at the 0.95 derate
     - +11.0
   * - Derate inside the capturing tile, which the check arc does not carry: 5% of the register's 172.9 ps clock latency and of the 62.2 ps input path
     - +11.8
   * - Clock transition at the capturing tile's pin: 57.7 ps at its first clock buffer flat, an ideal edge in the model
     - +8.7
   * - Clock transition at the launching tile's pin, and the receiving pin's load on its arc
     - -6.4
   * - Data transition at the capturing input: 10.6 ps flat, an ideal edge in the model
     - -3.7
   * - Harness clock buffers' own delays, which see the model pin's capacitance in place of the stitched net
     - 0.0
   * - Clock reconvergence: both paths part at the clock port in either view
     - 0.0
   * - Each port register's own clock arrival against the 170.1 ps mean latency: every arc carries its own register's latency (launch 185.8 ps early, capture 172.9 ps late), in either view
     - 0.0
   * - Total
     - +38.6

The worst setup group on tile-ft01 is the west tile's ``res_in`` (+16.1 ps),
where a register of the top launches into the tile. It was not broken down
term by term. The steps below show the derate, clock transition and input
transition terms at work on it.

The fix
-------

``flow/scripts/write_views.tcl`` now measures the tile's boundary itself
before writing the model, in the same session, and rewrites
write_timing_model's Liberty. It still writes one Liberty per corner with the
same names.

- Each clock-to-output arc gets an early twin, written from the early path
  without derates and kept apart from its late arc by ``sdf_cond``, because
  OpenSTA keeps only the last of two arcs alike. Hold at the top then
  launches on the early delay and setup on the late one, and the top's own
  derate applies to both.
- Each setup and hold check carries the derates of the tile's own paths,
  since the top derates the model's delay arcs but never its checks.
- The outputs are left unloaded when the model is written.
- Each clock arc gets a table over the clock pin's transition, from the
  shift of the registers' mean clock arrival at 5 to 160 ps (SS: 1.2, 4.1,
  6.9, 11.0 and 16.2 ps late), and each check a second axis over its own
  input's transition, from the change of the input's worst slack.

The margins that write_timing_model writes are measured again without the
derates, and the session fails if any differs by more than 0.5 ps. On
tile-ft02 all 2,360 agreed at every corner to the 0.01 ps that the log
prints.

Each change in turn, with the worst model less flat over all 24 groups in
ps (exploratory views, written outside make by the script as it stood at
each step):

.. list-table::
   :header-rows: 1

   * - Views
     - SS setup
     - SS hold
     - FF setup
     - FF hold
     - Groups over 10 ps (SS, FF)
   * - as before (tile-ft01)
     - +16.1
     - +38.6
     - +12.3
     - +22.4
     - 23, 19
   * - early twins, derated checks
     - +5.0
     - +9.6
     - +5.0
     - +5.0
     - 0, 0
   * - and unloaded outputs
     - +11.5
     - -9.0
     - +8.3
     - -6.3
     - 1, 0
   * - and clock transition tables
     - +11.1
     - -11.1
     - +5.5
     - -3.8
     - 3, 0
   * - and input transition tables (tile-ft02)
     - +1.3
     - +3.0
     - +1.2
     - +2.2
     - 0, 0

The first step passed on a coincidence: the 11 ps of the output load stood
in for the clock transition at the capturing tile. With every term taken
out, the largest difference left is 3.0 ps.

Before and after
----------------

``make tile-flat-timing`` on tile-ft02 passed at both corners in 139 s:

.. code-block:: text

   Flat timing: model less flat, largest: setup +1.3 ps at east job_in, hold +3.0 ps at east scan_in (7 s)
   Flat timing: PASS, 24 pin groups within 10.0 ps, 0 untimed in both (7 s)
   Flat timing: model less flat, largest: setup +1.2 ps at east job_in, hold +2.2 ps at east scan_in (7 s)
   Flat timing: PASS, 24 pin groups within 10.0 ps, 0 untimed in both (7 s)
   Tile flat timing: PASS at SS FF (139 s)

Model less flat in ps, setup / hold, for the worst path through each group.
The middle tile's outputs are the east tile's inputs and are not repeated.
At SS the flat hold slack of the middle tile's ``ctl_in`` is 212.5 ps, and
the models read 251.1 ps on tile-ft01 and 214.6 ps on tile-ft02.

.. list-table::
   :header-rows: 1

   * - Tile and group
     - SS, tile-ft01
     - SS, tile-ft02
     - FF, tile-ft01
     - FF, tile-ft02
   * - west ``job_in``
     - +15.2 / +12.1
     - +1.2 / +0.9
     - +8.4 / +8.6
     - +0.9 / +0.6
   * - west ``res_in``
     - +16.1 / +11.6
     - +1.1 / +0.9
     - +8.9 / +8.9
     - +0.9 / +0.6
   * - west ``ctl_in``
     - +13.3 / +14.2
     - +1.2 / +0.9
     - +8.0 / +9.6
     - +1.0 / +0.6
   * - west ``scan_in``
     - +14.0 / +7.3
     - +1.1 / +1.8
     - +8.5 / +7.6
     - +0.9 / +0.6
   * - middle ``job_in``
     - +6.9 / +36.1
     - +1.3 / +2.2
     - +5.5 / +21.3
     - +1.2 / +1.4
   * - middle ``res_in``
     - +7.9 / +36.4
     - +1.3 / +2.1
     - +5.3 / +20.8
     - +1.1 / +1.3
   * - middle ``ctl_in``
     - +6.9 / +38.6
     - +1.2 / +2.1
     - +5.0 / +22.4
     - +1.1 / +1.4
   * - middle ``scan_in``
     - +13.9 / +21.7
     - +1.0 / +3.0
     - +12.3 / +14.7
     - +1.1 / +2.2
   * - east ``job_out``
     - -4.1 / +20.5
     - +0.5 / +1.0
     - -0.9 / +11.1
     - +0.6 / +0.7
   * - east ``res_out``
     - -3.6 / +18.9
     - +0.5 / +1.0
     - -0.7 / +10.1
     - +0.6 / +0.7
   * - east ``ctl_out``
     - -3.7 / +20.7
     - +0.4 / +1.0
     - -0.8 / +11.2
     - +0.5 / +0.8
   * - east ``scan_out``
     - +5.0 / +9.6
     - +0.3 / +1.3
     - +4.6 / +5.7
     - +0.4 / +1.0

``make tile-flat-timing-bad`` times the slow model at FF against the flat
figures of FF, and ``scripts/expect_reject.sh`` passed it on the check's
own verdict (69 s):

.. code-block:: text

   Flat timing: model less flat, largest: setup -186.1 ps at east job_out, hold +147.7 ps at east ctl_out (7 s)
   Flat timing: FAIL, 24 of 24 pin groups differ by more than 10.0 ps or are timed in one view only, 0 untimed in both (7 s)
   Tile flat timing: FAIL, the models miss flat timing at FF (69 s)

``make tile-views`` wrote the three Liberty views, the LEF, the pin order and
the mean latencies under their old names. The LEF and the pin order are
byte for byte those written before, and so are the mean latencies at SS and
FF (170.1 and 117.8 ps). Both targets are steps of ``make signoff``, after
the top's flat timing.

Flat timing on top-e01 (tile-ft03)
----------------------------------

Timed by hand on the routed top-e01 with the slow and fast views that the
main build's ``make tile-views`` wrote with the current script, the models
missed flat timing at SS on the hold of the 14
``scan_in`` and 14 ``scan_out`` groups, by +15.4 to +15.9 ps, and passed
every other group at SS and FF. The fault was in the flat reference, not
in the models, and ``scripts/flat_timing.tcl`` was changed.
``flow/scripts/write_views.tcl`` was not changed, and the views are those
that the main build already holds.

Cause
~~~~~

Tiles that abut meet pin to pin, so the top's SPEF holds no net between
them. The stitch of the flat session joins the tile's port wires only to
nets that the top's SPEF has, and OpenSTA drops a tile's own part of a
net that it reads through ``read_spef -path``. Each of the 8,260 nets
between abutting tiles was therefore timed with pin capacitance alone,
and the session reported them as 8,260 partially annotated drivers. The
models carry the same wires in their pin capacitance and arcs, as does the
three-tile harness, whose SPEF writes a net of zero length between tiles.
Every path from one tile to the next was too fast in the flat view, by
about 12 ps at SS, which took the job, result and control groups between
tiles to +4 to +6.5 ps and the scan groups over the limit.

The worst group is the hold of ``g_row[1].g_col[5]`` ``scan_out`` into
``g_row[1].g_col[6]``. The path starts at the lockup latch
``scan_lockup_0`` (``DLLx3_ASAP7_75t_SL``), which opens on the falling
edge at 471.5 ps, and ends at the ``SI`` pin of ``u_west/job_q[63]``
(``SDFHx1_ASAP7_75t_L``) on the rising edge at 0, through
``scan_out_buffer_0`` and the hold buffer ``hold7149`` of the next tile.
The flat path before and after the change:

.. code-block:: text

   before  4    0.37    8.07   15.94 1079.34 ^ g_row[1].g_col[5].u_lane_tile/scan_out_buffer_0/Y (BUFx3_ASAP7_75t_SL)
                        8.07    0.00 1079.34 ^ g_row[1].g_col[6].u_lane_tile/hold7149/A (BUFx2_ASAP7_75t_R)
           1    3.37   31.15   30.29 1109.62 ^ g_row[1].g_col[6].u_lane_tile/hold7149/Y (BUFx2_ASAP7_75t_R)
   after   1    4.12   20.48   20.83 1084.23 ^ g_row[1].g_col[5].u_lane_tile/scan_out_buffer_0/Y (BUFx3_ASAP7_75t_SL)
                       22.03    2.81 1087.04 ^ g_row[1].g_col[6].u_lane_tile/hold7149/A (BUFx2_ASAP7_75t_R)
           1    3.37   31.25   35.02 1122.06 ^ g_row[1].g_col[6].u_lane_tile/hold7149/Y (BUFx2_ASAP7_75t_R)

The difference on this path, model less flat, from path reports of both
views at SS (exploratory sessions with the same inputs as the comparison):

.. list-table::
   :header-rows: 1

   * - Term
     - ps
   * - Flat reference: port buffer loaded by 0.37 fF instead of 4.12 fF (the receiving tile's 3.5 fF port wire and its pin)
     - +4.9
   * - Flat reference: the receiving tile's port wire, 0 instead of 2.8 ps
     - +2.8
   * - Flat reference: hold buffer driven by an 8.1 ps edge instead of 22.0 ps
     - +4.7
   * - Launching tile's clock: the top's last tree buffer drives the model pin's lumped 13.6 fF 0.9 ps later than the tile's clock wire
     - +0.9
   * - Launching tile from that buffer to its port: model 13.9 ps of wire and 234.1 ps on the early arc, flat 245.6 ps
     - +2.4
   * - Capturing tile's clock: 414.4 ps at the model pin, 417.1 ps flat at the tile's first buffer
     - +2.7
   * - Capturing tile's hold check from its clock pin: model 141.2 ps, flat 138.7 ps (clock latency 184.5 ps, hold -6.4 ps, input path 39.4 ps)
     - -2.5
   * - Total (flat hold slack 553.3 ps, model 569.2 ps)
     - +15.9

The terms that the models were suspected of are small:

- Clock arrival. The latch's early clock arrival is 170.2 ps behind its
  tile's first clock buffer and the capturing register's late arrival
  184.5 ps, against the mean latency of 170.1 ps. Each arc and check carries
  its own register's latency, so the mean does not enter the slack.
- Clock pin transition. The launching pin falls in 56.4 ps and the
  capturing pin rises in 65.4 ps (60.9 and 74.4 ps at the tiles' first
  buffers). Timed alone at SS without derates, the latch's clock moves by
  11.7 ps from a 5 ps to a 56.4 ps edge, and the table's mean fall shift
  by 11.2 ps, so the table is 0.5 ps early.
- Derates. Both views take 0.95 on every early delay. The twin is written
  without derates and derated at the top (246.4 ps at 56.4 ps and 4.26 fF,
  234.1 ps derated).
- Early against late. The hold launches on the early twin. The late arc
  would read 11.5 ps later at the same point, before the derate.
- Shift mode. The comparison reads the functional constraints, in which
  ``scan_en_in`` is held at 0 on every tile. The scan flops' ``SI`` checks
  stay timed, half a period after the latch opens, so the slack is about
  550 ps. The shift mode constraints were not timed flat.

Fix
~~~

After the stitch of the nets that the top's SPEF has, the flat session
finds every net between tile pins that it did not stitch and that has one
driving tile and at least one load. It writes each as a net of the top with
a resistor of 0.001 from the driver to each load, and stitches and reads
them as it does the others. On top-e01 that is 8,260 nets. The 606 tile
outputs that the top leaves open are left as they are, and no other net
was found. The harness has no such
net, since its SPEF holds every net between tiles, and stitches none.

Before and after
~~~~~~~~~~~~~~~~

Model less flat on top-e01 in ps, over the worst path of every pin group,
with the same slow and fast models in both runs. "Before" is the flat reference of the main
build's ``make flat-timing``, "after" the flat session with this change.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS before
     - SS after
     - FF before
     - FF after
   * - setup, all groups
     - -5.8 to +1.9
     - -5.8 to +1.9
     - -1.1 to +2.0
     - +0.3 to +2.0
   * - hold, scan groups
     - +0.5 to +15.9
     - +0.5 to +3.5
     - +0.4 to +9.8
     - +0.4 to +2.5
   * - hold, job, result and control groups
     - +0.8 to +6.5
     - +0.8 to +2.7
     - +0.5 to +3.9
     - +0.5 to +1.8
   * - groups over 10 ps (of 122)
     - 28
     - 0
     - 0
     - 0

The model sessions reported:

.. code-block:: text

   SS: Flat timing: model less flat, largest: setup -5.8 ps at g_row[0].g_col[0].u_lane_tile job_in, hold +3.5 ps at g_row[1].g_col[6].u_lane_tile scan_out (77 s)
   SS: Flat timing: PASS, 122 pin groups within 10.0 ps, 6 untimed in both (77 s)
   FF: Flat timing: model less flat, largest: setup +2.0 ps at g_row[0].g_col[7].u_lane_tile scan_out, hold +2.5 ps at g_row[0].g_col[0].u_lane_tile scan_out (53 s)
   FF: Flat timing: PASS, 122 pin groups within 10.0 ps, 6 untimed in both (53 s)

With the new FF reference, the slow model timed at FF (as in
``make flat-timing-bad``) was rejected, and ``scripts/expect_reject.sh``
passed it on the comparison's own verdict:

.. code-block:: text

   Flat timing: FAIL, 122 of 122 pin groups differ by more than 10.0 ps or are timed in one view only, 6 untimed in both (56 s)
   expect_reject: PASS, the check rejected the bad input (status 1)

``scripts/tile_flat_timing.sh`` on the same tile and views still passed
at both corners, with the figures of tile-ft02 (SS setup +1.3 and hold
+3.0 ps, FF +1.2 and +2.2 ps), and its sessions stitched no net between
abutting tiles:

.. code-block:: text

   Flat timing: 0 nets between abutting tiles stitched, 0 open tile outputs and 0 other nets without top parasitics left as they are (34 s)
   Tile flat timing: PASS at SS FF (133 s)

The figures on top-e01 come from the script before a last change to the
wording of its stitch message and to the case of no net between abutting
tiles, which the harness run above took. The flat sessions on top-e01 took
13 minutes at SS and 17 minutes at FF
on two and one threads. The inputs were copies of top-e01's routed netlist, sign-off's
parasitics of top-e01 and of the tile, and the tile's sign-off netlist.

Not run or not checked
----------------------

- ``make flat-timing`` was not run as a target on top-e01. Its sessions
  were run by hand with the same script and inputs (tile-ft03).
- The remaining +2.4 ps on the launching tile's arc was not broken down.
  The models are written from the flow's own parasitics of the tile and
  the flat view reads sign-off's, which was not compared.
- The views of the top (``make tiler-views``) use the same script and were
  not written with it.
- The tables' axes stop at 160 ps of clock or input transition, and a
  slower edge is extrapolated.
- The input transition axis takes the change of each input's worst slack
  at every transition, which follows its worst register alone.
- ``scan_en_in`` into ``scan_en_out`` keeps its single late arc. It is held
  at 0 in the functional mode and timed at 10 ns in the shift mode.
- The typical view was written but the harness was not timed at TT.
- The early twin relies on OpenSTA reading a timing group with ``sdf_cond``
  and no ``when`` as an arc of its own. The sign-off command and the flow
  read the views with OpenSTA, and no other reader was tried.
- ``make tile-views`` took about 16 minutes for the three corners (SS
  8, TT 3, FF 4), with a top clock tree step running on the same machine.
  The views took 71 s in the last ``make signoff``.
