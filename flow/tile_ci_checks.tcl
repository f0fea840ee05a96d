# ttr_tile constraint, macro and supply checks in one mode, on the stitched database

source flow/tile_settings.tcl
source flow/tile_setup.tcl

open_stage 6_scan_stitch
set check_sdc constraints/ttr_tile_$::env(MODE).sdc
set check_report $tile_dir/reports/ci_checks_$::env(MODE).txt
set check_legal 0
source flow/ci_checks.tcl
