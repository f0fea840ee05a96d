include = "signoff/ttr_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ttr_top/1_synth.v"
def = "build/ttr_top/10_final.def"
gds = "build/ttr_top/10_final.gds"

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
gds = "build/ttr_tile/views/ttr_tile.gds"
lib = { slow = "build/ttr_tile/views/ttr_tile_ss.lib", typical = "build/ttr_tile/views/ttr_tile_tt.lib", fast = "build/ttr_tile/views/ttr_tile_ff.lib" }

# chains are stitched after placement
[[inserted]]
ports = ["scan_en", "scan_in*", "scan_out*"]
hold = { scan_en = 0 }
reason = "scan chains are stitched by location after global placement, with each chain output ANDed with scan_en"

# Bump pads on M9, 16 um wide on a 50 um grid for each rail, fed at five points
# along the strap under each pad. The VDD and VSS straps lie 25 um apart and so
# do the pad rows, centred on the die. Written from the routed DEF's M9 straps by
# scripts/top_bump_sources.tcl, which also checks this list against them.
[power]
sources.VDD = [
    ["M9", 14.18, 11.19], ["M9", 14.18, 14.19], ["M9", 14.18, 17.19], ["M9", 14.18, 20.19], ["M9", 14.18, 23.19],
    ["M9", 64.18, 11.19], ["M9", 64.18, 14.19], ["M9", 64.18, 17.19], ["M9", 64.18, 20.19], ["M9", 64.18, 23.19],
    ["M9", 114.18, 11.19], ["M9", 114.18, 14.19], ["M9", 114.18, 17.19], ["M9", 114.18, 20.19], ["M9", 114.18, 23.19],
    ["M9", 14.18, 61.19], ["M9", 14.18, 64.19], ["M9", 14.18, 67.19], ["M9", 14.18, 70.19], ["M9", 14.18, 73.19],
    ["M9", 64.18, 61.19], ["M9", 64.18, 64.19], ["M9", 64.18, 67.19], ["M9", 64.18, 70.19], ["M9", 64.18, 73.19],
    ["M9", 114.18, 61.19], ["M9", 114.18, 64.19], ["M9", 114.18, 67.19], ["M9", 114.18, 70.19], ["M9", 114.18, 73.19],
    ["M9", 14.18, 111.19], ["M9", 14.18, 114.19], ["M9", 14.18, 117.19], ["M9", 14.18, 120.19], ["M9", 14.18, 123.19],
    ["M9", 64.18, 111.19], ["M9", 64.18, 114.19], ["M9", 64.18, 117.19], ["M9", 64.18, 120.19], ["M9", 64.18, 123.19],
    ["M9", 114.18, 111.19], ["M9", 114.18, 114.19], ["M9", 114.18, 117.19], ["M9", 114.18, 120.19], ["M9", 114.18, 123.19],
    ["M9", 14.18, 161.19], ["M9", 14.18, 164.19], ["M9", 14.18, 167.19], ["M9", 14.18, 170.19], ["M9", 14.18, 173.19],
    ["M9", 64.18, 161.19], ["M9", 64.18, 164.19], ["M9", 64.18, 167.19], ["M9", 64.18, 170.19], ["M9", 64.18, 173.19],
    ["M9", 114.18, 161.19], ["M9", 114.18, 164.19], ["M9", 114.18, 167.19], ["M9", 114.18, 170.19], ["M9", 114.18, 173.19],
    ["M9", 14.18, 211.19], ["M9", 14.18, 214.19], ["M9", 14.18, 217.19], ["M9", 14.18, 220.19], ["M9", 14.18, 223.19],
    ["M9", 64.18, 211.19], ["M9", 64.18, 214.19], ["M9", 64.18, 217.19], ["M9", 64.18, 220.19], ["M9", 64.18, 223.19],
    ["M9", 114.18, 211.19], ["M9", 114.18, 214.19], ["M9", 114.18, 217.19], ["M9", 114.18, 220.19], ["M9", 114.18, 223.19],
    ["M9", 14.18, 261.19], ["M9", 14.18, 264.19], ["M9", 14.18, 267.19], ["M9", 14.18, 270.19], ["M9", 14.18, 273.19],
    ["M9", 64.18, 261.19], ["M9", 64.18, 264.19], ["M9", 64.18, 267.19], ["M9", 64.18, 270.19], ["M9", 64.18, 273.19],
    ["M9", 114.18, 261.19], ["M9", 114.18, 264.19], ["M9", 114.18, 267.19], ["M9", 114.18, 270.19], ["M9", 114.18, 273.19],
    ["M9", 14.18, 311.19], ["M9", 14.18, 314.19], ["M9", 14.18, 317.19], ["M9", 14.18, 320.19], ["M9", 14.18, 323.19],
    ["M9", 64.18, 311.19], ["M9", 64.18, 314.19], ["M9", 64.18, 317.19], ["M9", 64.18, 320.19], ["M9", 64.18, 323.19],
    ["M9", 114.18, 311.19], ["M9", 114.18, 314.19], ["M9", 114.18, 317.19], ["M9", 114.18, 320.19], ["M9", 114.18, 323.19],
]
sources.VSS = [
    ["M9", 39.18, 36.19], ["M9", 39.18, 39.19], ["M9", 39.18, 42.19], ["M9", 39.18, 45.19], ["M9", 39.18, 48.19],
    ["M9", 89.18, 36.19], ["M9", 89.18, 39.19], ["M9", 89.18, 42.19], ["M9", 89.18, 45.19], ["M9", 89.18, 48.19],
    ["M9", 139.18, 36.19], ["M9", 139.18, 39.19], ["M9", 139.18, 42.19], ["M9", 139.18, 45.19], ["M9", 139.18, 48.19],
    ["M9", 39.18, 86.19], ["M9", 39.18, 89.19], ["M9", 39.18, 92.19], ["M9", 39.18, 95.19], ["M9", 39.18, 98.19],
    ["M9", 89.18, 86.19], ["M9", 89.18, 89.19], ["M9", 89.18, 92.19], ["M9", 89.18, 95.19], ["M9", 89.18, 98.19],
    ["M9", 139.18, 86.19], ["M9", 139.18, 89.19], ["M9", 139.18, 92.19], ["M9", 139.18, 95.19], ["M9", 139.18, 98.19],
    ["M9", 39.18, 136.19], ["M9", 39.18, 139.19], ["M9", 39.18, 142.19], ["M9", 39.18, 145.19], ["M9", 39.18, 148.19],
    ["M9", 89.18, 136.19], ["M9", 89.18, 139.19], ["M9", 89.18, 142.19], ["M9", 89.18, 145.19], ["M9", 89.18, 148.19],
    ["M9", 139.18, 136.19], ["M9", 139.18, 139.19], ["M9", 139.18, 142.19], ["M9", 139.18, 145.19], ["M9", 139.18, 148.19],
    ["M9", 39.18, 186.19], ["M9", 39.18, 189.19], ["M9", 39.18, 192.19], ["M9", 39.18, 195.19], ["M9", 39.18, 198.19],
    ["M9", 89.18, 186.19], ["M9", 89.18, 189.19], ["M9", 89.18, 192.19], ["M9", 89.18, 195.19], ["M9", 89.18, 198.19],
    ["M9", 139.18, 186.19], ["M9", 139.18, 189.19], ["M9", 139.18, 192.19], ["M9", 139.18, 195.19], ["M9", 139.18, 198.19],
    ["M9", 39.18, 236.19], ["M9", 39.18, 239.19], ["M9", 39.18, 242.19], ["M9", 39.18, 245.19], ["M9", 39.18, 248.19],
    ["M9", 89.18, 236.19], ["M9", 89.18, 239.19], ["M9", 89.18, 242.19], ["M9", 89.18, 245.19], ["M9", 89.18, 248.19],
    ["M9", 139.18, 236.19], ["M9", 139.18, 239.19], ["M9", 139.18, 242.19], ["M9", 139.18, 245.19], ["M9", 139.18, 248.19],
    ["M9", 39.18, 286.19], ["M9", 39.18, 289.19], ["M9", 39.18, 292.19], ["M9", 39.18, 295.19], ["M9", 39.18, 298.19],
    ["M9", 89.18, 286.19], ["M9", 89.18, 289.19], ["M9", 89.18, 292.19], ["M9", 89.18, 295.19], ["M9", 89.18, 298.19],
    ["M9", 139.18, 286.19], ["M9", 139.18, 289.19], ["M9", 139.18, 292.19], ["M9", 139.18, 295.19], ["M9", 139.18, 298.19],
    ["M9", 39.18, 336.19], ["M9", 39.18, 339.19], ["M9", 39.18, 342.19], ["M9", 39.18, 345.19], ["M9", 39.18, 348.19],
    ["M9", 89.18, 336.19], ["M9", 89.18, 339.19], ["M9", 89.18, 342.19], ["M9", 89.18, 345.19], ["M9", 89.18, 348.19],
    ["M9", 139.18, 336.19], ["M9", 139.18, 339.19], ["M9", 139.18, 342.19], ["M9", 139.18, 345.19], ["M9", 139.18, 348.19],
]
