# ttr_top abstract
# Every layer that the top uses, M1 to M9, is blocked over its whole outline.

source flow/top_settings.tcl
source flow/top_setup.tcl

open_stage 10_final
file mkdir $top_dir/views
write_abstract_lef -bloat_occupied_layers $top_dir/views/$design.lef
