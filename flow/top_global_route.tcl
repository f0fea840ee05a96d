# ttr_top global route of the placed top, for its congestion

source flow/top_settings.tcl
source flow/top_setup.tcl

open_stage 7_placed
constrain $func_sdc
set_routing_layers -signal $signal_layers

global_route -guide_file $top_dir/8_global_route.guide \
    -congestion_report_file $top_dir/reports/congestion.txt -allow_congestion -verbose

# The router's own forecast of detailed routing, with the crowded places as a report
foreach hook $::env(ROUTE_HOOKS) {
    source $hook
}

estimate_parasitics -global_routing
report_stage 8_global_route -global_routing
report_named_paths 8_global_route
save_stage 8_global_route
