# ttr_top repair under crosstalk, on the routed layout extracted as sign-off extracts it (flow/xtalk_repair.tcl)

source flow/top_settings.tcl
set corners {SS FF}
source flow/top_setup.tcl
source flow/top_clock.tcl
source flow/xtalk_rules.tcl
source scripts/xtalk_windows.tcl
source flow/xtalk_repair.tcl

open_stage 9_route
set xtalk_dir $top_dir
set xtalk_level top
set xtalk_macro_lefs [list $sram_lef $::env(TILE_LEF)]
set clock_layers M4-M7
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
constrain $func_sdc
clock_wire_rc
set_propagated_clock [all_clocks]
pad_input_hold

# Rounds
# Each round first mends slew and capacitance on the extraction as it is, as
# sign-off judges them (the hold cells of the round before can leave a slow
# input), and then repairs setup and hold on its windowed copy. A repaired net
# is timed on its estimate until the next extraction, so the next round takes
# up what the estimate missed. Every round screens the judged nets for
# glitches on its extraction, with the check's own screen, and cures those
# over a bar 3 points under the check's ahead of the timing repair, so that
# the repair sees the cures' cells. The last rounds only mend slew, and
# repair timing again only where they cure, until a round changes nothing.
# With five rounds in all, the last one's cures and repair were routed after
# the last look: the check then read the top 3.1 ps short of setup and 7.2 ps
# short of hold under windows, where that round's extraction had read +4.6
# and +0.7 ps.
set xtalk_rounds 3
set xtalk_last_round 7
set xtalk_setup_margin 5
set xtalk_hold_margin 3
set xtalk_squeezed_hold 0
set xtalk_squeezed_setup 30
set xtalk_keep_ruled_wires 1
set xtalk_glitch_bar 0.22
set xtalk_glitch_um 20
set xtalk_screen_libs_SS [list $sram_lib $::env(TILE_LIB_SS)]
set xtalk_screen_libs_FF [list $sram_lib $::env(TILE_LIB_FF)]
set xtalk_screen_rules [list xtalk_clock=[string trimleft $clock_spacing *] \
    xtalk_clock_leaf=[string trimleft $clock_leaf_spacing *] xtalk_quiet=3]
set xtalk_screen_options [list --tile-kinds $::env(TILE_KINDS)]
set top_layer [lindex [split $signal_layers -] 1]
for {set round 1} {$round <= $xtalk_last_round} {incr round} {
    set spef [extract_layout $round]
    set before [cell_states]
    global_route -start_incremental
    read_spef $spef
    report_corners 9_xtalk_${round}_nominal
    repair_design
    read_windowed $spef $round
    set cured [cure_glitches [screen_glitches $round $spef $xtalk_glitch_bar] $xtalk_glitch_um]
    if {$round <= $xtalk_rounds || $cured} {
        space_squeezed $xtalk_squeezed_hold $xtalk_squeezed_setup
        repair_timing -setup -setup_margin $xtalk_setup_margin {*}$::step_options(xtalk_setup)
        repair_hold $xtalk_hold_margin
        # the judged nets that the repair made take the cures' drive and span
        # before they are routed, since the screen sees them a round later
        cure_glitches [new_judged_nets $before] $xtalk_glitch_um
    }
    # the nets that the repair adds take their rules before they are routed
    xtalk_rules $clock_spacing *1 *3 *1 2 4 $quiet_min_um $clock_leaf_spacing
    foreach hook $::env(RULE_HOOKS) {
        source $hook
    }
    if {![route_changed $before $round]} break
    if {$round == $xtalk_last_round} { puts "xtalk: the last round changed the layout, and no screen follows it" }
}
save_stage 9_xtalk
