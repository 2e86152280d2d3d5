# Shetland-TLR top clock tree, routing and finishing settings

# Clock tree
# The tile tree is built by script and the tree builder makes only the register
# trees. Repair waits until those are delayed to meet the tile flops.
export CONSTRAINTS_SDC  = $(SDC_FILE)
export PRE_CTS_TCL      = $(TILER_ROOT)/flow/tiler/clock_tree.tcl
export CTS_CLOCK_LAYER  = M5
export TILE_TREE_BUFFER = BUFx16f_ASAP7_75t_L
# Trunk stages on M6 with double spacing. A chain of this buffer at SS (OpenSTA, M6 at 11.9 ohm
# and 0.105 fF per um) took 0.44 ps/um at 100 um on M4's 20.3 ohm, and on M6 0.37 ps/um at
# 100 um, 0.33 at 150 and 0.32 at 200, with a slew of 79 ps at 200 um (exploratory).
export TILE_TREE_SPACING = 180
# Clock wire estimate, per um, horizontal and vertical
# Taken from top-e01's routed tree in the flow's extraction: its horizontal stages ran on M6 at
# 12.8 to 14.3 ohm and 0.108 to 0.127 fF per um with vias and coupling, its vertical runs on M5
# at 19.7 to 21.0 ohm and 0.099 to 0.121 fF. The single M6 figure used before (11.9 ohm, 0.105
# fF) put the east strip's roots, whose delay stages run up and down the strip, about 100 ps
# early, and the upper tile row's west-end rise 11 to 14 ps early.
export CLOCK_WIRE_RES   = 0.0135
export CLOCK_WIRE_CAP   = 0.115
export CLOCK_WIRE_RES_V = 0.0200
export CLOCK_WIRE_CAP_V = 0.110
# Layers of every clock net that drives no register pin
export CLOCK_ROUTING_LAYERS = M6-M7
# Roots along the east strip, one for each band of its registers
export EAST_STRIP_ROOTS = 4
export EAST_PORT_ROOTS  = 3
# The east clock gates' roots, and how many trunk stages ahead of the strip net they tap
export EAST_GATED_ROOTS = 4
export EAST_GATED_TAP_BACK = 1
# A root with no more clock gates than this, each within this distance of it (um), and nothing
# else, drives them without a tree
export GATED_ROOT_DIRECT_GATES = 4
export GATED_ROOT_DIRECT_UM = 60
export EAST_CHANNEL_ROOTS = 3
# The west registers in a channel: roots along it, and the feed's rise, this far west of the
# first tile column (the upper row's trunk rises 3 um west of it)
export WEST_CHANNEL_ROOTS = 2
export WEST_FEED_INSET = 6
# Buffers tried on the earlier tile row's top nodes to match the rows
export ROW_MATCH_CELLS  = BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx8_ASAP7_75t_R
# The registers that launch into the first tile column stand this much after the tile flops,
# and those that capture from the last column this much before them. With the tile's own edge
# registers about 20 ps from the tile mean, the chain paths keep 35 ps of hold margin at SS before
# any wire; at 25 ps the two groups made 50 ps of the 91.2 ps skew at the tree step (top-e04c).
export BOUNDARY_OFFSET_PS = 15
export CTS_BUF_LIST     = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export REGISTER_DELAY_BUFFER = BUFx4_ASAP7_75t_R
# One delay buffer ahead of a root adds 28 to 37 ps at SS with the single wire estimate, and
# about 43 ps with the estimate by direction (clock_east_landing_root_0, top-e02 trials)
export REGISTER_DELAY_STEP_PS = 43
# A root stops this near its target, and its last delay buffer takes the size from this list
# that lands nearest
export REGISTER_FINE_PS = 8
export REGISTER_FINE_CELLS = BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
# The tile pins' latency at SS that the tile root is delayed to at most, 10 ps inside 395 ps
export TILE_PIN_TARGET_PS = 385
# A stage of the trunk's kind ahead of a register root, at SS, with the wire to the stage and
# back: 115 ps ahead of clock_east_port_root_0 (top-e02 trials)
export REGISTER_STAGE_PS = 115
# The same up or down the east strip, where the stage stands one spacing from its root: 154 ps
# ahead of clock_east_root_1 and 115 to 137 ps ahead of the east port roots (top-e02 trials)
export REGISTER_STRIP_STAGE_PS = 150
# The west, east and AXI register trees and the tile flops are brought to one latency, the
# latest of them, so that the many chain paths into the first tiles and out of the last ones need
# no hold buffers and the port registers at both ends stand within sign-off's port skew. At
# 150 ps early (top-c05), every job and control bit into the first tiles missed hold.
export REGISTER_EARLY_PS = 0
export TNS_END_PERCENT = 10
export HOLD_SLACK_MARGIN = 10
# The buffer that gives a scan input missing hold a net of its own (hold_repair.tcl)
export SCAN_INPUT_BUFFER = BUFx2_ASAP7_75t_R
# The AXI tree holds the divider's clock gate and the core-side registers that the AXI side
# reads. The divider's phase register drives the clk_phase port as well as the gate's enable,
# so it stays on the west tree with the other port registers (top-c08: 365 ps from their mean).
export AXI_MATCHED_REGISTERS = u_clock_div/u_clock_gate/*
# The scissor capture registers and the counter snapshot gate stand on roots of their own, each
# matched to the axi_clk registers by trunk stages.
# The latest axi_clk register's latency at the slow corner, 45 ps inside the 420 ps limit for the
# difference between the tree step's estimate and the routed tree, and the scissor and snapshot
# registers' place after the axi_clk mean. Aimed 15 ps after it, the snapshot registers stood
# 35.6 ps after it once routed, against the plan's 30 ps (top-e04c; 15.6 ps at the tree step).
export AXI_LATENCY_TARGET_PS = 375
export SCISSOR_AFTER_AXI_PS = 0
export SCISSOR_MATCHED_REGISTERS = scissor_core*
export SNAPSHOT_MATCHED_REGISTERS = u_counters/snapshot* u_counters/u_snapshot_gate/*
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SNAPSHOTS    = 1
export POST_CTS_TCL     = $(TILER_ROOT)/flow/tiler/post_cts.tcl

# Final report
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = $(TILER_ROOT)/flow/tiler/final_rc.tcl

# Global route
# Setup and hold are repaired after the tree; the global route's repair is skipped, and what
# the routed database misses is left to a scripted repair on it.
export SKIP_INCREMENTAL_REPAIR = 1

# Detailed route
# top-c08 came down to 90 violations by the sixth iteration, all at the west edge of the
# first tile column, where the stubborn-tile iterations then cleared none. The router stops
# after ten iterations and what is left stands in the sign-off report.
export DETAILED_ROUTE_END_ITERATION = 10

# Port registers (balance.tcl)
# Sign-off holds the registers on port paths within 5% of the period (47 ps) of the clock's mean
# arrival at every corner; the slow-corner session brings them within this of it.
export PORT_REGISTER_TOLERANCE_PS = 30
# A branch to more registers than this gets the stronger buffer
export PORT_BRANCH_SMALL_LOADS = 8
export PORT_BRANCH_BUFFER = BUFx12f_ASAP7_75t_L

# Shared delay spine (clock_procs.tcl)
# The spine's first stage stands this far east of the port buffer, and the spine holds at most
# this many stages.
export SPINE_OFFSET = 12
export SPINE_MAX_STAGES = 24
