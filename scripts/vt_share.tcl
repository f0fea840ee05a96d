#!/usr/bin/env tclsh
# Threshold mix of each level's cells, from its DEF or netlist

if {[llength $argv] < 2} {
    puts "usage: vt_share.tcl CEILING_PERCENT LEVEL=FILE ..."
    exit 2
}
set ceiling [lindex $argv 0]
set failures 0

foreach level_file [lrange $argv 1 end] {
    lassign [split $level_file =] level path
    if {![file readable $path]} {
        puts "FAIL vt-share $level: no layout or netlist $path"
        incr failures
        continue
    }

    # Cells by flavour
    # Only the kit's cells count, so the tile instances and the SRAMs of the
    # top are left out, and so are taps, fillers and decaps, which carry no
    # logic and would dilute the share.
    array set family {L 0 R 0 SL 0}
    set physical 0
    set is_def [string match *.def $path]
    set in_components [expr {!$is_def}]
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {$is_def} {
            if {[string match "COMPONENTS *" $line]} { set in_components 1; continue }
            if {[string match "END COMPONENTS*" $line]} break
            if {!$in_components || ![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} continue
        } elseif {![regexp {^\s*(\S+_ASAP7_75t_\S+)\s} $line -> master]} {
            continue
        }
        if {![regexp {^(\S+)_ASAP7_75t_(L|R|SL)$} $master -> stem flavour]} continue
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $stem]} {
            incr physical
            continue
        }
        incr family($flavour)
    }
    close $handle

    set cells [expr {$family(L) + $family(R) + $family(SL)}]
    if {$cells == 0} {
        puts "FAIL vt-share $level: no cells of the kit in $path"
        incr failures
        continue
    }
    set share [expr {100.0 * $family(SL) / $cells}]
    set passed [expr {$share <= $ceiling}]
    if {!$passed} { incr failures }
    puts [format "%s vt-share %s: SLVT %.1f%% of %d cells, ceiling %s%% (LVT %.1f%%, RVT %.1f%%, %d taps, fillers and decaps left out) %s" \
        [expr {$passed ? "PASS" : "FAIL"}] $level $share $cells $ceiling \
        [expr {100.0 * $family(L) / $cells}] [expr {100.0 * $family(R) / $cells}] $physical $path]
    array unset family
}

exit [expr {$failures > 0}]
