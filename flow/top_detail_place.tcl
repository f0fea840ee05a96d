# ttr_top repair and detailed placement at the slow corner

source flow/top_settings.tcl
set corners {SS FF}
source flow/top_setup.tcl

open_stage 6_scan_stitch
constrain $func_sdc
# scan_en stays free for its buffer tree and the hold of the shift paths. Its
# setup paths count in scan shift alone, at ten times the period: through the
# tiles' models scan_en reaches scan_out in about 360 ps, and repair at the
# functional period took such a path for out of reach and stopped early on
# the rest. The later steps leave it out the same way.
free_scan_enable
set_false_path -setup -from [get_ports $scan_enable_port]
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Buffers at the ports, then slew, load and fanout
buffer_ports
repair_design
detailed_placement

repair_timing -setup -setup_margin $setup_margin

# Hold is repaired here at both corners on ideal clocks, so that the buffers in front
# of the SRAM pins (about five a pin) take their room now. The clock tree step repairs
# hold again.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Functional timing, with scan_en held low again as the mode does
set_case_analysis 0 [get_ports $scan_enable_port]
report_stage 7_placed
report_named_paths 7_placed
report_cell_counts 7_placed

save_stage 7_placed
write_verilog $top_dir/7_placed.v
