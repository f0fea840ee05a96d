# ttr_tile functional mode for the block's timing models
# The model leaves out the outside drivers, whose clock driver would be counted
# into every arc, and the clock uncertainty, which the top applies once to
# each path through the block's pins.
set ttr_mode func
set ttr_constraints [file dirname [info script]]
source $ttr_constraints/ttr_tile_clock.sdc

# Scan shift is off in functional operation, so scan_out reads 0.
set_case_analysis 0 [get_ports scan_en]

source $ttr_constraints/ttr_tile_io.sdc
