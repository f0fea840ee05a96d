# ttr_tile repair and detailed placement at the slow corner

source flow/tile_settings.tcl
source flow/tile_setup.tcl

open_stage 6_scan_stitch
constrain $func_sdc
free_scan_enable
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Buffers at the ports, then slew, load and fanout
buffer_ports
repair_design
detailed_placement

repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement

# Functional timing, with scan_en held low again as the mode does
set_case_analysis 0 [get_ports $scan_enable_port]
report_stage 7_placed
set report_file $tile_dir/reports/7_placed_paths.txt
source flow/tile_report_paths.tcl

save_stage 7_placed
write_verilog $tile_dir/7_placed.v
