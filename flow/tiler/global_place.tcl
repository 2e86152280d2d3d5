# Shetland-TLR top after global placement

source $::env(PROJECT_ROOT)/flow/tiler/supplies.tcl
source $::env(PROJECT_ROOT)/flow/scripts/scan_stitch.tcl

# Connect the chain output buffers
global_connect
