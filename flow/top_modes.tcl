# ttr_top slack of one stage in one mode (STAGE, MODE), on the stage's extracted
# wires where it has them and on the placement's estimate otherwise

source flow/top_settings.tcl
set corners {SS FF}
source flow/top_setup.tcl
source flow/top_clock.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
set sdc constraints/ttr_top_$mode.sdc
open_stage $stage

if {[file exists $top_dir/$stage.spef]} {
    read_spef $top_dir/$stage.spef
    set ::clock_tree_built 1
    constrain $sdc
    clock_wire_rc
    set_propagated_clock [all_clocks]
} else {
    constrain_on_tree $sdc
    estimate_parasitics -placement
}
report_corners ${stage}_$mode
