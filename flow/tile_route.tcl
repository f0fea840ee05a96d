# ttr_tile global and detailed routing on M1 to M6, with repair on the global routes

source flow/tile_settings.tcl
source flow/tile_setup.tcl
source flow/tile_corners.tcl

open_stage 8_cts
constrain_on_tree $func_sdc
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route
global_route -guide_file $tile_dir/9_route.guide -congestion_report_file $tile_dir/reports/9_congestion.rpt
estimate_parasitics -global_routing
report_corners 9_global_route

# Repair on the global routes
set route_setup_margin 15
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

# ASAP7's LEF has no antenna rules, so the report stays empty.
check_antennas -report_file $tile_dir/reports/9_antenna.rpt

save_stage 9_route
