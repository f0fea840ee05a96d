# ttr_top fill, final checks, database, DEF, netlist and parasitics

source flow/top_settings.tcl
set corners {SS FF}
source flow/top_setup.tcl
source flow/top_clock.tcl

open_stage 9_close
report_cell_counts 10_final

# Last router markers
foreach hook $::env(FINISH_HOOKS) {
    source $hook
}

# Fillers
# Plain fillers only, in each threshold family, since a gap takes the implant
# of its neighbours. Decap cells carry M1 that can break spacing to wires that
# are already routed.
set filler_cells {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
filler_placement $filler_cells
global_connect
check_placement

# The router's own checker, over the filled layout
set drc_report $top_dir/reports/10_final_drc.rpt
drt::check_drc -output_file $drc_report
set markers [regexp -all -line {^\s*violation type:} [read [open $drc_report]]]
if {$markers} { error "final: $markers router violations, see $drc_report" }

save_stage 10_final

# Netlist without taps and fillers, which have no logic
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} { lappend physical_cells [$master getName] }
    }
}
write_verilog -remove_cells $physical_cells $top_dir/10_final.v

# Timing on the extracted wires
# Extraction comes after the database is written, because it drops the
# router's patches.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $top_dir/10_final.spef
read_spef $top_dir/10_final.spef
set ::clock_tree_built 1
constrain $func_sdc
clock_wire_rc
set_propagated_clock [all_clocks]
report_corners 10_final
