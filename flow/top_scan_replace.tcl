# ttr_top scan replacement, after the floorplan and power grid

source flow/top_settings.tcl
source flow/top_setup.tcl

open_stage 3_power_grid
constrain $func_sdc
source flow/scan_replace.tcl

set report [open $top_dir/reports/4_scan_replace.txt w]
puts $report "scan flops $swapped"
close $report
report_design_area

save_stage 4_scan_replace
