# Lane tile modes and port budgets

# Functional mode, with scan_en_in held low by the SDC when signoff reads it
[[mode]]
name = "func"
sdc = ["constraints/lane_tile_func.sdc"]

# Scan shift at 100 MHz, scan_en_in held high
[[mode]]
name = "shift"
sdc = ["constraints/lane_tile_shift.sdc"]

# Chains in function. East registers clock about 20 ps after the tile mean and west registers about
# at it. Each side of a hop between abutting tiles gets half of 943 - 28 - 40 ps.
[[timing.port]]
name = "job_*"
modes = ["func"]
input_ns = [0.020, 0.457]
output_ns = [0.0, 0.457]

[[timing.port]]
name = "res_*"
modes = ["func"]
input_ns = [0.020, 0.457]
output_ns = [0.0, 0.457]

[[timing.port]]
name = "ctl_*"
modes = ["func"]
input_ns = [0.020, 0.457]
output_ns = [0.0, 0.457]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.020, 0.615]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.300]

# Scan enable passes through the tile: arrival, passage and departure get a third each
[[timing.port]]
name = "scan_en_*"
modes = ["func"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]

# The same shares of the 10 ns shift period
[[timing.port]]
name = "job_*"
modes = ["shift"]
input_ns = [0.020, 4.966]
output_ns = [0.0, 4.966]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.020, 4.966]
output_ns = [0.0, 4.966]

[[timing.port]]
name = "ctl_*"
modes = ["shift"]
input_ns = [0.020, 4.966]
output_ns = [0.0, 4.966]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.020, 5.144]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.828]

[[timing.port]]
name = "scan_en_*"
modes = ["shift"]
input_ns = [0.0, 3.324]
output_ns = [0.0, 3.324]

# The clock pin is driven by a leaf of the top's tile tree, a BUFx12f, and is budgeted with a BUFx8
[[timing.port]]
name = "clk"
driver = "BUFx8_ASAP7_75t_R"

# Every other port: the driver and load of the neighbouring tile
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4
