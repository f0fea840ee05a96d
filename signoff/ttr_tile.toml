include = ["signoff/ttr_tile.limits.toml", "signoff/ttr_tile.common.toml"]

[files]
synth = "build/ttr_tile/1_synth.v"
def = "build/ttr_tile/10_final.def"
gds = "build/ttr_tile/10_final.gds"

# the committed table of spare cells is the one that the routed tile gives
[[rebuilt]]
committed = "doc/spares/ttr_tile_spares.csv"
built = "build/ttr_tile/views/ttr_tile_spares.csv"
