# ttr_top scan stitching by location, after the first global placement

source flow/top_settings.tcl
source flow/top_setup.tcl

open_stage 5_global_place
constrain $func_sdc

set scan_report $top_dir/reports/scan_chains.txt
source flow/scan_stitch.tcl

save_stage 6_scan_stitch
set netlist_stem $top_dir/6_scan_stitch
source flow/write_netlists.tcl
