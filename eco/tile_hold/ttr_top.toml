include = ["signoff/ttr_top.limits.toml", "signoff/ttr_top.common.toml"]
name = "ttr_top-eco-tile_hold"

# The top's own layout of the base, copied, with the tile ECO's GDS merged in
[files]
synth = "build/ttr_top/1_synth.v"
def = "build/eco/tile_hold/chip/ttr_top.def"
gds = "build/eco/tile_hold/chip/ttr_top.gds"

# the tile after its ECO, by its own views
[[macro]]
name = "ttr_tile"
lef = "build/eco/tile_hold/ttr_tile/views/ttr_tile.lef"
gds = "build/eco/tile_hold/ttr_tile/views/ttr_tile.gds"
lib = { slow = "build/eco/tile_hold/ttr_tile/views/ttr_tile_ss.lib", typical = "build/eco/tile_hold/ttr_tile/views/ttr_tile_tt.lib", fast = "build/eco/tile_hold/ttr_tile/views/ttr_tile_ff.lib" }

# The top itself does not change: its netlist, cells, wires, pins and outline
# are those of the base
[frozen]
start = "build/ttr_top/10_final.def"
keep = ["netlist", "base_layers", "pins", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
reason = "a tile ECO reaches the top through the tile's views alone"
