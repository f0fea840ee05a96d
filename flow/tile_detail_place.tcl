# ttr_tile repair and detailed placement at the slow corner

source flow/tile_settings.tcl
source flow/tile_setup.tcl
source flow/spares.tcl

open_stage 6_scan_stitch
constrain $func_sdc
free_scan_enable
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

# Buffers at the ports, then slew, load and fanout
buffer_ports

# Delay cells on the table inputs
# A table input may change at the mean clock arrival, and its register sits
# behind a clock gate that clocks it some 17 ps later at FF, so each input path
# needs about 30 ps there. Release 1.0 took a BUFx2 and two BUFx4 hold buffers
# for it, and one delay cell gives it for a sixth of their energy per edge.
# The cell stands on its pin and stays there, because the timing model lumps
# the pin's net into the pin's capacitance, which the top's nets then drive.
set block [ord::get_db_block]
set core [$block getCoreArea]
set delay_master [[ord::get_db] findMaster $input_delay_cell]
set delayed_inputs {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![regexp {^(tower|gain|offset|drawer|walk)_} [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {![string match input* [$inst getName]]} continue
        $inst swapMaster $delay_master
        set box [$bterm getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$delay_master getWidth])}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$delay_master getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        lappend delayed_inputs $inst
    }
}
detailed_placement
foreach inst $delayed_inputs {
    $inst setPlacementStatus LOCKED
    set_dont_touch [get_cells [$inst getName]]
}
puts "table inputs with a delay cell at the pin: [llength $delayed_inputs]"
repair_design
detailed_placement

repair_timing -setup -setup_margin $setup_margin
detailed_placement

# Spare cells in the free sites near their grid points
spare_place
check_placement

# Functional timing, with scan_en held low again as the mode does
set_case_analysis 0 [get_ports $scan_enable_port]
report_stage 7_placed
set report_file $tile_dir/reports/7_placed_paths.txt
source flow/tile_report_paths.tcl

save_stage 7_placed
write_verilog $tile_dir/7_placed.v
