# ttr_tile timing model and parasitics at one corner (CORNER), in a session of its own
# With several corners loaded, every model would get the slow corner's
# clock-to-output times.

source flow/tile_settings.tcl
source flow/tile_setup.tcl

open_stage 10_final
set name ttr_tile_[string tolower $corner]
file mkdir $tile_dir/views
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $tile_dir/views/$name.spef
read_spef $tile_dir/views/$name.spef

# The tree is built, so the port budgets count from the registers' mean
# clock arrival on the extracted wires.
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name $name -cell_name $design $tile_dir/views/$name.lib
