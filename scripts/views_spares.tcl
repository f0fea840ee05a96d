#!/usr/bin/env tclsh
# Views check: each level's spare cell table against its physical netlist

if {[llength $argv] < 3} {
    puts "usage: views_spares.tcl VIEWS_DIR REPORT LEVEL..."
    exit 2
}
lassign $argv folder report
set levels [lrange $argv 2 end]

set results {}
set lines {}
proc verdict {passed item detail} {
    lappend ::results $passed
    lappend ::lines [format "%s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
    puts [lindex $::lines end]
}

proc csv_split {line} {
    set fields {}
    while {1} {
        if {[string index $line 0] eq "\""} {
            if {![regexp {^"((?:[^"]|"")*)"(,|$)(.*)$} $line -> field separator line]} { return "" }
            lappend fields [string map {\"\" \"} $field]
        } else {
            regexp {^([^,]*)(,|$)(.*)$} $line -> field separator line
            lappend fields $field
        }
        if {$separator eq ""} { return $fields }
    }
}

# Count and the first few of a list
proc listing {what items} {
    set text "$what ([llength $items]): [join [lrange $items 0 2] {; }]"
    if {[llength $items] > 3} { append text "; ..." }
    return $text
}

# Instance masters of a netlist, by name
proc netlist_masters {file} {
    set masters [dict create]
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s+([A-Za-z_][\w$]*)\s+\\?(\S+)\s*\(} $line -> master name]} {
            dict set masters $name $master
        }
    }
    close $handle
    return $masters
}

set columns {cluster cluster_x_um cluster_y_um instance master kind x_um y_um state nets}

foreach level $levels {
    set table $folder/${level}_spares.csv
    set netlist $folder/${level}_physical.v
    set missing [lmap file [list $table $netlist] { if {[file readable $file] && [file size $file]} continue; set file }]
    if {[llength $missing]} {
        verdict 0 "spares $level" "missing or empty [join $missing {, }]"
        continue
    }

    # Table
    set handle [open $table]
    set text [split [string trimright [read $handle]] \n]
    close $handle
    set problems {}
    if {![string match "# Spare cells of $level, *" [lindex $text 0]]} { lappend problems "first line does not name $level" }
    if {[lindex $text 1] ne [join $columns ,]} { lappend problems "column line differs" }
    if {![regexp {^# clusters (\d+), spares (\d+), ties (\d+), used (\d+)$} [lindex $text end] -> clusters spares ties used]} {
        lappend problems "no counts line"
        lassign {-1 -1 -1 -1} clusters spares ties used
    }
    set rows [dict create]
    set counted [dict create clusters {} spares 0 ties 0 used 0]
    foreach line [lrange $text 2 end-1] {
        set fields [csv_split $line]
        if {[llength $fields] != [llength $columns]} {
            lappend problems "row of [llength $fields] fields: $line"
            continue
        }
        lassign $fields cluster - - name master kind - - state
        if {[dict exists $rows $name]} { lappend problems "$name listed twice" }
        dict set rows $name $master
        if {$cluster ni [dict get $counted clusters]} { dict lappend counted clusters $cluster }
        dict incr counted [expr {$kind in {tiehi tielo} ? "ties" : "spares"}]
        if {$state eq "used"} {
            dict incr counted used
        } elseif {$state ne "free"} {
            lappend problems "$name in state '$state'"
        }
    }
    dict set counted clusters [llength [dict get $counted clusters]]
    foreach key {clusters spares ties used} {
        if {[dict get $counted $key] != [set $key]} {
            lappend problems "counts line gives $key [set $key], the rows [dict get $counted $key]"
        }
    }
    set detail [expr {[llength $problems] ? [listing problems $problems] :
        "[dict size $rows] rows: $clusters clusters, $spares spares, $ties ties, $used used"}]
    verdict [expr {![llength $problems]}] "spares $level table" $detail

    # Netlist
    # Every row must name an instance of the netlist with the same master, and
    # every spare of the netlist must have its row.
    set masters [netlist_masters $netlist]
    set absent {}
    set differ {}
    dict for {name master} $rows {
        if {![dict exists $masters $name]} {
            lappend absent $name
        } elseif {[dict get $masters $name] ne $master} {
            lappend differ "$name is [dict get $masters $name], the table says $master"
        }
    }
    set unlisted [lmap name [dict keys $masters] {
        if {![regexp {^spare_c\d+_} $name] || [dict exists $rows $name]} continue
        set name
    }]
    set problems {}
    if {[llength $absent]} { lappend problems [listing "rows not in the netlist" $absent] }
    if {[llength $differ]} { lappend problems [listing "rows of another master" $differ] }
    if {[llength $unlisted]} { lappend problems [listing "spares of the netlist without a row" $unlisted] }
    set detail [expr {[llength $problems] ? [join $problems "; "] :
        "[dict size $rows] cells in [file tail $netlist] with their masters"}]
    verdict [expr {![llength $problems]}] "spares $level netlist" $detail
}

set failed [expr {0 in $results || ![llength $results]}]
lappend lines "END [expr {$failed ? "FAIL" : "PASS"}]"
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
exit $failed
