# ttr_tile timing model at one corner (CORNER), in a session of its own
# With several corners loaded, every model would get the slow corner's
# clock-to-output times.

source flow/tile_settings.tcl
source flow/tile_setup.tcl

open_stage 7_placed
read_sdc $model_sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

set name ttr_tile_[string tolower $corner]
file mkdir $tile_dir/views
write_timing_model -library_name $name -cell_name $design $tile_dir/views/$name.lib
