# Constraint, macro and supply checks, for both levels (check_sdc, check_report, check_legal)

set failures {}
set lines [list "constraints $check_sdc"]
proc verdict {name passed detail} {
    lappend ::lines [format "%-4s %-26s %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
    if {!$passed} { lappend ::failures $name }
}

# Names in the constraints
# Each query that finds nothing is recorded while the constraints are read.
namespace eval ::unmatched { variable found {} }
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename ::$query ::unmatched::$query
    proc ::$query {args} [string map [list QUERY $query] {
        set objects [::unmatched::QUERY {*}$args]
        if {![llength $objects] && "-quiet" ni $args} {
            lappend ::unmatched::found "QUERY $args"
        }
        return $objects
    }]
}
read_sdc $check_sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename ::$query {}
    rename ::unmatched::$query ::$query
}
verdict names [expr {![llength $::unmatched::found]}] [join $::unmatched::found "; "]

# Gaps in the constraints
foreach gap {unconstrained_endpoints no_clock no_input_delay no_output_delay multiple_clock loops generated_clocks} {
    sta::with_output_to_variable text { set clean [check_setup -verbose -$gap] }
    verdict $gap $clean [string trim [lindex [split $text \n] 0]]
}

# Macros
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
set faults {}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name not fixed" }
    if {[$inst getOrient] ni {R0 MX MY R180}} { lappend faults "$name turned [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { lappend faults "$name outside the core" }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend faults "$name off the manufacturing grid" }
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
            [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
}
verdict macros [expr {![llength $faults]}] "[llength $macros] macros [join $faults {; }]"

# Supplies
set faults {}
set supplies {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} { lappend supplies $net }
}
if {![llength $supplies]} { lappend faults "no supply net" }
foreach net $supplies {
    if {![llength [$net getBTerms]]} { lappend faults "[$net getName] has no block pin" }
    # Cell pins join the rails only once the cells are legalized.
    set stage [expr {$check_legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net [$net getName] {*}$stage} message]} { lappend faults "[$net getName]: $message" }
}
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {[incr open] <= 5} { lappend faults "[$inst getName]/[[$iterm getMTerm] getName] open" }
        }
    }
}
if {$open} { lappend faults "$open supply pins open" }
verdict supplies [expr {![llength $faults]}] "[llength $supplies] nets [join $faults {; }]"

set report [open $check_report w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {[llength $failures]} {
    puts "checks failed: $failures"
    exit 1
}
