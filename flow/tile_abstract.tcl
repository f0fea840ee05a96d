# ttr_tile abstract and functional constraints for the top
# Every layer that the tile uses is blocked over its whole outline, so the
# top routes over it on M7 only.

source flow/tile_settings.tcl
source flow/tile_setup.tcl

open_stage 10_final
file mkdir $tile_dir/views
write_abstract_lef -bloat_occupied_layers $tile_dir/views/$design.lef

# Functional constraints as they stand on the routed tile, with the port
# budgets tied to the register nearest the mean clock arrival
read_spef $tile_dir/10_final.spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
write_sdc $tile_dir/views/$design.sdc
