# Shetland-TLR top level
include = ["signoff/tiler.limits.toml", "signoff/tiler_timing.toml", "signoff/tiler_layout.toml", "signoff/tiler_coverage.toml"]
design = "design.json"
# The layout is read flat with its 16 tiles, about 600,000 cells, so every tool gets four times its time-out.
patience = 4

# Mask and tag banks, with the behavioural models of the RTL
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/models/fakeram7_64x28.sv"]

# Setup store, the kit's own model
[[macro]]
name = "fakeram_256x128"

# Hardened lane tile, views written by the tile flow
[[macro]]
name = "lane_tile"
lef = "build/views/lane_tile.lef"
gds = "build/views/lane_tile.gds"
lib = { slow = "build/views/lane_tile_slow.lib", typical = "build/views/lane_tile_typical.lib", fast = "build/views/lane_tile_fast.lib" }
