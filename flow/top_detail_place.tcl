# ttr_top repair and detailed placement at the slow corner

source flow/top_settings.tcl
set corners {SS FF}
source flow/top_setup.tcl
source flow/spares.tcl

open_stage 6_scan_stitch
constrain $func_sdc
# scan_en stays free for its buffer tree and the hold of the shift paths. Its
# setup paths count in scan shift alone, at ten times the period: through the
# tiles' models scan_en reaches scan_out in about 360 ps, and repair at the
# functional period took such a path for out of reach and stopped early on
# the rest. The later steps leave it out the same way.
free_scan_enable
set_false_path -setup -from [get_ports $scan_enable_port]
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

# Buffers at the ports, then slew, load and fanout
buffer_ports

# Input buffers at their pins
# The top's timing model lumps each input's net into the pin's capacitance, so
# a long net between pin and buffer times the outside driver slower in the
# model than in the layout, and the model's hold at the port turns optimistic
# (by up to 15 ps on link_data with buffers some 26 um in). Each input buffer
# is moved onto its pin and locked there, and repair leaves it alone.
# The south edge holds 960 link inputs 0.16 um apart, whose buffers would fill
# its two lowest rows. East of the last M5 strap the rails of those rows are
# fed from one end alone, and the buffers there dropped 17.7 mV at sign-off,
# over the top's 2.5%. The buffers of the south edge therefore go to the
# lowest eight rows in turn.
# Each link input needs about 50 ps at FF for hold, and release 1.0 gave it a
# BUFx3 and two hold buffers. A delay cell as its input buffer gives most of
# that delay at about a quarter of a BUFx3's power (0.20 against 0.74 uW a
# cell at TT on the workload), and hold repair adds what is left.
set block [ord::get_db_block]
set core [$block getCoreArea]

# A port whose net the placer has already buffered gets no buffer from
# buffer_ports, and that buffer then stood beside the registers. Release 1.0
# had 25 such inputs, and with the packet copy 76, whose nets ran up to 84 um
# from the pin. A timing model lumps that net into the pin's capacitance, and
# it read up to 6.4 ps optimistic for hold there, so such a buffer is placed
# on the pin as well, with its own size.
set south_rows 8
set link_delay_master [[ord::get_db] findMaster $link_input_cell]
set pinned_buffers {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in [list clk $scan_enable_port]} continue
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    set cell [lindex [get_lib_cells -quiet */[[$buffer getMaster] getName]] 0]
    if {$cell eq "" || ![get_property $cell is_buffer]} continue
    if {[string match link_data* [$bterm getName]] && [string match input* [$buffer getName]]} {
        $buffer swapMaster $link_delay_master
    }
    set box [$bterm getBBox]
    set master [$buffer getMaster]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    if {$y == [$core yMin]} {
        set y [expr {$y + ([llength $pinned_buffers] % $south_rows) * [$master getHeight]}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend pinned_buffers $buffer

    # A buffer on a pin inside a register region joins that region, which
    # other cells may not enter.
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach region_box [$region getBoundaries] {
            if {$x >= [$region_box xMin] && $x < [$region_box xMax] && $y >= [$region_box yMin] && $y < [$region_box yMax]} {
                $group addInst $buffer
            }
        }
    }
}
detailed_placement
foreach buffer $pinned_buffers {
    $buffer setPlacementStatus LOCKED
    set_dont_touch [get_cells [$buffer getName]]
}
puts "input buffers locked at their pins: [llength $pinned_buffers]"

repair_design
detailed_placement

repair_timing -setup -setup_margin $setup_margin

# Hold is repaired here at both corners on ideal clocks, so that the buffers in front
# of the SRAM pins (about five a pin) take their room now. The clock tree step repairs
# hold again.
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Spare cells in the free sites near their grid points
spare_place
check_placement

# Functional timing, with scan_en held low again as the mode does
set_case_analysis 0 [get_ports $scan_enable_port]
report_stage 7_placed
report_named_paths 7_placed
report_cell_counts 7_placed

save_stage 7_placed
write_verilog $top_dir/7_placed.v
