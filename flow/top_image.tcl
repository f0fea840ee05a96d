# Pictures of the top drawn by OpenROAD from the DEF: the layout and, when a report of
# crowded places is given, those places as markers

source flow/top_settings.tcl
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_lef $sram_lef
read_lef $::env(TILE_LEF)
read_def $::env(IMAGE_DEF)

set image_dir [file normalize $::env(IMAGE_DIR)]
set name $::env(IMAGE_NAME)
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr {$height / 800.0}]

set views {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Misc/Detailed view" visible true
}
append views "save_image -resolution $resolution $image_dir/$name.png\n"

# Places that the router's forecast finds crowded, as markers over the macros
if {[info exists ::env(IMAGE_CONGESTION)]} {
    set congestion [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] Congestion \
        [file normalize $::env(IMAGE_CONGESTION)]]
    puts "image: [$congestion getMarkerCount] crowded places"
    append views "gui::select_marker_category $congestion\n"
    append views "gui::set_display_controls {Instances/StdCells/*} visible false\n"
    append views "save_image -resolution $resolution $image_dir/${name}_congestion.png\n"
}

gui::show $views false
