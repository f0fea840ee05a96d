# ttr_tile fill, final checks, database, DEF and netlist

source flow/tile_settings.tcl
source flow/tile_setup.tcl
source flow/tile_corners.tcl

open_stage 9_xtalk

# Fillers
# Plain fillers only, in each threshold family, since a gap takes the
# implant of its neighbours. The decap cells carry M1 that can break spacing
# to wires that are already routed.
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
filler_placement $filler_cells
global_connect
check_placement

# The router's own checker, over the filled layout
drt::check_drc -output_file $tile_dir/reports/10_final_drc.rpt
set markers [[[ord::get_db_block] findMarkerCategory DRC] getMarkerCount]
if {$markers} { error "finish: $markers violations of the routing rules, see reports/10_final_drc.rpt" }

save_stage 10_final

# Netlist without taps and fillers, which have no logic
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} { lappend physical_cells [$master getName] }
    }
}
write_verilog -remove_cells $physical_cells $tile_dir/10_final.v

# Timing on the extracted wires
# Extraction comes after the database is written, because it drops the
# router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $tile_dir/10_final.spef
read_spef $tile_dir/10_final.spef
set ::clock_tree_built 1
constrain $func_sdc
set_propagated_clock [all_clocks]
report_corners 10_final

# Switching windows on these wires, which the screen that writes the tile's
# port kinds for the top needs as input
source scripts/xtalk_windows.tcl
xtalk_write_windows $tile_dir/10_final_windows.tsv tile [get_property [get_clocks clk] period]
