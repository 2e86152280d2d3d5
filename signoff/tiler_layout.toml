# Shetland-TLR top layout, scan, crossings and hand-off files

[files]
synth = "build/flow/tiler/results/asap7/tiler/base/1_2_yosys.v"
odb = "build/flow/tiler/results/asap7/tiler/base/6_final.odb"
gds = "build/flow/tiler/results/asap7/tiler/base/6_final.gds"

# Scan is swapped in at the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and the top's own chains are added by the flow after synthesis"

# Both resets enter through two-flop synchronizers in their own clock's tree
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "rst_axi_n"]
modes = ["func"]
reason = "asynchronous reset inputs from outside the block"
