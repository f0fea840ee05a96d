#!/usr/bin/env tclsh
# Bump feed points of the top's supplies, from the M9 straps of a routed DEF
#
#   tclsh scripts/top_bump_sources.tcl DEF               prints the [power] sources
#   tclsh scripts/top_bump_sources.tcl DEF CONFIG.toml   exits 1 unless CONFIG lists exactly these
#
# Each rail's pads are 16 um wide on a 50 um grid, each over a group of M9 straps
# that spans it. The VDD and VSS groups lie 25 um apart, and so do the pad rows,
# so that the pads of both rails form one checkerboard of 25 um. Under each pad
# every strap of its group is fed at three points along its centre line.
# The rows start at the south edge, less the edge margin, since the feeder strip
# there draws the most current of the top. Centred on the die, they left the
# strip 28 um from the first VSS row, and sign-off read 2.55% of drop on VSS.

if {[llength $argv] ni {1 2}} {
    puts stderr "usage: tclsh scripts/top_bump_sources.tcl DEF ?CONFIG.toml?"
    exit 2
}
lassign $argv def_file config_file

# Pad grid of the flow settings
foreach name {TOP_DIR PLATFORM_DIR} {
    if {![info exists ::env($name)]} { set ::env($name) . }
}
source [file join [file dirname [info script]] .. flow top_settings.tcl]
set point_offsets {-6.0 0.0 6.0}

# M9 straps and die height, line by line
set dbu ""
set die_height ""
set straps [dict create VDD {} VSS {}]
set net ""
set in_special 0
set file [open $def_file]
while {[gets $file line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> dbu]} continue
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> die_lx die_ly die_ux die_uy]} {
        set die_height [expr {double($die_uy - $die_ly) / $dbu}]
        continue
    }
    if {[string match "SPECIALNETS *" $line]} { set in_special 1; continue }
    if {[string match "END SPECIALNETS*" $line]} break
    if {!$in_special} continue
    regexp {^\s*- (\S+)} $line -> net
    if {![dict exists $straps $net] ||
        ![regexp {(?:ROUTED|NEW) M9 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)} $line -> width x0 y0 x1 y1]} continue
    if {$x1 ne "*" && $x1 != $x0} { error "$def_file: M9 strap of $net at x [expr {$x0 / double($dbu)}] is not upright" }
    if {$width > 2.0 * $dbu} {
        error "$def_file: M9 strap of $net is [expr {$width / double($dbu)}] um wide, over the 2 um that the rules allow"
    }
    dict lappend straps $net [list [expr {double($x0) / $dbu}] [expr {double($width) / $dbu}]]
}
close $file
if {$dbu eq "" || $die_height eq ""} { error "$def_file: no UNITS or DIEAREA" }
# Groups of straps under one pad, each no wider than the pad
set groups [dict create VDD {} VSS {}]
dict for {net found} $straps {
    if {![llength $found]} { error "$def_file: no M9 straps of $net" }
    set group {}
    set group_low 0
    foreach strap [lsort -real -index 0 -unique $found] {
        lassign $strap x width
        if {[llength $group] && $x + $width / 2 - $group_low > $bump_width} {
            dict lappend groups $net $group
            set group {}
        }
        if {![llength $group]} { set group_low [expr {$x - $width / 2}] }
        lappend group $x
    }
    dict lappend groups $net $group
}

# Pad rows, centred on the die, the rails alternating row by row
set row_pitch [expr {$bump_pitch / 2.0}]
set rows [expr {int(($die_height - $bump_width) / $row_pitch) + 1}]
set first_row [expr {$edge_margin + $bump_width / 2.0}]
set sources [dict create VDD {} VSS {}]
for {set row 0} {$row < $rows} {incr row} {
    set net [expr {$row % 2 ? "VSS" : "VDD"}]
    set y [expr {$first_row + $row * $row_pitch}]
    foreach group [dict get $groups $net] {
        set pad {}
        foreach x $group {
            foreach offset $point_offsets {
                lappend pad [format {["M9", %.2f, %.2f]} $x [expr {$y + $offset}]]
            }
        }
        dict lappend sources $net [join $pad {, }]
    }
}
set lines {}
dict for {net pads} $sources {
    lappend lines "sources.$net = \[\n    [join $pads ",\n    "],\n\]"
}

if {$config_file eq ""} {
    puts [join $lines \n]
    exit 0
}

# Check against the configuration
# A listed array runs from its key to the bracket that closes it, and is
# compared without blanks and comments.
proc listed_array {text key} {
    set at [string first "\n$key = \[" "\n$text"]
    if {$at < 0} { return "" }
    set depth 0
    set array ""
    foreach line [split [string range $text $at end] \n] {
        regsub {#.*$} $line {} line
        append array $line
        incr depth [expr {[regexp -all {\[} $line] - [regexp -all {\]} $line]}]
        if {$depth == 0} break
    }
    return [string map {" " "" "\t" ""} [string range $array [string first = $array]+1 end]]
}
set file [open $config_file]
set config [read $file]
close $file
set missing {}
foreach line $lines {
    regexp {^(sources\.\w+)} $line -> key
    set listed [listed_array $config $key]
    set expected [string map {" " "" "\n" ""} [string range $line [string first = $line]+1 end]]
    if {$listed eq ""} {
        lappend missing "$key: not listed"
    } elseif {$listed ne $expected} {
        lappend missing "$key: differs from the straps of $def_file"
    }
}
if {[llength $missing]} {
    puts "FAIL bump sources in $config_file: [join $missing {; }]"
    exit 1
}
set counts {}
foreach net {VDD VSS} {
    set points [regexp -all {\[\"M9\"} [join [dict get $sources $net]]]
    lappend counts "$points $net points on [llength [dict get $groups $net]] groups of [llength [dict get $straps $net]] M9 straps"
}
puts "pass bump sources in $config_file: [join $counts {, }], $rows pad rows"
