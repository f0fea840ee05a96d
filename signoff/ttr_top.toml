include = ["signoff/ttr_top.limits.toml", "signoff/ttr_top.common.toml"]

[files]
synth = "build/ttr_top/1_synth.v"
def = "build/ttr_top/10_final.def"
gds = "build/ttr_top/10_final.gds"

# the hardened tile, by its own views
[[macro]]
name = "ttr_tile"
lef = "build/ttr_tile/views/ttr_tile.lef"
gds = "build/ttr_tile/views/ttr_tile.gds"
lib = { slow = "build/ttr_tile/views/ttr_tile_ss.lib", typical = "build/ttr_tile/views/ttr_tile_tt.lib", fast = "build/ttr_tile/views/ttr_tile_ff.lib" }

# the committed table of spare cells is the one that the routed top gives
[[rebuilt]]
committed = "doc/spares/ttr_top_spares.csv"
built = "build/ttr_top/views/ttr_top_spares.csv"
