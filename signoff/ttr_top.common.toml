# ttr_top sign-off settings shared by the layout and its ECOs
design = "design.json"
patience = 4

[[mode]]
name = "func"
sdc = ["constraints/ttr_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ttr_top_shift.sdc"]

# Goals since release 1.3: the top's own cells at no more than 20.30 mW at TT
# on the workload, and at least 45 ps of setup slack at SS (release 1.1 had
# 20.19 mW and +59.4 ps, release 1.2 20.45 mW and +23.5 ps)
[[goal]]
figure = "own_power_mw"
value = "power_mw - macro_power_mw"
max = 20.30

[[goal]]
figure = "setup_slack_ns"
min = 0.045

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# the kit ships only an empty stub for this macro
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

# chains are stitched after placement
[[inserted]]
ports = ["scan_en", "scan_in*", "scan_out*"]
hold = { scan_en = 0 }
reason = "scan chains are stitched by location after global placement, with each chain output ANDed with scan_en"

# Bump pads on M9, 16 um wide on a 50 um grid for each rail, each over a group of
# four 1.6 um straps, fed at three points along each strap under the pad. The VDD
# and VSS groups lie 25 um apart and so do the pad rows, which start at the south
# edge over the feeder strip. Written from the routed DEF's M9 straps by
# scripts/top_bump_sources.tcl, which also checks this list against them
# (make top-bumps).
[power]
sources.VDD = [
    ["M9", 8.18, 3.08], ["M9", 8.18, 9.08], ["M9", 8.18, 15.08], ["M9", 12.18, 3.08], ["M9", 12.18, 9.08], ["M9", 12.18, 15.08], ["M9", 16.18, 3.08], ["M9", 16.18, 9.08], ["M9", 16.18, 15.08], ["M9", 20.18, 3.08], ["M9", 20.18, 9.08], ["M9", 20.18, 15.08],
    ["M9", 58.18, 3.08], ["M9", 58.18, 9.08], ["M9", 58.18, 15.08], ["M9", 62.18, 3.08], ["M9", 62.18, 9.08], ["M9", 62.18, 15.08], ["M9", 66.18, 3.08], ["M9", 66.18, 9.08], ["M9", 66.18, 15.08], ["M9", 70.18, 3.08], ["M9", 70.18, 9.08], ["M9", 70.18, 15.08],
    ["M9", 108.18, 3.08], ["M9", 108.18, 9.08], ["M9", 108.18, 15.08], ["M9", 112.18, 3.08], ["M9", 112.18, 9.08], ["M9", 112.18, 15.08], ["M9", 116.18, 3.08], ["M9", 116.18, 9.08], ["M9", 116.18, 15.08], ["M9", 120.18, 3.08], ["M9", 120.18, 9.08], ["M9", 120.18, 15.08],
    ["M9", 8.18, 53.08], ["M9", 8.18, 59.08], ["M9", 8.18, 65.08], ["M9", 12.18, 53.08], ["M9", 12.18, 59.08], ["M9", 12.18, 65.08], ["M9", 16.18, 53.08], ["M9", 16.18, 59.08], ["M9", 16.18, 65.08], ["M9", 20.18, 53.08], ["M9", 20.18, 59.08], ["M9", 20.18, 65.08],
    ["M9", 58.18, 53.08], ["M9", 58.18, 59.08], ["M9", 58.18, 65.08], ["M9", 62.18, 53.08], ["M9", 62.18, 59.08], ["M9", 62.18, 65.08], ["M9", 66.18, 53.08], ["M9", 66.18, 59.08], ["M9", 66.18, 65.08], ["M9", 70.18, 53.08], ["M9", 70.18, 59.08], ["M9", 70.18, 65.08],
    ["M9", 108.18, 53.08], ["M9", 108.18, 59.08], ["M9", 108.18, 65.08], ["M9", 112.18, 53.08], ["M9", 112.18, 59.08], ["M9", 112.18, 65.08], ["M9", 116.18, 53.08], ["M9", 116.18, 59.08], ["M9", 116.18, 65.08], ["M9", 120.18, 53.08], ["M9", 120.18, 59.08], ["M9", 120.18, 65.08],
    ["M9", 8.18, 103.08], ["M9", 8.18, 109.08], ["M9", 8.18, 115.08], ["M9", 12.18, 103.08], ["M9", 12.18, 109.08], ["M9", 12.18, 115.08], ["M9", 16.18, 103.08], ["M9", 16.18, 109.08], ["M9", 16.18, 115.08], ["M9", 20.18, 103.08], ["M9", 20.18, 109.08], ["M9", 20.18, 115.08],
    ["M9", 58.18, 103.08], ["M9", 58.18, 109.08], ["M9", 58.18, 115.08], ["M9", 62.18, 103.08], ["M9", 62.18, 109.08], ["M9", 62.18, 115.08], ["M9", 66.18, 103.08], ["M9", 66.18, 109.08], ["M9", 66.18, 115.08], ["M9", 70.18, 103.08], ["M9", 70.18, 109.08], ["M9", 70.18, 115.08],
    ["M9", 108.18, 103.08], ["M9", 108.18, 109.08], ["M9", 108.18, 115.08], ["M9", 112.18, 103.08], ["M9", 112.18, 109.08], ["M9", 112.18, 115.08], ["M9", 116.18, 103.08], ["M9", 116.18, 109.08], ["M9", 116.18, 115.08], ["M9", 120.18, 103.08], ["M9", 120.18, 109.08], ["M9", 120.18, 115.08],
    ["M9", 8.18, 153.08], ["M9", 8.18, 159.08], ["M9", 8.18, 165.08], ["M9", 12.18, 153.08], ["M9", 12.18, 159.08], ["M9", 12.18, 165.08], ["M9", 16.18, 153.08], ["M9", 16.18, 159.08], ["M9", 16.18, 165.08], ["M9", 20.18, 153.08], ["M9", 20.18, 159.08], ["M9", 20.18, 165.08],
    ["M9", 58.18, 153.08], ["M9", 58.18, 159.08], ["M9", 58.18, 165.08], ["M9", 62.18, 153.08], ["M9", 62.18, 159.08], ["M9", 62.18, 165.08], ["M9", 66.18, 153.08], ["M9", 66.18, 159.08], ["M9", 66.18, 165.08], ["M9", 70.18, 153.08], ["M9", 70.18, 159.08], ["M9", 70.18, 165.08],
    ["M9", 108.18, 153.08], ["M9", 108.18, 159.08], ["M9", 108.18, 165.08], ["M9", 112.18, 153.08], ["M9", 112.18, 159.08], ["M9", 112.18, 165.08], ["M9", 116.18, 153.08], ["M9", 116.18, 159.08], ["M9", 116.18, 165.08], ["M9", 120.18, 153.08], ["M9", 120.18, 159.08], ["M9", 120.18, 165.08],
    ["M9", 8.18, 203.08], ["M9", 8.18, 209.08], ["M9", 8.18, 215.08], ["M9", 12.18, 203.08], ["M9", 12.18, 209.08], ["M9", 12.18, 215.08], ["M9", 16.18, 203.08], ["M9", 16.18, 209.08], ["M9", 16.18, 215.08], ["M9", 20.18, 203.08], ["M9", 20.18, 209.08], ["M9", 20.18, 215.08],
    ["M9", 58.18, 203.08], ["M9", 58.18, 209.08], ["M9", 58.18, 215.08], ["M9", 62.18, 203.08], ["M9", 62.18, 209.08], ["M9", 62.18, 215.08], ["M9", 66.18, 203.08], ["M9", 66.18, 209.08], ["M9", 66.18, 215.08], ["M9", 70.18, 203.08], ["M9", 70.18, 209.08], ["M9", 70.18, 215.08],
    ["M9", 108.18, 203.08], ["M9", 108.18, 209.08], ["M9", 108.18, 215.08], ["M9", 112.18, 203.08], ["M9", 112.18, 209.08], ["M9", 112.18, 215.08], ["M9", 116.18, 203.08], ["M9", 116.18, 209.08], ["M9", 116.18, 215.08], ["M9", 120.18, 203.08], ["M9", 120.18, 209.08], ["M9", 120.18, 215.08],
    ["M9", 8.18, 253.08], ["M9", 8.18, 259.08], ["M9", 8.18, 265.08], ["M9", 12.18, 253.08], ["M9", 12.18, 259.08], ["M9", 12.18, 265.08], ["M9", 16.18, 253.08], ["M9", 16.18, 259.08], ["M9", 16.18, 265.08], ["M9", 20.18, 253.08], ["M9", 20.18, 259.08], ["M9", 20.18, 265.08],
    ["M9", 58.18, 253.08], ["M9", 58.18, 259.08], ["M9", 58.18, 265.08], ["M9", 62.18, 253.08], ["M9", 62.18, 259.08], ["M9", 62.18, 265.08], ["M9", 66.18, 253.08], ["M9", 66.18, 259.08], ["M9", 66.18, 265.08], ["M9", 70.18, 253.08], ["M9", 70.18, 259.08], ["M9", 70.18, 265.08],
    ["M9", 108.18, 253.08], ["M9", 108.18, 259.08], ["M9", 108.18, 265.08], ["M9", 112.18, 253.08], ["M9", 112.18, 259.08], ["M9", 112.18, 265.08], ["M9", 116.18, 253.08], ["M9", 116.18, 259.08], ["M9", 116.18, 265.08], ["M9", 120.18, 253.08], ["M9", 120.18, 259.08], ["M9", 120.18, 265.08],
    ["M9", 8.18, 303.08], ["M9", 8.18, 309.08], ["M9", 8.18, 315.08], ["M9", 12.18, 303.08], ["M9", 12.18, 309.08], ["M9", 12.18, 315.08], ["M9", 16.18, 303.08], ["M9", 16.18, 309.08], ["M9", 16.18, 315.08], ["M9", 20.18, 303.08], ["M9", 20.18, 309.08], ["M9", 20.18, 315.08],
    ["M9", 58.18, 303.08], ["M9", 58.18, 309.08], ["M9", 58.18, 315.08], ["M9", 62.18, 303.08], ["M9", 62.18, 309.08], ["M9", 62.18, 315.08], ["M9", 66.18, 303.08], ["M9", 66.18, 309.08], ["M9", 66.18, 315.08], ["M9", 70.18, 303.08], ["M9", 70.18, 309.08], ["M9", 70.18, 315.08],
    ["M9", 108.18, 303.08], ["M9", 108.18, 309.08], ["M9", 108.18, 315.08], ["M9", 112.18, 303.08], ["M9", 112.18, 309.08], ["M9", 112.18, 315.08], ["M9", 116.18, 303.08], ["M9", 116.18, 309.08], ["M9", 116.18, 315.08], ["M9", 120.18, 303.08], ["M9", 120.18, 309.08], ["M9", 120.18, 315.08],
]
sources.VSS = [
    ["M9", 33.18, 28.08], ["M9", 33.18, 34.08], ["M9", 33.18, 40.08], ["M9", 37.18, 28.08], ["M9", 37.18, 34.08], ["M9", 37.18, 40.08], ["M9", 41.18, 28.08], ["M9", 41.18, 34.08], ["M9", 41.18, 40.08], ["M9", 45.18, 28.08], ["M9", 45.18, 34.08], ["M9", 45.18, 40.08],
    ["M9", 83.18, 28.08], ["M9", 83.18, 34.08], ["M9", 83.18, 40.08], ["M9", 87.18, 28.08], ["M9", 87.18, 34.08], ["M9", 87.18, 40.08], ["M9", 91.18, 28.08], ["M9", 91.18, 34.08], ["M9", 91.18, 40.08], ["M9", 95.18, 28.08], ["M9", 95.18, 34.08], ["M9", 95.18, 40.08],
    ["M9", 133.18, 28.08], ["M9", 133.18, 34.08], ["M9", 133.18, 40.08], ["M9", 137.18, 28.08], ["M9", 137.18, 34.08], ["M9", 137.18, 40.08], ["M9", 141.18, 28.08], ["M9", 141.18, 34.08], ["M9", 141.18, 40.08], ["M9", 145.18, 28.08], ["M9", 145.18, 34.08], ["M9", 145.18, 40.08],
    ["M9", 33.18, 78.08], ["M9", 33.18, 84.08], ["M9", 33.18, 90.08], ["M9", 37.18, 78.08], ["M9", 37.18, 84.08], ["M9", 37.18, 90.08], ["M9", 41.18, 78.08], ["M9", 41.18, 84.08], ["M9", 41.18, 90.08], ["M9", 45.18, 78.08], ["M9", 45.18, 84.08], ["M9", 45.18, 90.08],
    ["M9", 83.18, 78.08], ["M9", 83.18, 84.08], ["M9", 83.18, 90.08], ["M9", 87.18, 78.08], ["M9", 87.18, 84.08], ["M9", 87.18, 90.08], ["M9", 91.18, 78.08], ["M9", 91.18, 84.08], ["M9", 91.18, 90.08], ["M9", 95.18, 78.08], ["M9", 95.18, 84.08], ["M9", 95.18, 90.08],
    ["M9", 133.18, 78.08], ["M9", 133.18, 84.08], ["M9", 133.18, 90.08], ["M9", 137.18, 78.08], ["M9", 137.18, 84.08], ["M9", 137.18, 90.08], ["M9", 141.18, 78.08], ["M9", 141.18, 84.08], ["M9", 141.18, 90.08], ["M9", 145.18, 78.08], ["M9", 145.18, 84.08], ["M9", 145.18, 90.08],
    ["M9", 33.18, 128.08], ["M9", 33.18, 134.08], ["M9", 33.18, 140.08], ["M9", 37.18, 128.08], ["M9", 37.18, 134.08], ["M9", 37.18, 140.08], ["M9", 41.18, 128.08], ["M9", 41.18, 134.08], ["M9", 41.18, 140.08], ["M9", 45.18, 128.08], ["M9", 45.18, 134.08], ["M9", 45.18, 140.08],
    ["M9", 83.18, 128.08], ["M9", 83.18, 134.08], ["M9", 83.18, 140.08], ["M9", 87.18, 128.08], ["M9", 87.18, 134.08], ["M9", 87.18, 140.08], ["M9", 91.18, 128.08], ["M9", 91.18, 134.08], ["M9", 91.18, 140.08], ["M9", 95.18, 128.08], ["M9", 95.18, 134.08], ["M9", 95.18, 140.08],
    ["M9", 133.18, 128.08], ["M9", 133.18, 134.08], ["M9", 133.18, 140.08], ["M9", 137.18, 128.08], ["M9", 137.18, 134.08], ["M9", 137.18, 140.08], ["M9", 141.18, 128.08], ["M9", 141.18, 134.08], ["M9", 141.18, 140.08], ["M9", 145.18, 128.08], ["M9", 145.18, 134.08], ["M9", 145.18, 140.08],
    ["M9", 33.18, 178.08], ["M9", 33.18, 184.08], ["M9", 33.18, 190.08], ["M9", 37.18, 178.08], ["M9", 37.18, 184.08], ["M9", 37.18, 190.08], ["M9", 41.18, 178.08], ["M9", 41.18, 184.08], ["M9", 41.18, 190.08], ["M9", 45.18, 178.08], ["M9", 45.18, 184.08], ["M9", 45.18, 190.08],
    ["M9", 83.18, 178.08], ["M9", 83.18, 184.08], ["M9", 83.18, 190.08], ["M9", 87.18, 178.08], ["M9", 87.18, 184.08], ["M9", 87.18, 190.08], ["M9", 91.18, 178.08], ["M9", 91.18, 184.08], ["M9", 91.18, 190.08], ["M9", 95.18, 178.08], ["M9", 95.18, 184.08], ["M9", 95.18, 190.08],
    ["M9", 133.18, 178.08], ["M9", 133.18, 184.08], ["M9", 133.18, 190.08], ["M9", 137.18, 178.08], ["M9", 137.18, 184.08], ["M9", 137.18, 190.08], ["M9", 141.18, 178.08], ["M9", 141.18, 184.08], ["M9", 141.18, 190.08], ["M9", 145.18, 178.08], ["M9", 145.18, 184.08], ["M9", 145.18, 190.08],
    ["M9", 33.18, 228.08], ["M9", 33.18, 234.08], ["M9", 33.18, 240.08], ["M9", 37.18, 228.08], ["M9", 37.18, 234.08], ["M9", 37.18, 240.08], ["M9", 41.18, 228.08], ["M9", 41.18, 234.08], ["M9", 41.18, 240.08], ["M9", 45.18, 228.08], ["M9", 45.18, 234.08], ["M9", 45.18, 240.08],
    ["M9", 83.18, 228.08], ["M9", 83.18, 234.08], ["M9", 83.18, 240.08], ["M9", 87.18, 228.08], ["M9", 87.18, 234.08], ["M9", 87.18, 240.08], ["M9", 91.18, 228.08], ["M9", 91.18, 234.08], ["M9", 91.18, 240.08], ["M9", 95.18, 228.08], ["M9", 95.18, 234.08], ["M9", 95.18, 240.08],
    ["M9", 133.18, 228.08], ["M9", 133.18, 234.08], ["M9", 133.18, 240.08], ["M9", 137.18, 228.08], ["M9", 137.18, 234.08], ["M9", 137.18, 240.08], ["M9", 141.18, 228.08], ["M9", 141.18, 234.08], ["M9", 141.18, 240.08], ["M9", 145.18, 228.08], ["M9", 145.18, 234.08], ["M9", 145.18, 240.08],
    ["M9", 33.18, 278.08], ["M9", 33.18, 284.08], ["M9", 33.18, 290.08], ["M9", 37.18, 278.08], ["M9", 37.18, 284.08], ["M9", 37.18, 290.08], ["M9", 41.18, 278.08], ["M9", 41.18, 284.08], ["M9", 41.18, 290.08], ["M9", 45.18, 278.08], ["M9", 45.18, 284.08], ["M9", 45.18, 290.08],
    ["M9", 83.18, 278.08], ["M9", 83.18, 284.08], ["M9", 83.18, 290.08], ["M9", 87.18, 278.08], ["M9", 87.18, 284.08], ["M9", 87.18, 290.08], ["M9", 91.18, 278.08], ["M9", 91.18, 284.08], ["M9", 91.18, 290.08], ["M9", 95.18, 278.08], ["M9", 95.18, 284.08], ["M9", 95.18, 290.08],
    ["M9", 133.18, 278.08], ["M9", 133.18, 284.08], ["M9", 133.18, 290.08], ["M9", 137.18, 278.08], ["M9", 137.18, 284.08], ["M9", 137.18, 290.08], ["M9", 141.18, 278.08], ["M9", 141.18, 284.08], ["M9", 141.18, 290.08], ["M9", 145.18, 278.08], ["M9", 145.18, 284.08], ["M9", 145.18, 290.08],
    ["M9", 33.18, 328.08], ["M9", 33.18, 334.08], ["M9", 33.18, 340.08], ["M9", 37.18, 328.08], ["M9", 37.18, 334.08], ["M9", 37.18, 340.08], ["M9", 41.18, 328.08], ["M9", 41.18, 334.08], ["M9", 41.18, 340.08], ["M9", 45.18, 328.08], ["M9", 45.18, 334.08], ["M9", 45.18, 340.08],
    ["M9", 83.18, 328.08], ["M9", 83.18, 334.08], ["M9", 83.18, 340.08], ["M9", 87.18, 328.08], ["M9", 87.18, 334.08], ["M9", 87.18, 340.08], ["M9", 91.18, 328.08], ["M9", 91.18, 334.08], ["M9", 91.18, 340.08], ["M9", 95.18, 328.08], ["M9", 95.18, 334.08], ["M9", 95.18, 340.08],
    ["M9", 133.18, 328.08], ["M9", 133.18, 334.08], ["M9", 133.18, 340.08], ["M9", 137.18, 328.08], ["M9", 137.18, 334.08], ["M9", 137.18, 340.08], ["M9", 141.18, 328.08], ["M9", 141.18, 334.08], ["M9", 141.18, 340.08], ["M9", 145.18, 328.08], ["M9", 145.18, 334.08], ["M9", 145.18, 340.08],
]
