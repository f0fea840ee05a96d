# ttr_top first global placement, ahead of scan stitching

source flow/top_settings.tcl
source flow/top_setup.tcl

open_stage 4_scan_replace
constrain $func_sdc
free_scan_enable
set_routing_layers -signal $signal_layers

# Register regions
# The link register and its clock gates stay in the feeder strip under the link_data
# pins, and the output merge at the north end of the spine under the trig_data pins.
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
set west [[$block findInst u_tile0] getBBox]
set east [[$block findInst u_tile4] getBBox]
set north [[$block findInst u_tile3] getBBox]
proc register_region {name cells box} {
    set region [odb::dbRegion_create $::block $name]
    odb::dbBox_create $region {*}$box
    $region setRegionType INCLUSIVE
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells {
        $group addInst $inst
    }
    puts "region $name: [llength $cells] cells"
}
proc with_gates {registers} {
    concat $registers [lmap name [gates_of $registers] { $::block findInst $name }]
}
register_region feeder [with_gates [registers_of_ports link_data*]] \
    [list [$core xMin] [$core yMin] [$core xMax] [expr {[$west yMin] - $halo}]]
register_region merge [with_gates [registers_driving trig_data*]] \
    [list [expr {[$west xMax] + $halo}] [expr {[$north yMax] - round($merge_depth * $dbu)}] \
         [expr {[$east xMin] - $halo}] [$core yMax]]

global_placement -timing_driven -density $place_density

report_stage 5_global_place
save_stage 5_global_place
