# Timing under the crosstalk bound, one level (tile, top or flat), mode and corner a session
#
# The bound: sign-off's own extraction of the routed layout, read twice, with
# every coupling capacitance taken twice for late arrivals and not at all for
# early ones, on data and clock nets alike. Every neighbour is then taken to
# switch against the net at the worst time. Common clock path pessimism is
# removed as sign-off removes it, since one clock net cannot be late and early
# in the same cycle. The slow corner is judged for setup and the fast corner
# for hold. The worst paths are listed with their slack under the bound and on
# the extraction as it is (each coupling capacitance once, as sign-off times
# it), and the difference is what coupling costs the path.
#
# Environment: XT_LEVEL, HIER_MODE, HIER_CORNER, HIER_REPORT, XT_TOP_SPEF,
# XT_TILE_SPEF, XT_PATHS (paths listed), and for the flat level the HIER_*
# inputs of scripts/hier_session.tcl.

set xt_level $::env(XT_LEVEL)
set xt_paths [expr {[info exists ::env(XT_PATHS)] ? $::env(XT_PATHS) : 10}]
set xt_top_spef $::env(XT_TOP_SPEF)
set xt_tile_spef $::env(XT_TILE_SPEF)

if {$xt_level eq "flat"} {
    set ::env(HIER_TOP_SPEF) $xt_top_spef
    set ::env(HIER_TILE_SPEF) $xt_tile_spef
    source scripts/hier_session.tcl
} else {
    set mode $::env(HIER_MODE)
    set corner $::env(HIER_CORNER)
    set report_file $::env(HIER_REPORT)
    set results {}
    set report_lines {}
    proc note {line} {
        lappend ::report_lines $line
        puts $line
    }
    proc verdict {passed item detail} {
        lappend ::results $passed
        note [format "%s %s %s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $::mode $::corner $item $detail]
    }
    proc figure {item value} {
        note [format "FIGURE %s %s %s: %s" $::mode $::corner $item $value]
    }
    proc write_report {} {
        file mkdir [file dirname $::report_file]
        set failed [expr {0 in $::results || ![llength $::results]}]
        lappend ::report_lines "END $::mode $::corner [expr {$failed ? "FAIL" : "PASS"}]"
        set file [open $::report_file w]
        puts $file [join $::report_lines \n]
        close $file
        return $failed
    }
    proc give_up {item detail} {
        verdict 0 $item $detail
        write_report
        exit 1
    }
    set sram_lib $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
    set libraries [concat $::env(LIBS_$corner) $sram_lib]
    if {$xt_level eq "tile"} {
        set netlist $::env(XT_TILE_NETLIST)
        set spef $xt_tile_spef
        set design ttr_tile
    } else {
        set netlist $::env(XT_TOP_NETLIST)
        set spef $xt_top_spef
        set design ttr_top
        lappend libraries $::env(TILE_LIB_$corner)
    }
    set sdc_file constraints/${design}_$mode.sdc
    set missing {}
    foreach file [concat $libraries $netlist $spef $sdc_file] {
        if {![file readable $file]} { lappend missing $file }
    }
    if {[llength $missing]} { give_up inputs "missing [join $missing {, }]" }
    note "$design alone, mode $mode, corner $corner"
    note "netlist $netlist with $spef"
    note "constraints $sdc_file"
    foreach lib $libraries { read_liberty $lib }
    read_verilog $netlist
    link_design $design
    if {[catch { read_spef $spef } message]} { give_up inputs "SPEF not read: $message" }
    set ::clock_tree_built 1
    if {[catch { read_sdc $sdc_file } message]} { give_up inputs "constraints not read: $message" }
    set_propagated_clock [all_clocks]
    set sram_cells [get_lib_cells -quiet */fakeram7_64x256]
    if {[llength $sram_cells]} {
        set_timing_derate -early -cell_delay 0.90 $sram_cells
        set_timing_derate -late -cell_delay 1.10 $sram_cells
    }
    sta::with_output_to_variable annotation { report_parasitic_annotation }
    if {![regexp {Found 0 partially unannotated drivers} $annotation]} { give_up inputs "partially annotated drivers" }
}

# Parasitics: FACTOR_LATE and FACTOR_EARLY scale each coupling capacitance
proc read_parasitics {late early} {
    set spefs [list {} $::xt_top_spef]
    if {$::xt_level eq "tile"} { set spefs [list {} $::xt_tile_spef] }
    if {$::xt_level eq "flat"} {
        foreach tile $::tiles { lappend spefs $tile $::xt_tile_spef }
    }
    foreach {path spef} $spefs {
        set where [expr {$path eq "" ? {} : [list -path $path]}]
        if {$late == $early} {
            read_spef {*}$where -coupling_reduction_factor $late $spef
        } else {
            read_spef {*}$where -max -coupling_reduction_factor $late $spef
            read_spef {*}$where -min -coupling_reduction_factor $early $spef
        }
    }
}

set side [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$side eq "max" ? "setup" : "hold"}]

proc worst_paths {side count} {
    set found {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        if {[$path_end is_unconstrained]} continue
        lappend found $path_end
    }
    return $found
}

proc violations {side} {
    set count 0
    set total 0.0
    foreach path_end [find_timing_paths -path_delay $side -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
        if {[$path_end is_unconstrained]} continue
        set slack [get_property $path_end slack]
        if {$slack < 0} {
            incr count
            set total [expr {$total + $slack}]
        }
    }
    list $count $total
}

# Under the bound
if {[catch { read_parasitics 2.0 0.0 } message]} { give_up inputs "bound SPEF not read: $message" }
set bound_paths [worst_paths $side $xt_paths]
if {![llength $bound_paths]} { give_up "$check under the bound" "no constrained path" }
lassign [violations $side] failing total
set listed {}
foreach path_end $bound_paths {
    set start [get_full_name [get_property $path_end startpoint]]
    set end_pin [$path_end pin]
    set end [get_full_name $end_pin]
    set arrival [$path_end data_arrival_time]
    lappend listed [list $start $end [get_property $path_end slack] [sta::time_sta_ui $arrival] $end_pin]
}
set worst [lindex $listed 0]
set worst_bound [lindex $worst 2]

# On the extraction as it is, at the same ends
if {[catch { read_parasitics 1.0 1.0 } message]} { give_up inputs "SPEF not read again: $message" }
set nominal_paths [worst_paths $side 1]
set worst_nominal [get_property [lindex $nominal_paths 0] slack]

note ""
note "Worst $check paths under the bound, with the slack at the same end on the extraction as it is (ps)"
note [format "%-58s %-58s %8s %8s %8s %8s %6s" start end bound nominal cost arrival share]
foreach row $listed {
    lassign $row start end slack arrival end_pin
    set nominal ""
    foreach path_end [find_timing_paths -path_delay $side -to $end_pin -group_path_count 1 -endpoint_path_count 1] {
        set nominal [get_property $path_end slack]
    }
    if {$nominal eq ""} { give_up "$check under the bound" "no path to $end on the extraction as it is" }
    set cost [expr {$nominal - $slack}]
    set share [expr {$arrival > 0 ? 100.0 * $cost / $arrival : 0}]
    note [format "%-58s %-58s %8.1f %8.1f %8.1f %8.1f %5.1f%%" $start $end $slack $nominal $cost $arrival $share]
}
note ""
figure "$check on the extraction as it is" [format "%.1f ps" $worst_nominal]
figure "$check cost of the bound" [format "%.1f ps at the worst end" [expr {$worst_nominal - $worst_bound}]]
verdict [expr {$worst_bound >= 0 && !$failing}] "$check under the bound" \
    [format "%.1f ps, %s -> %s, %d ends below 0 (total %.1f ps)" $worst_bound [lindex $worst 0] [lindex $worst 1] $failing $total]
exit [write_report]
