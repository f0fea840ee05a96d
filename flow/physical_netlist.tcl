# Routed netlist of a level (LEVEL, tile or top) with its physical cells and supplies

set level $::env(LEVEL)
source flow/${level}_settings.tcl
source flow/${level}_setup.tcl
set level_dir [set ${level}_dir]

open_stage 10_final
file mkdir $level_dir/views
write_verilog -include_pwr_gnd $level_dir/views/${design}_physical.v
