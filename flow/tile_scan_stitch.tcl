# ttr_tile scan stitching by location, after the first global placement

source flow/tile_settings.tcl
source flow/tile_setup.tcl

open_stage 5_global_place
constrain $func_sdc

set scan_report $tile_dir/reports/scan_chains.txt
source flow/scan_stitch.tcl

save_stage 6_scan_stitch
set netlist_stem $tile_dir/6_scan_stitch
source flow/write_netlists.tcl
