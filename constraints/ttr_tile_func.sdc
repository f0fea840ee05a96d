# ttr_tile functional mode, 1.122 GHz
set ttr_mode func
set ttr_constraints [file dirname [info script]]
source $ttr_constraints/ttr_tile_clock.sdc
source $ttr_constraints/ttr_tile_uncertainty.sdc

# Scan shift is off in functional operation, so scan_out reads 0.
set_case_analysis 0 [get_ports scan_en]

source $ttr_constraints/ttr_tile_drive.sdc
source $ttr_constraints/ttr_tile_io.sdc
