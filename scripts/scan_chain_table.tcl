#!/usr/bin/env tclsh
# Chain table for the scan shift testbench, from the stitching reports

proc fail {message} {
    puts "FAIL scan chain table: $message"
    exit 1
}

# Rows of one report, as {chain length inverts}
proc read_report {path} {
    if {![file readable $path]} { fail "no report $path" }
    set handle [open $path]
    set text [read $handle]
    close $handle

    if {![regexp -line {^chains\s+(\d+)$} $text -> declared]} { fail "$path has no chain count" }
    set rows {}
    foreach line [split $text \n] {
        if {![regexp {^(\d+)\s+\S+\s+\S+\s+(\d+)\s+\d+\s+(odd|even),\s+(inverts|true)$} $line -> chain length parity polarity]} continue
        if {$length == 0} { fail "$path: chain $chain is empty" }
        lappend rows [list $chain $length [expr {$polarity eq "inverts"}]]
    }
    if {[llength $rows] != $declared} { fail "$path declares $declared chains and lists [llength $rows]" }
    return [lsort -integer -index 0 $rows]
}

if {[llength $argv] ni {2 4}} {
    puts "usage: scan_chain_table.tcl OUTPUT REPORT \[TILE_REPORT INSTANCES\]"
    exit 2
}
lassign $argv output report tile_report instances

# Tile chains through every instance
# Chain j of tile instance k is chain k * (tile chains) + j at the level.
set table {}
if {$tile_report ne ""} {
    set tile_rows [read_report $tile_report]
    set per_tile [llength $tile_rows]
    for {set tile 0} {$tile < $instances} {incr tile} {
        foreach row $tile_rows {
            lassign $row chain length inverts
            lappend table [list [expr {$tile * $per_tile + $chain}] $length $inverts]
        }
    }
}
lappend table {*}[read_report $report]

# Chains must run 0, 1, 2, ... without a gap
set expected 0
foreach row [lsort -integer -index 0 $table] {
    if {[lindex $row 0] != $expected} { fail "chain $expected is missing or listed twice" }
    incr expected
}

# The report's polarity is carried as it stands, so that the testbench holds
# it against the shifted data as well as against the length.
file mkdir [file dirname $output]
set handle [open $output w]
foreach row [lsort -integer -index 0 $table] {
    puts $handle [join $row " "]
}
close $handle
puts "scan chain table: $expected chains, longest [tcl::mathfunc::max {*}[lmap row $table {lindex $row 1}]], $output"
