# ttr_tile clock tree, then repair at the slow and fast corners

source flow/tile_settings.tcl
source flow/tile_setup.tcl
source flow/tile_corners.tcl
source flow/xtalk_rules.tcl

open_stage 7_placed
constrain $func_sdc
clock_wire_rc

# Clock wires under xtalk_clock, per um (kohm, fF)
# scripts/clock_rule_rc.py fits these to release 1.4's sign-off extraction of
# its 68 clock nets of 20 um or more under the rule (M4 to M6), with each pin's
# via stack as a term of its own. The kit's M5 values are 0.0193 and 0.1716.
set clock_rule_resistance 0.01803
set clock_rule_capacitance 0.12527
clock_rule_wire_rc $clock_layers $clock_rule_resistance $clock_rule_capacitance
free_scan_enable
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Tree
# The tree runs from clk through the 29 clock gates to every flop. Its skew
# is bounded because every port of the tile reads or drives a register, and
# those registers must stay near the mean arrival that the port budgets count
# from. A leaf cluster may span 30 um: at 20 um the diameter and not the
# 24-sink limit bounded the clusters, which took about 200 leaf buffers for
# 2,382 registers.
# The tree builder lays no rule of its own, because every clock net takes
# xtalk_clock as soon as the tree stands, and the tree is balanced on that
# rule's wire values.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $tree_buffers -apply_ndr none \
    -sink_clustering_size 24 -sink_clustering_max_diameter 30 {*}$::step_options(clock_tree)
xtalk_clock_rule
repair_clock_nets
xtalk_clock_rule
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners 8_cts_tree

# Repair
# From here on the port budgets follow the tree. Setup binds at SS and hold
# at FF, and the hold margin covers the few picoseconds by which a block reads
# worse in flat timing at the top. The setup margin is the 15 ps that sign-off
# must keep; release 1.0 aimed at 25 and signed off at +41 ps, with cells
# sized up for slack that nothing needed.
constrain_on_tree $func_sdc
clock_rule_wire_rc $clock_layers $clock_rule_resistance $clock_rule_capacitance
estimate_parasitics -placement
set cts_setup_margin 15
set cts_hold_margin 12
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_hold $cts_hold_margin
detailed_placement
check_placement
xtalk_clock_rule

set_case_analysis 0 [get_ports $scan_enable_port]
estimate_parasitics -placement
report_corners 8_cts

save_stage 8_cts
