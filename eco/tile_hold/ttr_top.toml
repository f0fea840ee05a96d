include = ["signoff/ttr_top.limits.toml", "signoff/ttr_top.common.toml"]
name = "ttr_top-eco-tile_hold"

# The top's own layout of the base, with the tile ECO's GDS merged in. The
# top does not change, so this configuration has no [frozen] table: its DEF
# is the base's file itself, which sign-off refuses to compare with itself
# ("frozen.start is the final layout itself").
[files]
synth = "build/ttr_top/1_synth.v"
def = "build/ttr_top/10_final.def"
gds = "build/eco/tile_hold/chip/ttr_top.gds"

# the tile after its ECO, by its own views
[[macro]]
name = "ttr_tile"
lef = "build/eco/tile_hold/ttr_tile/views/ttr_tile.lef"
gds = "build/eco/tile_hold/ttr_tile/views/ttr_tile.gds"
lib = { slow = "build/eco/tile_hold/ttr_tile/views/ttr_tile_ss.lib", typical = "build/eco/tile_hold/ttr_tile/views/ttr_tile_tt.lib", fast = "build/eco/tile_hold/ttr_tile/views/ttr_tile_ff.lib" }
