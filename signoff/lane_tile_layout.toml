# Lane tile layout, scan and hand-off files

[files]
synth = "build/flow/lane_tile/results/asap7/lane_tile/base/1_2_yosys.v"
odb = "build/flow/lane_tile/results/asap7/lane_tile/base/6_final.odb"
gds = "build/flow/lane_tile/results/asap7/lane_tile/base/6_final.gds"

# Scan is swapped in at the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en_in = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# One lockup latch at each scan output, open while the clock is low
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at the scan outputs give the shift path into the next tile half a period of hold margin"
