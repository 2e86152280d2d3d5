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

# Inputs and outputs that the interface specification leaves unused
# Address bits 1:0 are ignored: every register is a whole 32-bit word.
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "the interface specification ignores address bits 1:0, since every register is a whole word"

# The scissor registers hold 12-bit fields at bits 11:0 and 27:16; bits 15:12 and 31:28 are not stored.
[[allow]]
what = "unread_input"
names = [
  "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[28]",
  "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]"
]
reason = "the scissor registers' fields are bits 11:0 and 27:16, so write data bits 15:12 and 31:28 are not stored"

# Bits 383:334 of the setup record are reserved.
[[allow]]
what = "unread_input"
names = [
  "in_data[334]", "in_data[335]", "in_data[336]", "in_data[337]", "in_data[338]", "in_data[339]",
  "in_data[340]", "in_data[341]", "in_data[342]", "in_data[343]", "in_data[344]", "in_data[345]",
  "in_data[346]", "in_data[347]", "in_data[348]", "in_data[349]", "in_data[350]", "in_data[351]",
  "in_data[352]", "in_data[353]", "in_data[354]", "in_data[355]", "in_data[356]", "in_data[357]",
  "in_data[358]", "in_data[359]", "in_data[360]", "in_data[361]", "in_data[362]", "in_data[363]",
  "in_data[364]", "in_data[365]", "in_data[366]", "in_data[367]", "in_data[368]", "in_data[369]",
  "in_data[370]", "in_data[371]", "in_data[372]", "in_data[373]", "in_data[374]", "in_data[375]",
  "in_data[376]", "in_data[377]", "in_data[378]", "in_data[379]", "in_data[380]", "in_data[381]",
  "in_data[382]", "in_data[383]"
]
reason = "bits 383:334 of the setup record are reserved in the interface specification"

# The responses are OKAY (2'b00) or SLVERR (2'b10), so bit 0 is always low.
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the block answers OKAY or SLVERR only, whose low response bit is zero"
