# Worst setup path into each named register group, with its logic depth (named_paths, report_file)

proc logic_depth {path_end} {
    set cells {}
    foreach pin [[$path_end path] pins] {
        if {[get_property $pin direction] eq "output" && ![get_property [$pin instance] is_hierarchical]} {
            lappend cells [get_full_name [$pin instance]]
        }
    }
    # the start register's own output is no logic level
    expr {max([llength [lsort -unique $cells]] - 1, 0)}
}

set summary [list [format "%-34s %9s %5s  %s" group slack depth "start -> end"]]
set details {}
foreach {group patterns} $named_paths {
    set ends {}
    foreach pattern $patterns {
        lappend ends {*}[get_pins -quiet $pattern]
        lappend ends {*}[get_ports -quiet $pattern]
    }
    if {![llength $ends]} { error "path report: nothing matches $patterns" }
    set path_end [lindex [find_timing_paths -to $ends -path_delay max -group_path_count 1] 0]
    if {$path_end eq ""} {
        lappend summary [format "%-34s %9s" $group unconstrained]
        continue
    }
    set start [get_full_name [$path_end startpoint]]
    set end [get_full_name [$path_end endpoint]]
    lappend summary [format "%-34s %9.1f %5d  %s -> %s" $group [expr {[$path_end slack] * 1e12}] \
                         [logic_depth $path_end] $start $end]
    lappend details "== $group" [sta::with_output_to_variable text {
        report_checks -to $ends -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1
    }]
}

set report [open $report_file w]
puts $report [join $summary \n]
puts $report ""
puts $report [join $details \n]
close $report
puts [join $summary \n]
