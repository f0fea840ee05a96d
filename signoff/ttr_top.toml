include = "signoff/ttr_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ttr_top/1_synth.v"
def = "build/ttr_top/7_placed.def"

[[mode]]
name = "func"
sdc = ["constraints/ttr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ttr_top_shift.sdc"]

# the kit ships only an empty stub for this macro
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

# the hardened tile, by its own views
[[macro]]
name = "ttr_tile"
lef = "build/ttr_tile/views/ttr_tile.lef"
lib = { slow = "build/ttr_tile/views/ttr_tile_ss.lib", typical = "build/ttr_tile/views/ttr_tile_tt.lib", fast = "build/ttr_tile/views/ttr_tile_ff.lib" }

# chains are stitched after placement
[[inserted]]
ports = ["scan_en", "scan_in*", "scan_out*"]
hold = { scan_en = 0 }
reason = "scan chains are stitched by location after global placement, with each chain output ANDed with scan_en"
