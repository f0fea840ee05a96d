# ttr_tile metal-only ECO: the patch of eco/ECO on the routed tile, with its
# touched nets routed again

source flow/tile_settings.tcl
source flow/tile_setup.tcl
source flow/tile_corners.tcl
source flow/eco.tcl

set base_dir $::env(ECO_BASE_DIR)
set patch $::env(ECO_PATCH)
read_db $base_dir/10_final.odb
set_routing_layers -signal $signal_layers -clock $clock_layers

# Slack before, on the base's extracted wires
read_spef $base_dir/10_final.spef
set ::clock_tree_built 1
constrain $func_sdc
set_propagated_clock [all_clocks]
report_corners eco_before

# Patch and route
set start [clock seconds]
global_route -start_incremental
source $patch
eco_route $top_layer $tile_dir/reports/eco_route_drc.rpt

# Fill, where a site has come free, and the router's checker
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement
drt::check_drc -output_file $tile_dir/reports/10_final_drc.rpt
set markers [[[ord::get_db_block] findMarkerCategory DRC] getMarkerCount]
if {$markers} { error "eco: $markers violations of the routing rules, see reports/10_final_drc.rpt" }
eco_summary $tile_dir/reports/eco.txt
puts "eco: patch and route took [expr {[clock seconds] - $start}] s"

save_stage 10_final
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} { lappend physical_cells [$master getName] }
    }
}
write_verilog -remove_cells $physical_cells $tile_dir/10_final.v

# Slack after, on the extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $tile_dir/10_final.spef
read_spef $tile_dir/10_final.spef
constrain $func_sdc
set_propagated_clock [all_clocks]
report_corners eco_after
eco_report_watched $tile_dir/reports/eco_ends.txt
