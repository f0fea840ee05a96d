# Picture of the routed tile, drawn by OpenROAD from the DEF (IMAGE_DEF, IMAGE_FILE)

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
read_def $::env(IMAGE_DEF)

# About 600 pixels over the tile's height
set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
set resolution [expr {$height / 600.0}]

set views {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
}
append views "save_image -resolution $resolution [file normalize $::env(IMAGE_FILE)]\n"
gui::show $views false
