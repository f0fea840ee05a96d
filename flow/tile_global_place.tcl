# ttr_tile first global placement, ahead of scan stitching

source flow/tile_settings.tcl
source flow/tile_setup.tcl

open_stage 4_scan_replace
constrain $func_sdc
free_scan_enable
set_routing_layers -signal $signal_layers -clock $clock_layers

global_placement -timing_driven -density $place_density

report_stage 5_global_place
save_stage 5_global_place
