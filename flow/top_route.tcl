# ttr_top global and detailed routing on M2 to M7, with repair on the global routes
# and on the extracted wires

source flow/top_settings.tcl
set corners {SS FF}
source flow/top_setup.tcl
source flow/top_clock.tcl

open_stage 8_cts
constrain_on_tree $func_sdc
free_scan_enable_for_repair
set clock_layers M4-M7
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route
global_route -guide_file $top_dir/9_route.guide -congestion_report_file $top_dir/reports/9_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 9_global_route

# Tree on the global routes
global_route -start_incremental
foreach hook $::env(TREE_HOOKS) {
    source $hook
}
detailed_placement
global_route -end_incremental
constrain_on_tree $func_sdc -global_routing
free_scan_enable_for_repair
estimate_parasitics -global_routing
report_corners 9_global_tree
pad_input_hold

# Repair on the global routes
# Timing alone is repaired here. A repair of slews on the global routes put
# some 16,500 buffers on the nets into and over the tiles, and the incremental
# route then overflowed on 3,260 gcell edges.
set route_setup_margin 15
set route_hold_margin 5
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin {*}$::step_options(route_setup)
repair_hold $route_hold_margin
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners 9_global_repair

# Detailed route
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -output_drc $top_dir/reports/9_route_drc.rpt -top_routing_layer $top_layer

# Repair on the extracted wires
foreach hook $::env(ROUTED_HOOKS) {
    source $hook
}

# ASAP7 has no antenna rules, so this must find nothing.
set antenna_violations [check_antennas -report_file $top_dir/reports/9_antenna.rpt]
if {$antenna_violations} { error "route: $antenna_violations antenna violations" }

save_stage 9_route
