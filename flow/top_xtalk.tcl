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

# Late branches of the tree
# The tree builder balances gated against free branches coarsely, and on
# release 1.5 the sinks behind the feeder's tower gates 0 and 1 came 20 ps
# after the median of the top's registers (375 against 354 ps at SS). Their
# one-fold gates drive their branches' roots through 6.7 kohm, the slowest
# stage of the tree. The clock cell nearest above each sink that ends more
# than ABOVE ps after the median (its clock gate, else the buffer that drives
# it) takes the next drive of its kind, in up to PASSES passes, and the
# gates' larger drives are freed for this alone.
proc speed_late_branches {scene above passes} {
    set steps {ICGx1 ICGx2 ICGx2 ICGx3 BUFx4 BUFx8 BUFx8 BUFx12}
    set gate_cells [get_lib_cells {*/ICGx2_ASAP7_75t_* */ICGx3_ASAP7_75t_*}]
    unset_dont_use $gate_cells
    set swapped {}
    set kept {}
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set middles [dict create]
        foreach pin [all_registers -clock_pins -edge_triggered] {
            set master [[[$pin instance] cell] name]
            if {$master eq $::tile_master} continue
            if {[free_spare_flop $pin]} continue
            lassign [rising_arrival $pin $scene] early late
            dict set middles [get_full_name $pin] [expr {($early + $late) / 2.0}]
        }
        set sorted [lsort -real [dict values $middles]]
        set target [expr {[lindex $sorted [expr {[llength $sorted] / 2}]] + $above}]
        set cells [dict create]
        dict for {name middle} $middles {
            if {$middle <= $target} continue
            set cell [late_branch_cell [get_pins $name]]
            if {$cell ne ""} { dict set cells [get_full_name $cell] $cell }
        }
        set count 0
        dict for {name cell} $cells {
            set master [get_property $cell ref_name]
            if {![regexp {^(ICGx\d|BUFx\d+)_(ASAP7_75t_[A-Z]+)$} $master -> drive flavour]
                || ![dict exists $steps $drive]} {
                lappend kept "$name $master"
                continue
            }
            set stronger [dict get $steps $drive]_$flavour
            replace_cell $cell $stronger
            lappend swapped "$name $master -> $stronger"
            incr count
        }
        puts "late branches, pass $pass: median + $above ps = [format %.1f $target] ps, [dict size $cells] cells above it, $count made stronger"
        if {!$count} break
    }
    set_dont_use $gate_cells
    foreach line $swapped { puts "late branches: $line" }
    foreach line [lsort -unique $kept] { puts "late branches: $line has no stronger step" }
    return [llength $swapped]
}

# The clock gate above a sink, else the cell that drives its clock net
proc late_branch_cell {pin} {
    set here $pin
    set first ""
    for {set depth 0} {$depth < 12} {incr depth} {
        set net [get_nets -quiet -of_objects $here]
        if {$net eq ""} break
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} break
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} { return $cell }
        if {$first eq ""} { set first $cell }
        if {![regexp {^(BUF|INV)} $master]} break
        set here [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    }
    return $first
}

# Rounds
# Each round first mends slew and capacitance on the extraction as it is, as
# sign-off judges them (the hold cells of the round before can leave a slow
# input), and then repairs setup and hold on its windowed copy. A repaired net
# is timed on its estimate until the next extraction, so the next round takes
# up what the estimate missed. Every round screens the judged nets for
# glitches on its extraction, with the check's own screen, and cures those
# over a bar 3 points under the check's; the last rounds only mend and cure,
# until a round changes nothing.
set xtalk_rounds 3
set xtalk_last_round 5
set xtalk_setup_margin 5
set xtalk_hold_margin 3
set xtalk_squeezed_hold 0
set xtalk_squeezed_setup 30
set xtalk_glitch_bar 0.22
set xtalk_glitch_um 20
set xtalk_screen_libs_SS [list $sram_lib $::env(TILE_LIB_SS)]
set xtalk_screen_libs_FF [list $sram_lib $::env(TILE_LIB_FF)]
set xtalk_screen_rules [list xtalk_clock=[string trimleft $clock_spacing *] xtalk_quiet=3]
set xtalk_screen_options [list --tile-kinds $::env(TILE_KINDS)]
set top_layer [lindex [split $signal_layers -] 1]
set late_branch_above 8
for {set round 1} {$round <= $xtalk_last_round} {incr round} {
    set spef [extract_layout $round]
    set before [cell_states]
    global_route -start_incremental
    read_spef $spef
    if {$round == 1} {
        speed_late_branches SS $late_branch_above 2
    }
    repair_design
    read_windowed $spef $round
    set over [screen_glitches $round $spef $xtalk_glitch_bar]
    if {$round <= $xtalk_rounds} {
        space_squeezed $xtalk_squeezed_hold $xtalk_squeezed_setup
        repair_timing -setup -setup_margin $xtalk_setup_margin {*}$::step_options(xtalk_setup)
        repair_hold $xtalk_hold_margin
    }
    cure_glitches $over $xtalk_glitch_um
    # the nets that the repair adds take their rules before they are routed
    xtalk_rules $clock_spacing *1 *3 *1 2 4 $quiet_min_um
    foreach hook $::env(RULE_HOOKS) {
        source $hook
    }
    if {![route_changed $before $round] && $round > $xtalk_rounds} break
    if {$round == $xtalk_last_round} { puts "xtalk: the last round changed the layout, and no screen follows it" }
}
save_stage 9_xtalk
