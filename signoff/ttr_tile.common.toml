# ttr_tile sign-off settings shared by the layout and its ECOs
design = "designs/ttr_tile.json"

# Goals since release 1.1: 5% below release 1.0's 8.88 mW at TT on the
# workload, with no slack given up for it
[[goal]]
figure = "power_mw"
max = 8.44

[[goal]]
figure = "setup_slack_ns"
min = 0.015

[[goal]]
figure = "hold_slack_ns"
min = 0.005

# the tile is tested where it stands, in the top's bench, which needs the
# table macro's model; the kit ships only an empty stub
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/ttr_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ttr_tile_shift.sdc"]

# chains are stitched after placement
[[inserted]]
ports = ["scan_en", "scan_in*", "scan_out*"]
hold = { scan_en = 0 }
reason = "scan chains are stitched by location after global placement, with each chain output ANDed with scan_en"

# the drawer word's bits [63:40] carry no field (the cal row's bits [255:232])
[[allow]]
what = "unread_input"
names = ["drawer_data[40]", "drawer_data[41]", "drawer_data[42]", "drawer_data[43]", "drawer_data[44]", "drawer_data[45]", "drawer_data[46]", "drawer_data[47]", "drawer_data[48]", "drawer_data[49]", "drawer_data[50]", "drawer_data[51]", "drawer_data[52]", "drawer_data[53]", "drawer_data[54]", "drawer_data[55]", "drawer_data[56]", "drawer_data[57]", "drawer_data[58]", "drawer_data[59]", "drawer_data[60]", "drawer_data[61]", "drawer_data[62]", "drawer_data[63]"]
reason = "the interface specification leaves cal row bits [255:232] unused, and the tile's drawer_data port carries the whole 64-bit drawer word"

# tile port budgets: the top's share of the period
[[timing.port]]
name = ["*"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["tower_data*", "gain_data*", "offset_data*", "drawer_data*", "walk_data*", "walk_break*"]
modes = ["func"]
input_pct = [0, 60]

[[timing.port]]
name = ["pipe_enable"]
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = ["result_data*"]
modes = ["func"]
output_pct = [0, 70]
