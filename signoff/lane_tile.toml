# Shetland-TLR lane tile
include = ["signoff/lane_tile.limits.toml", "signoff/lane_tile_timing.toml", "signoff/lane_tile_layout.toml"]
design = "designs/lane_tile.json"

# Models of the top's SRAMs, for the top bench that tests the tile in place
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x128"
