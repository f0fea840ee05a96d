# ttr_top slew and capacitance closed on the extraction after the crosstalk step

source flow/top_settings.tcl
set corners {SS FF}
source flow/top_setup.tcl
source flow/top_clock.tcl
source flow/xtalk_rules.tcl
source scripts/xtalk_windows.tcl
source flow/xtalk_repair.tcl

open_stage 9_xtalk
set xtalk_dir $top_dir
set xtalk_level top
set xtalk_macro_lefs [list $sram_lef $::env(TILE_LEF)]
set xtalk_keep_ruled_wires 1
set clock_layers M4-M7
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
constrain $func_sdc
clock_wire_rc
set_propagated_clock [all_clocks]
set top_layer [lindex [split $signal_layers -] 1]

# Rounds
# The crosstalk step's last round can change the layout after its last
# extraction: on release 1.6's first layout one repair buffer's output then
# read 320.9 ps of slew at sign-off against the limit of 320. These rounds
# mend slew and capacitance alone on the extraction of the layout as it
# stands, until one changes nothing.
for {set round 8} {$round <= 9} {incr round} {
    set spef [extract_layout $round]
    set before [cell_states]
    global_route -start_incremental
    read_spef $spef
    repair_design
    xtalk_rules $clock_spacing *1 *3 *1 2 4 $quiet_min_um
    foreach hook $::env(RULE_HOOKS) {
        source $hook
    }
    if {![route_changed $before $round]} break
}
save_stage 9_close
