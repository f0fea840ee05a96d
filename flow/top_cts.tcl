# ttr_top clock tree, then repair at the slow and fast corners

source flow/top_settings.tcl
set corners {SS FF}
source flow/top_setup.tcl
source flow/top_clock.tcl
source flow/xtalk_rules.tcl

open_stage 7_placed
constrain $func_sdc

# Keep-outs
# Placement spilled about 150 cells of the output merge into each 2.7 um strip
# above the north tiles, where only M2, M4 and M6 run along the strip, and two of
# their nets came out of the router 40 fF long, far over the slew limit. The
# inner corners of the feeder strip below the south tiles, where the tower data
# turns north to the tile pins, kept the router's last markers. Each row is
# blocked between its taps and end caps, and the cells move out at the next
# legalization.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set fixed_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} { lappend fixed_boxes [$inst getBBox] }
}
proc keep_out {low_x low_y high_x high_y} {
    set low_x [expr {max($low_x, [$::core xMin])}]
    set high_x [expr {min($high_x, [$::core xMax])}]
    foreach row [$::block getRows] {
        set row_box [$row getBBox]
        if {[$row_box yMin] < $low_y || [$row_box yMax] > $high_y || [$row_box xMax] <= $low_x || [$row_box xMin] >= $high_x} continue
        set taken {}
        foreach box $::fixed_boxes {
            if {[$box yMin] != [$row_box yMin] || [$box xMax] <= $low_x || [$box xMin] >= $high_x} continue
            lappend taken [list [$box xMin] [$box xMax]]
        }
        set x [expr {max($low_x, [$row_box xMin])}]
        foreach span [lsort -integer -index 0 $taken] {
            if {[lindex $span 0] > $x} { odb::dbBlockage_create $::block $x [$row_box yMin] [lindex $span 0] [$row_box yMax] }
            set x [expr {max($x, [lindex $span 1])}]
        }
        set end [expr {min($high_x, [$row_box xMax])}]
        if {$x < $end} { odb::dbBlockage_create $::block $x [$row_box yMin] $end [$row_box yMax] }
    }
}
foreach tile {u_tile3 u_tile7} {
    set box [[$block findInst $tile] getBBox]
    keep_out [expr {[$box xMin] - $halo}] [$box yMax] [expr {[$box xMax] + $halo}] [$core yMax]
}
set feeder_corner 8.64
set corner [expr {round($feeder_corner * $dbu)}]
set west [[$block findInst u_tile0] getBBox]
set east [[$block findInst u_tile4] getBBox]
keep_out [$west xMax] [expr {[$west yMin] - $corner / 2}] [expr {[$west xMax] + $corner}] [expr {[$west yMin] + $corner / 2}]
keep_out [expr {[$east xMin] - $corner}] [expr {[$east yMin] - $corner / 2}] [$east xMin] [expr {[$east yMin] + $corner / 2}]
detailed_placement

clock_wire_rc
free_scan_enable_for_repair
set clock_layers M4-M7
# Clock wires under xtalk_clock, per um (kohm, fF)
# scripts/clock_rule_rc.py fits these to release 1.4's sign-off extraction of
# its 227 clock nets of 20 um or more under the rule (M4 to M7), with each pin's
# via stack as a term of its own. The kit's M5 values are 0.0193 and 0.1716.
set clock_rule_resistance 0.01446
set clock_rule_capacitance 0.13875
clock_rule_wire_rc $clock_layers $clock_rule_resistance $clock_rule_capacitance
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Tree
# One tree from clk reaches the eight tiles, the four SRAMs and the 27 clock
# gates. The tree builder counts each tile with the delay that its model gives
# from the clk pin to the tile's registers, so the tile pins are reached about
# 165 ps (SS) ahead of the top's own registers, and it balances the SRAM clock
# pins as registers. The tree builder lays no rule of its own: every clock
# net takes xtalk_clock as soon as the tree stands, and the tree is balanced
# on that rule's wire values.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers -apply_ndr none {*}$::step_options(clock_tree)
xtalk_clock_rule $clock_spacing *1 $clock_leaf_spacing
repair_clock_nets
xtalk_clock_rule $clock_spacing *1 $clock_leaf_spacing

# Repair
# From here on the port budgets follow the tree. Setup binds at SS and hold at
# FF, where the SRAM inputs ask for 50 ps. The setup margin is wide because the
# global routes of the write strobes, from the packet decoder in the south to
# the SRAMs at mid-height, cost about 110 ps more than the placement foretells.
constrain_on_tree $func_sdc
clock_rule_wire_rc $clock_layers $clock_rule_resistance $clock_rule_capacitance
estimate_parasitics -placement
free_scan_enable_for_repair
report_corners 8_cts_tree

# Late branches take stronger gates or buffers before any repair, so that
# hold and setup are repaired on the tree as it will stay
set late_branch_above 8
if {[speed_late_branches SS $late_branch_above 2]} {
    xtalk_clock_rule $clock_spacing *1 $clock_leaf_spacing
    estimate_parasitics -placement
    report_corners 8_cts_late
}
pad_input_hold
set cts_setup_margin 40
set cts_hold_margin 8
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_hold $cts_hold_margin
detailed_placement
check_placement
xtalk_clock_rule $clock_spacing *1 $clock_leaf_spacing

set_case_analysis 0 [get_ports $scan_enable_port]
estimate_parasitics -placement
report_corners 8_cts
report_cell_counts 8_cts

save_stage 8_cts
