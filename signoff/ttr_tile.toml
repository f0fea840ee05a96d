include = ["signoff/ttr_tile.limits.toml", "signoff/ttr_tile.common.toml"]

[files]
synth = "build/ttr_tile/1_synth.v"
def = "build/ttr_tile/10_final.def"
gds = "build/ttr_tile/10_final.gds"
