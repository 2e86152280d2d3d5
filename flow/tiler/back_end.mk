# Shetland-TLR top clock tree, routing and finishing settings

# Clock tree
# The tile tree is built by script and the tree builder makes only the register
# tree. Repair waits until the register tree is delayed to meet the tile flops.
export CONSTRAINTS_SDC  = $(SDC_FILE)
export PRE_CTS_TCL      = $(TILER_ROOT)/flow/tiler/clock_tree.tcl
export CTS_CLOCK_LAYER  = M5
export TILE_TREE_BUFFER = BUFx12f_ASAP7_75t_L
export TILE_TREE_SPACING = 100
export CTS_BUF_LIST     = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export REGISTER_DELAY_BUFFER = BUFx4_ASAP7_75t_R
export REGISTER_TREE_CAP_PS = 400
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL     = $(TILER_ROOT)/flow/tiler/post_cts.tcl

# Final report
# The platform gives M8 and M9 no resistance, which stops the drop analysis.
export PRE_FINAL_REPORT_TCL = $(TILER_ROOT)/flow/tiler/final_rc.tcl
