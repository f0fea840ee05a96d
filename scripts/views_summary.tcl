#!/usr/bin/env tclsh
# The views check's report, from the reports of its sessions

if {[llength $argv] < 2} {
    puts "usage: views_summary.tcl CHECK REPORT..."
    exit 2
}
set check [lindex $argv 0]
set reports [lrange $argv 1 end]

set items {}
set notes {}
set failures 0
foreach report $reports {
    set session [file rootname [file tail $report]]
    if {![file readable $report]} {
        lappend items "FAIL $session: no report $report"
        incr failures
        continue
    }
    set handle [open $report]
    set lines [split [string trimright [read $handle]] \n]
    close $handle

    # A report counts only when its session reached the end
    set judged 0
    foreach line $lines {
        if {[regexp {^(PASS|FAIL) } $line -> kind]} {
            lappend items $line
            incr judged
            if {$kind eq "FAIL"} { incr failures }
        } elseif {![string match "END *" $line]} {
            lappend notes $line
        }
    }
    if {[lindex $lines end] ni {"END PASS" "END FAIL"}} {
        lappend items "FAIL $session: report $report has no END line"
        incr failures
    } elseif {!$judged} {
        lappend items "FAIL $session: no PASS or FAIL line in $report"
        incr failures
    } elseif {[lindex $lines end] eq "END FAIL" && ![llength [lsearch -all -regexp $lines {^FAIL }]]} {
        lappend items "FAIL $session: ended failing without a FAIL line"
        incr failures
    }
}

set verdict [expr {$failures ? "FAIL" : "PASS"}]
set lines [list "Read-back check of the hand-off views" "" {*}$items]
set tables [lmap line $notes { if {![string match "  *" $line] && ![string match "*port group*" $line]} continue; set line }]
if {[llength $tables]} {
    lappend lines "" {*}$tables
}
lappend lines "" "$verdict views check: [llength $items] items, $failures failed"

file mkdir [file dirname $check]
set handle [open $check w]
puts $handle [join $lines \n]
close $handle
puts [join [lrange $lines end-[expr {min(40, [llength $lines] - 1)}] end] \n]
exit [expr {$failures > 0}]
