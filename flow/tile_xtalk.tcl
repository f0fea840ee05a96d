# ttr_tile repair under crosstalk, on the routed layout extracted as sign-off extracts it (flow/xtalk_repair.tcl)

source flow/tile_settings.tcl
source flow/tile_setup.tcl
source flow/tile_corners.tcl
source flow/xtalk_rules.tcl
source scripts/xtalk_windows.tcl
source flow/xtalk_repair.tcl

set corners {SS FF}
open_stage 9_route
set xtalk_dir $tile_dir
set xtalk_level tile
set xtalk_macro_lefs {}
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
constrain $func_sdc
clock_wire_rc
set_propagated_clock [all_clocks]
free_scan_enable

# Rounds
# Release 1.5's tile met every target but one under windows: a carry path of
# the reading select (reached_s5 to distance_s6) missed setup by 0.6 ps, and
# by 2.4 ps flat in the top, where the tile's clock comes 2 ps later. The setup
# margin covers that difference. As at the top, each round mends slew and
# capacitance on the extraction first, and screens and cures the judged nets.
# Hold repair mends missed ends alone: with the repair's own padding of narrow
# ends, the first layout took 444 delay cells for 3 ps of margin.
set xtalk_rounds 2
set xtalk_setup_margin 8
set xtalk_hold_margin 3
set xtalk_squeezed_hold 0
set xtalk_squeezed_setup 30
set xtalk_last_round 4
# Ruled nets are routed anew here: keeping their wires gained the tile nothing
# (17 and 25 rule spacing violations against 14 and 24).
set xtalk_keep_ruled_wires 0
set xtalk_glitch_bar 0.22
set xtalk_glitch_um 20
set xtalk_screen_libs_SS [list $platform_dir/lib/NLDM/fakeram7_64x256.lib]
set xtalk_screen_libs_FF $xtalk_screen_libs_SS
set xtalk_screen_rules {xtalk_clock=3 xtalk_quiet=3}
set xtalk_screen_options {}
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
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
        repair_timing -setup -setup_margin $xtalk_setup_margin
        unset_dont_use $delay_cells
        repair_timing -hold -hold_margin $xtalk_hold_margin {*}$::step_options(xtalk_hold)
        set_dont_use $delay_cells
    }
    xtalk_rules
    foreach hook $::env(RULE_HOOKS) {
        source $hook
    }
    if {![route_changed $before $round]} break
}
save_stage 9_xtalk
