# ttr_tile global and detailed routing on M1 to M6, with repair on the global routes

source flow/tile_settings.tcl
source flow/tile_setup.tcl
source flow/tile_corners.tcl

open_stage 8_cts
constrain_on_tree $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Spacing against crosstalk on the clock nets and the nets that the glitch
# screen judges, and four-fold drivers for the weakest of the latter, those of
# 30 um or more (flow/xtalk_rules.tcl)
source flow/xtalk_rules.tcl
xtalk_rules
foreach hook $::env(RULE_HOOKS) {
    source $hook
}

# Global route
global_route -guide_file $tile_dir/9_route.guide -congestion_report_file $tile_dir/reports/9_congestion.rpt
estimate_parasitics -global_routing
report_corners 9_global_route

# Repair on the global routes
# The setup margin of 30 ps is the whole design's flat target. At 15 ps the
# tile met +29.5 ps at sign-off and its carry chains (energy_s8 to hit_s9) read
# 4 ps worse in flat timing, inside the top; at 30 ps the same repair, which
# sizes all cells together, also gave area back: sign-off read +43.4 ps and
# 8.433 mW against +29.5 ps and 8.438 mW.
set route_setup_margin 30
set route_hold_margin 12
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_hold $route_hold_margin
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners 9_global_repair

# Detailed route
detailed_route -output_drc $tile_dir/reports/9_route_drc.rpt -top_routing_layer $top_layer

# Hold under the crosstalk bound: sign-off's extraction read the tile's worst
# end 9 ps worse under the bound than this one
xtalk_hold_eco 8 $tile_dir/9_route.spef $tile_dir/reports/9_route_hold_drc.rpt $top_layer
xtalk_rules_after_repair "the hold step" $tile_dir/reports/9_route_rules_drc.rpt $top_layer

# ASAP7's LEF has no antenna rules, so the report stays empty.
check_antennas -report_file $tile_dir/reports/9_antenna.rpt

save_stage 9_route
