# Libraries, constraints and checkpoints of the tile's layout steps

set corner SS
if {[info exists ::env(CORNER)]} {
    set corner $::env(CORNER)
}
foreach lib $::env(LIBS_$corner) {
    read_liberty $lib
}
file mkdir $tile_dir/reports

proc read_cell_lefs {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
}

proc open_stage {name} {
    read_db $::tile_dir/$name.odb
}

# Constraints, wire values and the tool's own settings
proc constrain {sdc} {
    set_dont_use $::env(DONT_USE_CELLS)
    read_sdc $sdc
    source $::platform_dir/setRC.tcl
    foreach hook $::env(FLOW_HOOKS) {
        source $hook
    }
}

proc save_stage {name} {
    write_db $::tile_dir/$name.odb
    write_def $::tile_dir/$name.def
}

proc report_stage {name} {
    estimate_parasitics -placement
    sta::with_output_to_variable text {
        report_design_area
        report_worst_slack -max -digits 1
        report_tns -digits 1
        report_worst_slack -min -digits 1
        report_checks -path_delay max -group_path_count 5 -format end -digits 1
    }
    set report [open $::tile_dir/reports/$name.txt w]
    puts $report $text
    close $report
    puts $text
}

# The scan enable is left free in placement and repair, so that its net is
# timed and gets a buffer tree. The modes hold it by case analysis.
proc free_scan_enable {} {
    unset_case_analysis [get_ports $::scan_enable_port]
}
