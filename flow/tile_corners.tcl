# Slow and fast corners of the tile's steps after placement, and their report

foreach lib $::env(LIBS_FF) {
    read_liberty $lib
}
define_scene SS -liberty $::env(LIBS_SS)
define_scene FF -liberty $::env(LIBS_FF)

# The platform prices clock wires at 51 ohm/um, while the tree runs on M5 at
# about 19, so its estimate would be far too slow. Set after each setRC.
proc clock_wire_rc {} {
    set_wire_rc -clock -layer M5
}

# Constraints on a built tree (SDC)
# The port budgets count from the registers' mean clock arrival, which needs
# the tree and its wires, so the constraints are read once more after the
# estimate. Reading them holds scan_en again, which repair must leave free.
proc constrain_on_tree {sdc} {
    constrain $sdc
    clock_wire_rc
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    free_scan_enable
}

# Hold repair
# The kit's delay cells are freed for this repair alone. One HB4xp67 gives
# about the delay of two BUFx4 at FF, for a sixth of their energy per edge,
# and the table inputs switch in nearly every cycle.
proc repair_hold {margin} {
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin
    set_dont_use $delay_cells
}

# Slack at each corner and the clock figures, into reports/NAME.txt
proc report_corners {name} {
    set lines [list [format "%-6s %10s %10s %10s %10s" corner "setup ps" "TNS ps" "hold ps" "THS ps"]]
    foreach scene {SS FF} {
        set row [list $scene]
        foreach side {max min} {
            set worst [lindex [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] 0]
            lappend row [expr {$worst eq "" ? "none" : [format %.1f [expr {[$worst slack] * 1e12}]]}]
            set total 0.0
            foreach path [find_timing_paths -path_delay $side -scenes $scene -slack_max 0 \
                              -group_path_count 100000 -endpoint_path_count 1] {
                set total [expr {$total + [$path slack] * 1e12}]
            }
            lappend row [format %.1f $total]
        }
        lappend lines [format "%-6s %10s %10s %10s %10s" {*}$row]
    }

    set slews {}
    foreach pin [all_registers -clock_pins] {
        lappend slews [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    lappend lines "" [format "register clock pins %d, slowest edge %.1f ps (SS)" \
                          [llength $slews] [tcl::mathfunc::max {*}$slews]]
    sta::with_output_to_variable clock_text {
        foreach scene {SS FF} {
            report_clock_latency -scenes $scene -digits 1
            report_clock_skew -scenes $scene -digits 1
        }
        report_design_area
    }
    lappend lines $clock_text

    set report [open $::tile_dir/reports/$name.txt w]
    puts $report [join $lines \n]
    close $report
    puts [join $lines \n]
}
