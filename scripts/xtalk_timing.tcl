# Timing under the crosstalk bound and under switching windows, one level (tile, top or flat), mode and corner a session
#
# The bound: sign-off's own extraction of the routed layout, read twice, with
# every coupling capacitance taken twice for late arrivals and not at all for
# early ones, on data and clock nets alike, so that every neighbour switches
# against the net at the worst time. Its arrivals give each net's switching
# windows (scripts/xtalk_windows.tcl), and the extraction is read again with
# the couplings between nets that never switch together grounded, so that
# only overlapping neighbours take the bound's factors. Common clock path
# pessimism is removed as sign-off removes it. The slow corner is judged for
# setup and the fast corner for hold, under windows; the bound is reported
# beside it, and every end's windowed cost must lie between nothing and its
# cost under the bound.
#
# Environment: XT_LEVEL, HIER_MODE, HIER_CORNER, HIER_REPORT, XT_TOP_SPEF,
# XT_TILE_SPEF, XT_WINDOWED_DIR, XT_PYTHON, XT_PATHS (paths listed), and for
# the flat level the HIER_* inputs of scripts/hier_session.tcl.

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

# Parasitics: the bound, the windowed analysis or the extraction as it is
# Under windows, scripts/xtalk_windowed_spef.py has grounded every coupling
# capacitance between nets that never switch together, so the same factors
# then reach only the couplings whose windows overlap.
proc read_parasitics {kind} {
    set top $::xt_top_spef
    set tile $::xt_tile_spef
    if {$kind eq "windowed"} {
        set top $::windowed_spef(top)
        set tile $::windowed_spef(tile)
    }
    set spefs [list {} $top]
    if {$::xt_level eq "tile"} { set spefs [list {} $tile] }
    if {$::xt_level eq "flat"} {
        foreach instance $::tiles { lappend spefs $instance $tile }
    }
    foreach {path spef} $spefs {
        set where [expr {$path eq "" ? {} : [list -path $path]}]
        if {$kind eq "nominal"} {
            read_spef {*}$where -coupling_reduction_factor 1.0 $spef
        } else {
            read_spef {*}$where -max -coupling_reduction_factor 2.0 $spef
            read_spef {*}$where -min -coupling_reduction_factor 0.0 $spef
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

# Slack of every constrained end, and the listed worst paths
proc end_slacks {side} {
    set slacks [dict create]
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$path_end is_unconstrained]} continue
        dict set slacks [get_full_name [$path_end pin]] [get_property $path_end slack]
    }
    return $slacks
}

proc path_rows {side count} {
    set rows {}
    foreach path_end [worst_paths $side $count] {
        lappend rows [list [get_full_name [get_property $path_end startpoint]] [get_full_name [$path_end pin]] \
                          [get_property $path_end slack] [sta::time_sta_ui [$path_end data_arrival_time]]]
    }
    return $rows
}

proc failing {slacks} {
    set count 0
    set total 0.0
    foreach slack [dict values $slacks] {
        if {$slack < 0} {
            incr count
            set total [expr {$total + $slack}]
        }
    }
    list $count $total
}

set clocks [all_clocks]
if {[llength $clocks] != 1} { give_up inputs "[llength $clocks] clocks, the windows need one" }
set period [get_property $clocks period]

# Under the bound, where the windows are taken
if {[catch { read_parasitics bound } message]} { give_up inputs "bound SPEF not read: $message" }
set rows(bound) [path_rows $side $xt_paths]
if {![llength $rows(bound)]} { give_up "$check under the bound" "no constrained path" }
set slacks(bound) [end_slacks $side]
source scripts/xtalk_windows.tcl
set windows_dir $::env(XT_WINDOWED_DIR)
set windows_file $windows_dir/windows_${xt_level}_${mode}_${corner}.tsv
set counts [xtalk_write_windows $windows_file $xt_level $period]
note "switching windows in $windows_file, period $period ps: [dict get $counts window] nets with windows"
note "held by case analysis or a tie: [dict get $counts constant0] at 0, [dict get $counts constant1] at 1"
note "no arrival, taken to switch at any time: [dict get $counts none]"

# Windowed SPEFs
set parts [expr {$xt_level eq "flat" ? {top top tile tile} : ($xt_level eq "tile" ? {tile all} : {top all})}]
foreach {name part} $parts {
    set source [expr {$name eq "top" ? $xt_top_spef : $xt_tile_spef}]
    set windowed_spef($name) $windows_dir/${xt_level}_${mode}_${corner}_$name.spef
    if {[catch { exec $::env(XT_PYTHON) scripts/xtalk_windowed_spef.py --spef $source --windows $windows_file \
                     --part $part --out $windowed_spef($name) } message]} {
        give_up windows "$name SPEF not windowed: $message"
    }
    note $message
}
if {![info exists windowed_spef(top)]} { set windowed_spef(top) $xt_top_spef }
if {![info exists windowed_spef(tile)]} { set windowed_spef(tile) $xt_tile_spef }

# Under windows
if {[catch { read_parasitics windowed } message]} { give_up inputs "windowed SPEF not read: $message" }
set rows(windowed) [path_rows $side $xt_paths]
set slacks(windowed) [end_slacks $side]

# On the extraction as it is
if {[catch { read_parasitics nominal } message]} { give_up inputs "SPEF not read again: $message" }
set slacks(nominal) [end_slacks $side]

# Each end's windowed cost must lie between nothing and its bound's cost
set tolerance 0.05
set outside {}
set compared 0
dict for {end windowed} $slacks(windowed) {
    foreach kind {bound nominal} {
        if {![dict exists $slacks($kind) $end]} { give_up "windowed cost" "end $end has no $kind slack" }
    }
    set bound [dict get $slacks(bound) $end]
    set nominal [dict get $slacks(nominal) $end]
    incr compared
    if {$nominal - $windowed < -$tolerance || $windowed - $bound < -$tolerance} {
        lappend outside [format "%s (nominal %.2f, windowed %.2f, bound %.2f)" $end $nominal $windowed $bound]
    }
}
if {$compared != [dict size $slacks(bound)] || $compared != [dict size $slacks(nominal)]} {
    give_up "windowed cost" "ends differ: $compared windowed, [dict size $slacks(bound)] bound, [dict size $slacks(nominal)] nominal"
}

proc path_table {title kind} {
    note ""
    note $title
    note [format "%-58s %-58s %8s %8s %8s %8s %8s %8s %6s" start end windowed bound nominal "cost w" "cost b" arrival share]
    foreach row $::rows($kind) {
        lassign $row start end slack arrival
        set windowed [dict get $::slacks(windowed) $end]
        set bound [dict get $::slacks(bound) $end]
        set nominal [dict get $::slacks(nominal) $end]
        set cost [expr {$nominal - $windowed}]
        set share [expr {$arrival > 0 ? 100.0 * $cost / $arrival : 0}]
        note [format "%-58s %-58s %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f %5.1f%%" $start $end \
                  $windowed $bound $nominal $cost [expr {$nominal - $bound}] $arrival $share]
    }
}
path_table "Worst $check paths under windows, with the slack at the same end under the bound and on the extraction as it is (ps)" windowed
path_table "Worst $check paths under the bound (ps)" bound
note ""

proc worst_end {slacks} {
    set worst ""
    dict for {end slack} $slacks {
        if {$worst eq "" || $slack < [lindex $worst 1]} { set worst [list $end $slack] }
    }
    return $worst
}
lassign [worst_end $slacks(nominal)] nominal_end worst_nominal
lassign [failing $slacks(bound)] bound_failing bound_total
lassign [failing $slacks(windowed)] windowed_failing windowed_total
set worst_bound [lindex $rows(bound) 0]
set worst_windowed [lindex $rows(windowed) 0]
figure "$check on the extraction as it is" [format "%.1f ps" $worst_nominal]
figure "$check under the bound" [format "%.1f ps, %s -> %s, %d ends below 0 (total %.1f ps)" \
    [lindex $worst_bound 2] [lindex $worst_bound 0] [lindex $worst_bound 1] $bound_failing $bound_total]
figure "$check cost of the bound" [format "%.1f ps at the worst end" [expr {$worst_nominal - [lindex $worst_bound 2]}]]
figure "$check cost under windows" [format "%.1f ps at the worst end" [expr {$worst_nominal - [lindex $worst_windowed 2]}]]
set detail [format "%d ends compared, within %.2f ps" $compared $tolerance]
if {[llength $outside]} { append detail ", [llength $outside] outside, first [join [lrange $outside 0 2] {; }]" }
verdict [expr {![llength $outside]}] "windowed cost" $detail
verdict [expr {[lindex $worst_windowed 2] >= 0 && !$windowed_failing}] "$check under windows" \
    [format "%.1f ps, %s -> %s, %d ends below 0 (total %.1f ps)" [lindex $worst_windowed 2] \
         [lindex $worst_windowed 0] [lindex $worst_windowed 1] $windowed_failing $windowed_total]
exit [write_report]
