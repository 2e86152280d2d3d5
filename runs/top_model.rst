Top level: the Liberty views against the top's own timing (top-m01, top-m02)
============================================================================

The top's Liberty views (``tiler_slow.lib``, ``tiler_typical.lib`` and
``tiler_fast.lib``) are written from the routed top by
``flow/scripts/write_views.tcl``, and ``make tiler-model-check`` times each
of them in a wrapper against the top's own timing, port group by port group.
On top-e03 (top-m01, the views and read-back of the main build's
``make signoff`` from commit ``ea00f02``) the views had no arc at any of the
17 AXI port groups, and at SS the model's setup slack stood above the top's
own by 0.0 to 7.4 ps at ``in_valid`` and ``in_data``, 36.8 ps at
``out_ready``, 56.7 to 70.3 ps at ``clk_phase``, ``in_ready``, ``out_valid``
and ``out_data``, and 120.3 ps at ``scan_en``. Both runs below use top-e03's
``6_final`` database and SPEF, top-m02 on copies in a build folder of its
own.

Where the difference came from
------------------------------

The worst output group is ``in_ready`` (+70.3 ps at SS), launched by
``u_core_reset_sync/port_enable``. ``out_valid`` (+60.3 ps, launched by
``u_drain/port_enable_east``) is a single port with a short data path. The
difference, model less own setup slack, is accounted for below from path
reports of the top at SS with and without the derates and the driving
cells, and of the model in its wrapper (exploratory sessions, not sign-off
results).

.. list-table::
   :header-rows: 1

   * - Term
     - ``in_ready`` (ps)
     - ``out_valid`` (ps)
   * - Late derate, 5% of the model's arcs of 1057.8 and 816.4 ps. The
       wrapper carried none of the constraints' derates, where the top's own
       timing derates its clock path (27.4 and 28.5 ps) and its data path
       (25.5 and 12.4 ps). The model's clock-to-output arcs are written
       without derates, as the tile's are, for the level that reads them to
       derate.
     - +52.89
     - +40.82
   * - The delay of ``BUFx2_ASAP7_75t_R`` driving ``clk`` in the top's own
       session, which ``set_drive 0`` had not replaced
     - +9.78
     - +9.78
   * - The same driver's 24.7 ps transition into ``clock_port_buffer``,
       carried down the tree to the launching register
     - +7.26
     - +7.26
   * - The 4 fF load and the ideal clock edge. The model adds the load to its
       output buffer as a lumped load (12.8 ps at ``out_valid``), where the top
       sees it behind the port wire (15.1 ps), and reads its clock table below
       its first index of 5 ps.
     - +0.35
     - +2.46
   * - Each register's own clock arrival against the mean. Every arc carries
       its own register's latency (547.5 and 570.0 ps without derates), and
       only the shift over the clock transition is the registers' mean.
     - 0
     - 0
   * - Clock reconvergence. Launch and capture part at the clock port in both
       sessions.
     - 0
     - 0
   * - Reference of the output delays. Both sessions count the budget from
       the clock edge at the ``clk`` port.
     - 0
     - 0
   * - Total, against +70.3 and +60.3 ps in the read-back
     - +70.28
     - +60.32

The input groups had the same driving cells in the top's own session. The
top's own setup slack at ``out_ready`` and ``scan_en`` rose by 36.9 and
120.4 ps once they were left out, which is the whole of those two
differences. With both sessions alike the model was within 2.5 ps of the
top at the ten groups that it timed other than the resets.

Why the AXI ports had no arc
----------------------------

The AXI registers run on ``axi_clk``, which the constraints create on the
output of the divider's clock gate (``u_clock_div/u_clock_gate/u_icg/GCLK``).
``write_timing_model`` writes an arc only where a clock's own pin is a port
of the block, so it wrote none for ``axi_clk``. The top's own session also
counted the AXI budgets from that gate output. It set the source latency of
every clock to zero, ``axi_clk``'s too, so the path from the ``clk`` port to
the gate (252.7 ps late at SS) stood in neither the launch nor the
capture.

The fix
-------

``scripts/model_check.tcl`` now times both sessions alike.

- The wrapper keeps the constraints' derates (``set_timing_derate -early
  0.95``, ``-late 1.05``).
- The top's own session reads the constraints without their driving cells,
  as the views do.
- A generated clock whose source is a port is defined on that port in both
  sessions, with its own edges (``-edges {1 2 5}``) and false paths to and
  from its master. Its registers still see it through the clock gate and
  tree that make it, so the AXI budgets count from the ``clk`` edge at the
  port, as the model's arcs do.

``flow/scripts/write_views.tcl`` needs one change for the AXI arcs. It
deletes a generated clock that has no port before it measures the margins
and again before ``write_timing_model``, so that ``clk`` reaches the AXI
registers through the divider's gate and tree with the same latency, and
every arc relates to the ``clk`` pin. The second read of the constraints
leaves the port delays out as well, because OpenSTA crashes after a clock
that an input delay with a reference pin names is deleted (seen once in a
trial session). ``write_timing_model`` sets the port delays aside in any
case. The change was run from a copy in the build folder and is not yet in
the flow:

.. code-block:: tcl

   proc remove_inner_clocks {} {
     foreach clock [all_clocks] {
       set sources [lmap source [get_property $clock sources] { get_full_name $source }]
       if { [get_property $clock is_generated] && [llength [get_ports -quiet $sources]] == 0 } {
         puts "Views: [get_name $clock] timed from its master's port"
         delete_generated_clock $clock
       }
     }
   }

It is called after the first ``read_sdc`` and after the second, which now
stubs ``set_input_delay``, ``set_output_delay`` and ``set_driving_cell``
alike. The lane tile has no generated clock, and its three Liberty views,
insertion files, LEF and pin order written with the change are byte for byte
those of the main build. The top's views now carry 1,608 derated checks
(1,428 before), 342 early clock-to-output arcs (303) and 2 checks kept as
written (1). The mean register latency that the script writes beside the
top's results moves from 553.8 to 558.7 ps at SS, since the AXI registers
now count from the ``clk`` port and not from the gate.

Before and after
----------------

top-m02 is this branch's ``make tiler-model-check`` on the top's views
written with the change. Its log at SS reads:

.. code-block:: text

   Model check: axi_clk defined on the port of clk (7 s)
   Model check: 29 port groups timed, clock ports clk (41 s)
   Model check: PASS, 29 port groups compared (1 s)

Model less own slack in ps, setup / hold, at each port group:

.. list-table::
   :header-rows: 1

   * - Group
     - SS, top-m01
     - SS, top-m02
     - FF, top-m01
     - FF, top-m02
   * - ``clk_phase`` (output)
     - +56.7 / +24.4
     - +0.3 / -0.2
     - +33.3 / +18.1
     - +0.1 / -0.1
   * - ``in_data`` (input)
     - +7.4 / +6.2
     - -0.1 / +0.1
     - +2.1 / +0.5
     - 0.0 / -0.1
   * - ``in_ready`` (output)
     - +70.3 / +27.0
     - +0.3 / -0.3
     - +40.1 / +19.6
     - +0.2 / -0.2
   * - ``in_valid`` (input)
     - 0.0 / +6.6
     - -0.1 / +0.1
     - -0.8 / +3.6
     - -0.1 / 0.0
   * - ``out_data`` (output)
     - +64.3 / +22.7
     - +0.9 / -0.2
     - +35.9 / +16.4
     - +0.7 / -0.2
   * - ``out_ready`` (input)
     - +36.8 / -27.2
     - -0.1 / +0.1
     - +15.8 / -11.7
     - +0.1 / -0.2
   * - ``out_valid`` (output)
     - +60.3 / +23.5
     - +2.5 / -1.8
     - +35.7 / +16.1
     - +2.1 / -1.8
   * - ``rst_axi_n`` (input)
     - +66.4 / -
     - +352.8 / -
     - +32.2 / -
     - +228.6 / -
   * - ``rst_n`` (input)
     - +637.0 / -
     - +630.2 / -
     - +443.1 / -
     - +440.2 / -
   * - ``scan_en`` (input)
     - +120.3 / +12.2
     - -0.1 / -0.1
     - +78.3 / +5.5
     - +0.1 / -0.1
   * - ``scan_in`` (input)
     - +3.9 / -16.2
     - -0.1 / +0.1
     - +0.6 / +4.4
     - +0.1 / +0.1
   * - ``scan_out`` (output)
     - +50.6 / +27.4
     - +0.5 / -1.0
     - +32.4 / +18.8
     - +0.3 / -0.6
   * - ``axi_araddr`` (input)
     - no arc
     - 0.0 / 0.0
     - no arc
     - +0.3 / -0.1
   * - ``axi_arready`` (output)
     - no arc
     - +0.2 / -0.2
     - no arc
     - 0.0 / 0.0
   * - ``axi_arvalid`` (input)
     - no arc
     - 0.0 / +0.1
     - no arc
     - +0.1 / 0.0
   * - ``axi_awaddr`` (input)
     - no arc
     - -0.1 / 0.0
     - no arc
     - +0.1 / -0.1
   * - ``axi_awready`` (output)
     - no arc
     - +0.3 / -0.3
     - no arc
     - 0.0 / -0.1
   * - ``axi_awvalid`` (input)
     - no arc
     - -0.2 / 0.0
     - no arc
     - 0.0 / -0.1
   * - ``axi_bready`` (input)
     - no arc
     - -0.2 / +0.1
     - no arc
     - 0.0 / -0.2
   * - ``axi_bresp`` (output)
     - no arc
     - +0.4 / -0.4
     - no arc
     - +0.1 / -0.2
   * - ``axi_bvalid`` (output)
     - no arc
     - +0.4 / -0.4
     - no arc
     - +0.1 / -0.1
   * - ``axi_rdata`` (output)
     - no arc
     - +1.0 / -1.0
     - no arc
     - +0.7 / -0.5
   * - ``axi_rready`` (input)
     - no arc
     - -0.2 / +0.1
     - no arc
     - 0.0 / -0.1
   * - ``axi_rresp`` (output)
     - no arc
     - +1.1 / -0.8
     - no arc
     - +0.7 / -0.6
   * - ``axi_rvalid`` (output)
     - no arc
     - +0.3 / -0.2
     - no arc
     - 0.0 / 0.0
   * - ``axi_wdata`` (input)
     - no arc
     - -0.1 / 0.0
     - no arc
     - 0.0 / -0.2
   * - ``axi_wready`` (output)
     - no arc
     - +0.3 / -0.3
     - no arc
     - 0.0 / 0.0
   * - ``axi_wstrb`` (input)
     - no arc
     - -0.1 / 0.0
     - no arc
     - 0.0 / -0.2
   * - ``axi_wvalid`` (input)
     - no arc
     - -0.1 / 0.0
     - no arc
     - 0.0 / -0.1

TT passes too, with every group but the two resets within 2.0 ps. With the
new check and the old views the same 12 groups read as in top-m02 at SS and
FF, and the 17 AXI groups fail with no path in the model, so the views
change adds the AXI arcs and moves no other group. The tile's ``make tile-model-check`` on the
main build's tile views falls from up to +21.2 ps (``job_out`` setup at SS) to
within 3.6 ps at every group and corner (``scan_en_out`` hold at SS).

Commands
--------

All ran in this branch's checkout with its own build folder. The databases
are copies of the main build's results, and the tile's Liberty views are
read from the main build.

.. code-block:: text

   make -f $FLOW_HOME/Makefile <the top's or the tile's settings as in make tiler-views and make tile-views> \
     run RUN_SCRIPT=<copy of write_views.tcl> VIEW_CORNER=<slow, typical, fast> VIEW_SOURCE=6_final
   make tiler-model-check NUM_CORES=2 TILE_VIEWS=<main build>/views
   make tile-model-check NUM_CORES=1 TILE_VIEWS=<main build>/views
   scripts/expect_reject.sh '^FAIL  out_data: no path in the model$' make tiler-model-check-bad
   make tile-model-check-bad TILE_VIEWS=<main build>/views

Both bad inputs are still rejected (``FAIL  out_data: no path in the model``
and ``FAIL  res_out: no path in the model``).

What remains
------------

- The two resets. ``rst_n`` and ``rst_axi_n`` are bounded by
  ``set_max_delay -ignore_clock_latency`` to their synchronizers' first
  stage, which a Liberty check can't express. The model's setup check
  includes the stage's clock latency, so the model reads +630.2 and
  +352.8 ps above the top at SS (+440.2 and +228.6 ps at FF). ``rst_axi_n``
  had no arc before. The check sets no limit on the difference.
- The model relates the AXI arcs to ``clk``. A level that reads it must time
  the AXI ports against a clock of ``axi_clk``'s edges on the model's
  ``clk`` pin, or as two-cycle paths of ``clk``. The integration notes do
  not say so yet.
- The views change is not in ``flow/scripts/write_views.tcl``, and
  ``make tiler-views`` has not run with it. The netlist, SPEF and SDC views
  were not written again.
- The models were not compared with flat timing at a level above the top.
