# ttr_tile abstract for the top
# Every layer that the tile uses is blocked over its whole outline, so the
# top routes over it on M7 only.

source flow/tile_settings.tcl
source flow/tile_setup.tcl

open_stage 7_placed
file mkdir $tile_dir/views
write_abstract_lef -bloat_occupied_layers $tile_dir/views/$design.lef
