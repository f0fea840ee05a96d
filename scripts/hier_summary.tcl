#!/usr/bin/env tclsh
# One table over the sessions of a hierarchy check, from their reports

if {[llength $argv] < 3} {
    puts "usage: hier_summary.tcl TITLE SUMMARY REPORT..."
    exit 2
}
lassign $argv title summary
set reports [lrange $argv 2 end]

set sessions {}
set rows {}
set values [dict create]
set paths [dict create]
set failures {}

foreach report $reports {
    set session [string map {_ " "} [lrange [split [file rootname [file tail $report]] _] end-1 end]]
    lappend sessions $session
    if {![file readable $report]} {
        lappend failures "$session: no report $report"
        continue
    }
    set handle [open $report]
    set lines [split [read $handle] \n]
    close $handle

    # A report counts only when its session reached the end
    set finished [lsearch -inline -regexp $lines {^END }]
    if {$finished eq ""} {
        lappend failures "$session: report $report has no END line"
    }
    set judged 0
    foreach line $lines {
        if {![regexp {^(PASS|FAIL|FIGURE) (\S+) (\S+) ([^:]+): (.*)$} $line -> kind mode corner item detail]} continue
        if {"$mode $corner" ne $session} {
            lappend failures "$session: line of $mode $corner in $report"
            continue
        }
        if {$item ni $rows} { lappend rows $item }
        set value [expr {[regexp {^-?[0-9.]+} $detail number] ? $number : "-"}]
        if {$kind eq "FAIL"} {
            set value "$value FAIL"
            lappend failures "$session $item: $detail"
        }
        if {$kind ne "FIGURE"} { incr judged }
        dict set values $item $session $value
        if {[string match *whole_design $item]} { dict set paths $item $session $detail }
    }
    if {!$judged} { lappend failures "$session: no PASS or FAIL line in $report" }
    if {[regexp {FAIL$} $finished] && ![llength [lsearch -all -regexp $lines {^FAIL }]]} {
        lappend failures "$session: ended failing without a FAIL line"
    }
}

set width [expr {max(24, [tcl::mathfunc::max 0 {*}[lmap row $rows { string length $row }]] + 2)}]
set lines [list $title ""]
lappend lines [format "%-${width}s" item][join [lmap session $sessions { format %14s $session }] ""]
foreach row $rows {
    set cells [lmap session $sessions {
        format %14s [expr {[dict exists $values $row $session] ? [dict get $values $row $session] : "-"}]
    }]
    lappend lines [format "%-${width}s" $row][join $cells ""]
}
lappend lines ""
foreach row $rows {
    if {![string match *whole_design $row]} continue
    foreach session $sessions {
        if {[dict exists $paths $row $session]} { lappend lines "$row, $session: [dict get $paths $row $session]" }
    }
}
if {[llength [dict keys $paths]]} { lappend lines "" }
foreach failure $failures {
    lappend lines "FAIL $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
lappend lines "$verdict $title: [llength $sessions] sessions, [llength $failures] failures"

file mkdir [file dirname $summary]
set handle [open $summary w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
exit [expr {$verdict eq "FAIL"}]
