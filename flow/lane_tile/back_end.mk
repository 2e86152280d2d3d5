# Lane tile clock tree, routing and finishing settings

# Clock tree
# The tree is built without repair, because the port budgets count from its mean
# arrival and the constraints must be read again once it stands.
export PRE_CTS_TCL      = $(PROJECT_ROOT)/flow/scripts/pre_cts.tcl
export CTS_CLOCK_LAYER  = M5
export CTS_BUF_LIST     = BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
export EDGE_DELAY_BUFFER = BUFx2_ASAP7_75t_SL
export EDGE_DELAY_BUFFER_LARGE = BUFx4_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_SNAPSHOTS    = 1
export POST_CTS_TCL     = $(PROJECT_ROOT)/flow/lane_tile/post_cts.tcl
