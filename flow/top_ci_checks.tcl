# ttr_top constraint, macro and supply checks in one mode, on the placed database

source flow/top_settings.tcl
source flow/top_setup.tcl

open_stage 7_placed
set check_sdc constraints/ttr_top_$::env(MODE).sdc
set check_report $top_dir/reports/ci_checks_$::env(MODE).txt
set check_legal 1
source flow/ci_checks.tcl
