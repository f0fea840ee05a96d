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

# Bump pads on M9, 16 um wide on a 50 um grid for each rail, each over a group of
# four 1.6 um straps, fed at three points along each strap under the pad. The VDD
# and VSS groups lie 25 um apart and so do the pad rows, centred on the die.
# Written from the routed DEF's M9 straps by scripts/top_bump_sources.tcl, which
# also checks this list against them (make top-bumps).
[power]
sources.VDD = [
    ["M9", 8.18, 11.19], ["M9", 8.18, 17.19], ["M9", 8.18, 23.19], ["M9", 12.18, 11.19], ["M9", 12.18, 17.19], ["M9", 12.18, 23.19], ["M9", 16.18, 11.19], ["M9", 16.18, 17.19], ["M9", 16.18, 23.19], ["M9", 20.18, 11.19], ["M9", 20.18, 17.19], ["M9", 20.18, 23.19],
    ["M9", 58.18, 11.19], ["M9", 58.18, 17.19], ["M9", 58.18, 23.19], ["M9", 62.18, 11.19], ["M9", 62.18, 17.19], ["M9", 62.18, 23.19], ["M9", 66.18, 11.19], ["M9", 66.18, 17.19], ["M9", 66.18, 23.19], ["M9", 70.18, 11.19], ["M9", 70.18, 17.19], ["M9", 70.18, 23.19],
    ["M9", 108.18, 11.19], ["M9", 108.18, 17.19], ["M9", 108.18, 23.19], ["M9", 112.18, 11.19], ["M9", 112.18, 17.19], ["M9", 112.18, 23.19], ["M9", 116.18, 11.19], ["M9", 116.18, 17.19], ["M9", 116.18, 23.19], ["M9", 120.18, 11.19], ["M9", 120.18, 17.19], ["M9", 120.18, 23.19],
    ["M9", 8.18, 61.19], ["M9", 8.18, 67.19], ["M9", 8.18, 73.19], ["M9", 12.18, 61.19], ["M9", 12.18, 67.19], ["M9", 12.18, 73.19], ["M9", 16.18, 61.19], ["M9", 16.18, 67.19], ["M9", 16.18, 73.19], ["M9", 20.18, 61.19], ["M9", 20.18, 67.19], ["M9", 20.18, 73.19],
    ["M9", 58.18, 61.19], ["M9", 58.18, 67.19], ["M9", 58.18, 73.19], ["M9", 62.18, 61.19], ["M9", 62.18, 67.19], ["M9", 62.18, 73.19], ["M9", 66.18, 61.19], ["M9", 66.18, 67.19], ["M9", 66.18, 73.19], ["M9", 70.18, 61.19], ["M9", 70.18, 67.19], ["M9", 70.18, 73.19],
    ["M9", 108.18, 61.19], ["M9", 108.18, 67.19], ["M9", 108.18, 73.19], ["M9", 112.18, 61.19], ["M9", 112.18, 67.19], ["M9", 112.18, 73.19], ["M9", 116.18, 61.19], ["M9", 116.18, 67.19], ["M9", 116.18, 73.19], ["M9", 120.18, 61.19], ["M9", 120.18, 67.19], ["M9", 120.18, 73.19],
    ["M9", 8.18, 111.19], ["M9", 8.18, 117.19], ["M9", 8.18, 123.19], ["M9", 12.18, 111.19], ["M9", 12.18, 117.19], ["M9", 12.18, 123.19], ["M9", 16.18, 111.19], ["M9", 16.18, 117.19], ["M9", 16.18, 123.19], ["M9", 20.18, 111.19], ["M9", 20.18, 117.19], ["M9", 20.18, 123.19],
    ["M9", 58.18, 111.19], ["M9", 58.18, 117.19], ["M9", 58.18, 123.19], ["M9", 62.18, 111.19], ["M9", 62.18, 117.19], ["M9", 62.18, 123.19], ["M9", 66.18, 111.19], ["M9", 66.18, 117.19], ["M9", 66.18, 123.19], ["M9", 70.18, 111.19], ["M9", 70.18, 117.19], ["M9", 70.18, 123.19],
    ["M9", 108.18, 111.19], ["M9", 108.18, 117.19], ["M9", 108.18, 123.19], ["M9", 112.18, 111.19], ["M9", 112.18, 117.19], ["M9", 112.18, 123.19], ["M9", 116.18, 111.19], ["M9", 116.18, 117.19], ["M9", 116.18, 123.19], ["M9", 120.18, 111.19], ["M9", 120.18, 117.19], ["M9", 120.18, 123.19],
    ["M9", 8.18, 161.19], ["M9", 8.18, 167.19], ["M9", 8.18, 173.19], ["M9", 12.18, 161.19], ["M9", 12.18, 167.19], ["M9", 12.18, 173.19], ["M9", 16.18, 161.19], ["M9", 16.18, 167.19], ["M9", 16.18, 173.19], ["M9", 20.18, 161.19], ["M9", 20.18, 167.19], ["M9", 20.18, 173.19],
    ["M9", 58.18, 161.19], ["M9", 58.18, 167.19], ["M9", 58.18, 173.19], ["M9", 62.18, 161.19], ["M9", 62.18, 167.19], ["M9", 62.18, 173.19], ["M9", 66.18, 161.19], ["M9", 66.18, 167.19], ["M9", 66.18, 173.19], ["M9", 70.18, 161.19], ["M9", 70.18, 167.19], ["M9", 70.18, 173.19],
    ["M9", 108.18, 161.19], ["M9", 108.18, 167.19], ["M9", 108.18, 173.19], ["M9", 112.18, 161.19], ["M9", 112.18, 167.19], ["M9", 112.18, 173.19], ["M9", 116.18, 161.19], ["M9", 116.18, 167.19], ["M9", 116.18, 173.19], ["M9", 120.18, 161.19], ["M9", 120.18, 167.19], ["M9", 120.18, 173.19],
    ["M9", 8.18, 211.19], ["M9", 8.18, 217.19], ["M9", 8.18, 223.19], ["M9", 12.18, 211.19], ["M9", 12.18, 217.19], ["M9", 12.18, 223.19], ["M9", 16.18, 211.19], ["M9", 16.18, 217.19], ["M9", 16.18, 223.19], ["M9", 20.18, 211.19], ["M9", 20.18, 217.19], ["M9", 20.18, 223.19],
    ["M9", 58.18, 211.19], ["M9", 58.18, 217.19], ["M9", 58.18, 223.19], ["M9", 62.18, 211.19], ["M9", 62.18, 217.19], ["M9", 62.18, 223.19], ["M9", 66.18, 211.19], ["M9", 66.18, 217.19], ["M9", 66.18, 223.19], ["M9", 70.18, 211.19], ["M9", 70.18, 217.19], ["M9", 70.18, 223.19],
    ["M9", 108.18, 211.19], ["M9", 108.18, 217.19], ["M9", 108.18, 223.19], ["M9", 112.18, 211.19], ["M9", 112.18, 217.19], ["M9", 112.18, 223.19], ["M9", 116.18, 211.19], ["M9", 116.18, 217.19], ["M9", 116.18, 223.19], ["M9", 120.18, 211.19], ["M9", 120.18, 217.19], ["M9", 120.18, 223.19],
    ["M9", 8.18, 261.19], ["M9", 8.18, 267.19], ["M9", 8.18, 273.19], ["M9", 12.18, 261.19], ["M9", 12.18, 267.19], ["M9", 12.18, 273.19], ["M9", 16.18, 261.19], ["M9", 16.18, 267.19], ["M9", 16.18, 273.19], ["M9", 20.18, 261.19], ["M9", 20.18, 267.19], ["M9", 20.18, 273.19],
    ["M9", 58.18, 261.19], ["M9", 58.18, 267.19], ["M9", 58.18, 273.19], ["M9", 62.18, 261.19], ["M9", 62.18, 267.19], ["M9", 62.18, 273.19], ["M9", 66.18, 261.19], ["M9", 66.18, 267.19], ["M9", 66.18, 273.19], ["M9", 70.18, 261.19], ["M9", 70.18, 267.19], ["M9", 70.18, 273.19],
    ["M9", 108.18, 261.19], ["M9", 108.18, 267.19], ["M9", 108.18, 273.19], ["M9", 112.18, 261.19], ["M9", 112.18, 267.19], ["M9", 112.18, 273.19], ["M9", 116.18, 261.19], ["M9", 116.18, 267.19], ["M9", 116.18, 273.19], ["M9", 120.18, 261.19], ["M9", 120.18, 267.19], ["M9", 120.18, 273.19],
    ["M9", 8.18, 311.19], ["M9", 8.18, 317.19], ["M9", 8.18, 323.19], ["M9", 12.18, 311.19], ["M9", 12.18, 317.19], ["M9", 12.18, 323.19], ["M9", 16.18, 311.19], ["M9", 16.18, 317.19], ["M9", 16.18, 323.19], ["M9", 20.18, 311.19], ["M9", 20.18, 317.19], ["M9", 20.18, 323.19],
    ["M9", 58.18, 311.19], ["M9", 58.18, 317.19], ["M9", 58.18, 323.19], ["M9", 62.18, 311.19], ["M9", 62.18, 317.19], ["M9", 62.18, 323.19], ["M9", 66.18, 311.19], ["M9", 66.18, 317.19], ["M9", 66.18, 323.19], ["M9", 70.18, 311.19], ["M9", 70.18, 317.19], ["M9", 70.18, 323.19],
    ["M9", 108.18, 311.19], ["M9", 108.18, 317.19], ["M9", 108.18, 323.19], ["M9", 112.18, 311.19], ["M9", 112.18, 317.19], ["M9", 112.18, 323.19], ["M9", 116.18, 311.19], ["M9", 116.18, 317.19], ["M9", 116.18, 323.19], ["M9", 120.18, 311.19], ["M9", 120.18, 317.19], ["M9", 120.18, 323.19],
]
sources.VSS = [
    ["M9", 33.18, 36.19], ["M9", 33.18, 42.19], ["M9", 33.18, 48.19], ["M9", 37.18, 36.19], ["M9", 37.18, 42.19], ["M9", 37.18, 48.19], ["M9", 41.18, 36.19], ["M9", 41.18, 42.19], ["M9", 41.18, 48.19], ["M9", 45.18, 36.19], ["M9", 45.18, 42.19], ["M9", 45.18, 48.19],
    ["M9", 83.18, 36.19], ["M9", 83.18, 42.19], ["M9", 83.18, 48.19], ["M9", 87.18, 36.19], ["M9", 87.18, 42.19], ["M9", 87.18, 48.19], ["M9", 91.18, 36.19], ["M9", 91.18, 42.19], ["M9", 91.18, 48.19], ["M9", 95.18, 36.19], ["M9", 95.18, 42.19], ["M9", 95.18, 48.19],
    ["M9", 133.18, 36.19], ["M9", 133.18, 42.19], ["M9", 133.18, 48.19], ["M9", 137.18, 36.19], ["M9", 137.18, 42.19], ["M9", 137.18, 48.19], ["M9", 141.18, 36.19], ["M9", 141.18, 42.19], ["M9", 141.18, 48.19], ["M9", 145.18, 36.19], ["M9", 145.18, 42.19], ["M9", 145.18, 48.19],
    ["M9", 33.18, 86.19], ["M9", 33.18, 92.19], ["M9", 33.18, 98.19], ["M9", 37.18, 86.19], ["M9", 37.18, 92.19], ["M9", 37.18, 98.19], ["M9", 41.18, 86.19], ["M9", 41.18, 92.19], ["M9", 41.18, 98.19], ["M9", 45.18, 86.19], ["M9", 45.18, 92.19], ["M9", 45.18, 98.19],
    ["M9", 83.18, 86.19], ["M9", 83.18, 92.19], ["M9", 83.18, 98.19], ["M9", 87.18, 86.19], ["M9", 87.18, 92.19], ["M9", 87.18, 98.19], ["M9", 91.18, 86.19], ["M9", 91.18, 92.19], ["M9", 91.18, 98.19], ["M9", 95.18, 86.19], ["M9", 95.18, 92.19], ["M9", 95.18, 98.19],
    ["M9", 133.18, 86.19], ["M9", 133.18, 92.19], ["M9", 133.18, 98.19], ["M9", 137.18, 86.19], ["M9", 137.18, 92.19], ["M9", 137.18, 98.19], ["M9", 141.18, 86.19], ["M9", 141.18, 92.19], ["M9", 141.18, 98.19], ["M9", 145.18, 86.19], ["M9", 145.18, 92.19], ["M9", 145.18, 98.19],
    ["M9", 33.18, 136.19], ["M9", 33.18, 142.19], ["M9", 33.18, 148.19], ["M9", 37.18, 136.19], ["M9", 37.18, 142.19], ["M9", 37.18, 148.19], ["M9", 41.18, 136.19], ["M9", 41.18, 142.19], ["M9", 41.18, 148.19], ["M9", 45.18, 136.19], ["M9", 45.18, 142.19], ["M9", 45.18, 148.19],
    ["M9", 83.18, 136.19], ["M9", 83.18, 142.19], ["M9", 83.18, 148.19], ["M9", 87.18, 136.19], ["M9", 87.18, 142.19], ["M9", 87.18, 148.19], ["M9", 91.18, 136.19], ["M9", 91.18, 142.19], ["M9", 91.18, 148.19], ["M9", 95.18, 136.19], ["M9", 95.18, 142.19], ["M9", 95.18, 148.19],
    ["M9", 133.18, 136.19], ["M9", 133.18, 142.19], ["M9", 133.18, 148.19], ["M9", 137.18, 136.19], ["M9", 137.18, 142.19], ["M9", 137.18, 148.19], ["M9", 141.18, 136.19], ["M9", 141.18, 142.19], ["M9", 141.18, 148.19], ["M9", 145.18, 136.19], ["M9", 145.18, 142.19], ["M9", 145.18, 148.19],
    ["M9", 33.18, 186.19], ["M9", 33.18, 192.19], ["M9", 33.18, 198.19], ["M9", 37.18, 186.19], ["M9", 37.18, 192.19], ["M9", 37.18, 198.19], ["M9", 41.18, 186.19], ["M9", 41.18, 192.19], ["M9", 41.18, 198.19], ["M9", 45.18, 186.19], ["M9", 45.18, 192.19], ["M9", 45.18, 198.19],
    ["M9", 83.18, 186.19], ["M9", 83.18, 192.19], ["M9", 83.18, 198.19], ["M9", 87.18, 186.19], ["M9", 87.18, 192.19], ["M9", 87.18, 198.19], ["M9", 91.18, 186.19], ["M9", 91.18, 192.19], ["M9", 91.18, 198.19], ["M9", 95.18, 186.19], ["M9", 95.18, 192.19], ["M9", 95.18, 198.19],
    ["M9", 133.18, 186.19], ["M9", 133.18, 192.19], ["M9", 133.18, 198.19], ["M9", 137.18, 186.19], ["M9", 137.18, 192.19], ["M9", 137.18, 198.19], ["M9", 141.18, 186.19], ["M9", 141.18, 192.19], ["M9", 141.18, 198.19], ["M9", 145.18, 186.19], ["M9", 145.18, 192.19], ["M9", 145.18, 198.19],
    ["M9", 33.18, 236.19], ["M9", 33.18, 242.19], ["M9", 33.18, 248.19], ["M9", 37.18, 236.19], ["M9", 37.18, 242.19], ["M9", 37.18, 248.19], ["M9", 41.18, 236.19], ["M9", 41.18, 242.19], ["M9", 41.18, 248.19], ["M9", 45.18, 236.19], ["M9", 45.18, 242.19], ["M9", 45.18, 248.19],
    ["M9", 83.18, 236.19], ["M9", 83.18, 242.19], ["M9", 83.18, 248.19], ["M9", 87.18, 236.19], ["M9", 87.18, 242.19], ["M9", 87.18, 248.19], ["M9", 91.18, 236.19], ["M9", 91.18, 242.19], ["M9", 91.18, 248.19], ["M9", 95.18, 236.19], ["M9", 95.18, 242.19], ["M9", 95.18, 248.19],
    ["M9", 133.18, 236.19], ["M9", 133.18, 242.19], ["M9", 133.18, 248.19], ["M9", 137.18, 236.19], ["M9", 137.18, 242.19], ["M9", 137.18, 248.19], ["M9", 141.18, 236.19], ["M9", 141.18, 242.19], ["M9", 141.18, 248.19], ["M9", 145.18, 236.19], ["M9", 145.18, 242.19], ["M9", 145.18, 248.19],
    ["M9", 33.18, 286.19], ["M9", 33.18, 292.19], ["M9", 33.18, 298.19], ["M9", 37.18, 286.19], ["M9", 37.18, 292.19], ["M9", 37.18, 298.19], ["M9", 41.18, 286.19], ["M9", 41.18, 292.19], ["M9", 41.18, 298.19], ["M9", 45.18, 286.19], ["M9", 45.18, 292.19], ["M9", 45.18, 298.19],
    ["M9", 83.18, 286.19], ["M9", 83.18, 292.19], ["M9", 83.18, 298.19], ["M9", 87.18, 286.19], ["M9", 87.18, 292.19], ["M9", 87.18, 298.19], ["M9", 91.18, 286.19], ["M9", 91.18, 292.19], ["M9", 91.18, 298.19], ["M9", 95.18, 286.19], ["M9", 95.18, 292.19], ["M9", 95.18, 298.19],
    ["M9", 133.18, 286.19], ["M9", 133.18, 292.19], ["M9", 133.18, 298.19], ["M9", 137.18, 286.19], ["M9", 137.18, 292.19], ["M9", 137.18, 298.19], ["M9", 141.18, 286.19], ["M9", 141.18, 292.19], ["M9", 141.18, 298.19], ["M9", 145.18, 286.19], ["M9", 145.18, 292.19], ["M9", 145.18, 298.19],
    ["M9", 33.18, 336.19], ["M9", 33.18, 342.19], ["M9", 33.18, 348.19], ["M9", 37.18, 336.19], ["M9", 37.18, 342.19], ["M9", 37.18, 348.19], ["M9", 41.18, 336.19], ["M9", 41.18, 342.19], ["M9", 41.18, 348.19], ["M9", 45.18, 336.19], ["M9", 45.18, 342.19], ["M9", 45.18, 348.19],
    ["M9", 83.18, 336.19], ["M9", 83.18, 342.19], ["M9", 83.18, 348.19], ["M9", 87.18, 336.19], ["M9", 87.18, 342.19], ["M9", 87.18, 348.19], ["M9", 91.18, 336.19], ["M9", 91.18, 342.19], ["M9", 91.18, 348.19], ["M9", 95.18, 336.19], ["M9", 95.18, 342.19], ["M9", 95.18, 348.19],
    ["M9", 133.18, 336.19], ["M9", 133.18, 342.19], ["M9", 133.18, 348.19], ["M9", 137.18, 336.19], ["M9", 137.18, 342.19], ["M9", 137.18, 348.19], ["M9", 141.18, 336.19], ["M9", 141.18, 342.19], ["M9", 141.18, 348.19], ["M9", 145.18, 336.19], ["M9", 145.18, 342.19], ["M9", 145.18, 348.19],
]
