# Constraints of one mode (MODE) as they stand on a routed level (LEVEL, tile or top)
# The SDC is written back by the timer, so that the sourced files, the loops
# and the port budgets against the mean clock arrival become plain commands.

set level $::env(LEVEL)
set mode $::env(MODE)
source flow/${level}_settings.tcl
source flow/${level}_setup.tcl
set level_dir [set ${level}_dir]

open_stage 10_final
read_spef $level_dir/10_final.spef
set ::clock_tree_built 1
read_sdc constraints/${design}_$mode.sdc
set_propagated_clock [all_clocks]
file mkdir $level_dir/views
write_sdc $level_dir/views/${design}_$mode.sdc
