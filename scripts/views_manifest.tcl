#!/usr/bin/env tclsh
# Manifest of the hand-off views: written from the files, or checked against them

proc usage {} {
    puts "usage: views_manifest.tcl write MANIFEST FILE..."
    puts "       views_manifest.tcl check MANIFEST REPORT NAME..."
    exit 2
}

proc sha256 {file} {
    lindex [exec sha256sum $file] 0
}

# What a view is, from its name
proc describe {file} {
    set name [file tail $file]
    if {![regexp {^ttr_(tile|top)(?:_(ss|tt|ff|func|shift|physical|spares))?\.(\w+)$} $name -> level part kind]} {
        return "unknown view"
    }
    switch -- $kind,$part {
        gds, {
            return [expr {$level eq "tile" ? "GDS of the routed tile with the kit's cells" :
                          "GDS of the routed top with the kit's cells and the tile's GDS merged (the SRAM is an empty cell)"}]
        }
        lef, { return "abstract of the $level: pins on the die edge, every used layer blocked over the outline" }
        v, { return "routed netlist of the $level without physical cells" }
        v,physical { return "routed netlist of the $level with physical cells (fill, taps) and supply connections" }
        lib,ss - lib,tt - lib,ff {
            set handle [open $file]
            set text [read $handle 4000]
            close $handle
            set voltage [expr {[regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> value] ? "$value V" : "?"}]
            set temperature [expr {[regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> value] ? "[expr {round($value)}] C" : "?"}]
            return "timing model of the $level at [string toupper $part] ($voltage, $temperature)"
        }
        spef,ss - spef,tt - spef,ff {
            return "parasitics of the routed $level for [string toupper $part] (one set of extraction rules serves every corner)"
        }
        csv,spares {
            set handle [open $file]
            set lines [split [string trim [read $handle]] \n]
            close $handle
            set counts [expr {[regexp {^# (clusters \d+, spares \d+, ties \d+, used \d+)$} [lindex $lines end] -> value] ? $value : "no counts"}]
            return "spare cells of the routed $level by cluster, with their places and state ($counts)"
        }
        sdc,func - sdc,shift {
            return "$part mode constraints of the $level as timed on its routed layout, from constraints/ttr_${level}_$part.sdc"
        }
    }
    return "unknown view"
}

set command [lindex $argv 0]
set manifest [lindex $argv 1]

if {$command eq "write" && [llength $argv] >= 3} {
    set lines [list "# name bytes sha256 description"]
    foreach file [lrange $argv 2 end] {
        lappend lines [format "%s %d %s %s" [file tail $file] [file size $file] [sha256 $file] [describe $file]]
    }
    set handle [open $manifest w]
    puts $handle [join $lines \n]
    close $handle
    puts "wrote $manifest, [expr {[llength $lines] - 1}] views"
    exit 0
}

if {$command ne "check" || [llength $argv] < 4} { usage }

# Check
# Every expected view must stand in the manifest, and every file that the
# manifest lists must be there, not empty, with its size and hash.
set report [lindex $argv 2]
set expected [lrange $argv 3 end]
set folder [file dirname $manifest]
set results {}
set lines {}
proc verdict {passed item detail} {
    lappend ::results $passed
    lappend ::lines [format "%s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
    puts [lindex $::lines end]
}

set listed [dict create]
if {![file readable $manifest] || [file size $manifest] == 0} {
    verdict 0 "manifest" "missing or empty $manifest"
} else {
    set handle [open $manifest]
    foreach line [split [read $handle] \n] {
        if {$line eq "" || [string match "#*" $line]} continue
        lassign $line name size hash
        dict set listed $name [list $size $hash]
    }
    close $handle
    set unlisted [lmap name $expected { if {[dict exists $listed $name]} continue; set name }]
    verdict [expr {![llength $unlisted]}] "manifest" \
        [expr {[llength $unlisted] ? "[llength $unlisted] views not listed: [join $unlisted {, }]" : "[dict size $listed] views listed"}]
}

dict for {name entry} $listed {
    lassign $entry size hash
    set file $folder/$name
    if {![file exists $file]} {
        verdict 0 "file $name" "missing"
    } elseif {[file size $file] == 0} {
        verdict 0 "file $name" "empty"
    } elseif {[file size $file] != $size} {
        verdict 0 "file $name" "[file size $file] bytes, the manifest says $size"
    } elseif {[sha256 $file] ne $hash} {
        verdict 0 "file $name" "sha256 differs from the manifest"
    } else {
        verdict 1 "file $name" "$size bytes"
    }
}

set failed [expr {0 in $results || ![llength $results]}]
lappend lines "END [expr {$failed ? "FAIL" : "PASS"}]"
file mkdir [file dirname $report]
set handle [open $report w]
puts $handle [join $lines \n]
close $handle
exit $failed
