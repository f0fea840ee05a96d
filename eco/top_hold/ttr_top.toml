include = ["signoff/ttr_top.limits.toml", "signoff/ttr_top.common.toml"]
name = "ttr_top-eco-top_hold"

[files]
synth = "build/ttr_top/1_synth.v"
def = "build/eco/top_hold/ttr_top/10_final.def"
gds = "build/eco/top_hold/ttr_top/10_final.gds"

# the hardened tile, by its own views
[[macro]]
name = "ttr_tile"
lef = "build/ttr_tile/views/ttr_tile.lef"
gds = "build/ttr_tile/views/ttr_tile.gds"
lib = { slow = "build/ttr_tile/views/ttr_tile_ss.lib", typical = "build/ttr_tile/views/ttr_tile_tt.lib", fast = "build/ttr_tile/views/ttr_tile_ff.lib" }

# A change in metal alone: every cell of the base layout, fill included,
# stays where it is, and so do the pins and the outline
[frozen]
start = "build/ttr_top/10_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "the hold ECO connects spare delay cells of the base layout by wires alone"
