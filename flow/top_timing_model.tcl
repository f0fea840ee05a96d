# ttr_top timing model and parasitics at one corner (CORNER), in a session of its own
# With several corners loaded, every model would get the slow corner's
# clock-to-output times. The tiles enter by their own model of the corner.

source flow/top_settings.tcl
source flow/top_setup.tcl
set model_sdc constraints/ttr_top_model.sdc

open_stage 10_final
set name ttr_top_[string tolower $corners]
file mkdir $top_dir/views
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $top_dir/views/$name.spef
read_spef $top_dir/views/$name.spef

# The tree is built, so the port budgets count from the registers' mean
# clock arrival on the extracted wires.
set ::clock_tree_built 1
read_sdc $model_sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name $name -cell_name $design $top_dir/views/$name.lib
