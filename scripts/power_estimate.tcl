# Power at TT of one saved layout step, on the workload's activity from a sign-off run
# Run in the layout tool with CORNER=TT, ESTIMATE_LEVEL (top or tile), ESTIMATE_STAGE (a checkpoint
# name), ESTIMATE_WIRES (placement, global_routing or a SPEF file), ESTIMATE_ACTIVITY (activity/
# activity.tcl of a sign-off run) and ESTIMATE_REPORT. With GROUP_REPORT set, scripts/power_groups.tcl
# follows in the same session.
#
# Only the pins of registers, clock gates and macros and the ports take the recorded activity, because
# those names stay from one layout to the next. The timer carries it through the logic and repeaters
# from there, and through clock buffers at the clock's own rate, so gated branches of the tree read
# high. Figures are for comparing layouts with each other.

set level $::env(ESTIMATE_LEVEL)
set stage $::env(ESTIMATE_STAGE)
set wires $::env(ESTIMATE_WIRES)
source flow/${level}_settings.tcl
if {$level eq "top"} {
    source flow/top_setup.tcl
    source flow/top_clock.tcl
} else {
    source flow/tile_setup.tcl
}
open_stage $stage
set tree_built [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
if {$level eq "top" && $tree_built} {
    constrain_on_tree $func_sdc
} else {
    constrain $func_sdc
    if {$tree_built} { set_propagated_clock [all_clocks] }
}

# Wires
switch -- $wires {
    placement { estimate_parasitics -placement }
    global_routing {
        set_routing_layers -signal $signal_layers
        global_route -allow_congestion
        estimate_parasitics -global_routing
    }
    default { read_spef $wires }
}

# Recorded activity on the pins whose names are stable
# The record counts edges per second, and the timer counts them per clock period.
set period_s [expr {[get_property [get_clocks clk] period] * 1e-12}]
namespace eval ::so {}
set file [open $::env(ESTIMATE_ACTIVITY)]
set annotated 0
while {[gets $file line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} { eval $line }
}
close $file
proc stable_instance {inst} {
    set cell [$inst cell]
    if {$cell eq "NULL"} { return 0 }
    set name [get_name $cell]
    expr {[regexp {^(SDF|DFF|ICG)} $name] || $name in [list ttr_tile fakeram7_64x256]}
}
foreach inst [get_cells *] {
    if {![stable_instance $inst]} continue
    foreach pin [get_pins -quiet -of_objects $inst] {
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {[info exists ::so::activity($name)]} {
            lassign $::so::activity($name) density duty
            set_power_activity -pins $pin -activity [expr {$density * $period_s}] -duty $duty
            incr annotated
        }
    }
}
foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[info exists ::so::activity($name)]} {
        lassign $::so::activity($name) density duty
        set_power_activity -input_ports $port -activity [expr {$density * $period_s}] -duty $duty
        incr annotated
    }
}

# Power of each instance, macros aside, in mW
set scene [sta::cmd_scene]
set instance_power [dict create]
set sums {0.0 0.0 0.0 0.0}
set kinds [dict create]
foreach inst [get_cells *] {
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} continue
    set name [get_name $cell]
    if {$name in [list ttr_tile fakeram7_64x256]} continue
    set values [lmap value [sta::instance_power $inst $scene] { expr {$value * 1000.0} }]
    dict set instance_power [string map {\\ {}} [get_full_name $inst]] $values
    set sums [lmap a $sums b $values { expr {$a + $b} }]
    if {[regexp {^(SDF|DFF)} $name]} {
        set kind registers
    } elseif {[regexp {^ICG} $name] || [string match clk* [get_full_name $inst]]} {
        set kind "clock tree"
    } elseif {[string match hold* [get_full_name $inst]]} {
        set kind "hold buffers"
    } else {
        set kind "other cells"
    }
    dict set kinds $kind [expr {([dict exists $kinds $kind] ? [dict get $kinds $kind] : 0.0) + [lindex $values 3]}]
}
set lines [list "$level $stage, wires $wires, activity on $annotated pins and ports" \
               [format "own cells %.3f mW (internal %.3f, switching %.3f, leakage %.4f)" [lindex $sums 3] {*}[lrange $sums 0 2]]]
dict for {kind value} $kinds { lappend lines [format "  %-14s %8.3f mW" $kind $value] }
set report [open $::env(ESTIMATE_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

if {[info exists ::env(GROUP_REPORT)]} {
    source scripts/power_groups.tcl
}
