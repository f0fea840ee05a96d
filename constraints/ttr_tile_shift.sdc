# ttr_tile scan shift mode, 100 MHz
set ttr_mode shift
set ttr_constraints [file dirname [info script]]
source $ttr_constraints/ttr_tile_clock.sdc
source $ttr_constraints/ttr_tile_uncertainty.sdc

# Every scan cell takes SI, and every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

source $ttr_constraints/ttr_tile_drive.sdc
source $ttr_constraints/ttr_tile_io.sdc
