include = ["signoff/ttr_tile.limits.toml", "signoff/ttr_tile.common.toml"]
name = "ttr_tile-eco-tile_hold"

[files]
synth = "build/ttr_tile/1_synth.v"
def = "build/eco/tile_hold/ttr_tile/10_final.def"
gds = "build/eco/tile_hold/ttr_tile/10_final.gds"

# A change in metal alone: every cell of the base layout, fill included,
# stays where it is, and so do the pins and the outline
[frozen]
start = "build/ttr_tile/10_final.def"
keep = ["base_layers", "pins", "outline"]
reason = "the hold ECO connects a spare delay cell of the base layout by wires alone"
