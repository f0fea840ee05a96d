# ttr_tile functional mode for the block's timing models
# The model leaves out the outside drivers, whose clock driver would be counted
# into every arc, and the clock uncertainty, which the top applies once to
# each path through the block's pins.
set ttr_mode func
set ttr_constraints [file dirname [info script]]
source $ttr_constraints/ttr_tile_clock.sdc

# scan_en stays free here, so that the models keep the scan paths to
# scan_out and from scan_en; the top holds it in each of its modes.

source $ttr_constraints/ttr_tile_io.sdc
