# Shetland-TLR top: timing modes and the bars that the constraints set

# Functional mode, which the flow also uses
[[mode]]
name = "func"
sdc = ["constraints/tiler_func.sdc"]

# Scan shift at 100 MHz, with scan_en held high
[[mode]]
name = "shift"
sdc = ["constraints/tiler_shift.sdc"]

# The reset bounds are one period of each synchronizer's clock, the longest being axi_clk
[timing]
max_delay_ns = 1.886

# Scan ports in functional mode: the intake edge's budget for scan_en and scan_in, and for
# scan_out what a tile's scan output budget leaves, since the tile rows' chains end on a
# lockup latch that opens on the falling edge
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.300]
