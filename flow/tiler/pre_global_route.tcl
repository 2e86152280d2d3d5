# Shetland-TLR top: before global routing

# Redraw the upper tile row's clock branch
source $::env(PROJECT_ROOT)/flow/tiler/row1_branch.tcl

# Give M6 more of its tracks
# The intake's inputs enter the west edge on M6, and with their hold buffers beside them two
# gcells there overflowed on M6 by one track each (top-d01), while M6 carried 5% of the
# demand overall. The platform reserves a quarter of every layer's tracks; M6 keeps 15%.
set_global_routing_layer_adjustment M6 0.15
