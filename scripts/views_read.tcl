# Views check: every LEF and Liberty view read back, and the abstracts judged

source scripts/views_session.tcl

set levels {ttr_tile ttr_top}
set corners {ss tt ff}

# Routing layers that each level uses, and so must block
set used_layers {
    ttr_tile {M1 M2 M3 M4 M5 M6}
    ttr_top  {M1 M2 M3 M4 M5 M6 M7 M8 M9}
}

# LEF
try_read "LEF kit" { read_kit_lefs }
set abstracts {}
foreach level $levels {
    set file [view $level.lef]
    if {![file readable $file] || [file size $file] == 0} {
        verdict 0 "LEF $level" "missing or empty $file"
        continue
    }
    if {![attempt "LEF $level" { read_lef $file }]} continue
    set master [[ord::get_db] findMaster $level]
    if {$master eq "NULL"} {
        verdict 0 "LEF $level" "$file has no macro $level"
        continue
    }
    verdict 1 "LEF $level" "read, [$master getWidth] by [$master getHeight] DBU, [llength [$master getMTerms]] pins"
    lappend abstracts $level
}

# Pins on the outline
# Every signal pin must touch an edge of the die. The supply pins are straps
# over the abstract, which the next level reaches from above.
foreach level $abstracts {
    set master [[ord::get_db] findMaster $level]
    set width [$master getWidth]
    set height [$master getHeight]
    set inside {}
    set supplies 0
    set edges [dict create]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            incr supplies
            continue
        }
        set on_edge 0
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [[$box getTechLayer] getName]
                foreach {edge touches} [list west [expr {[$box xMin] == 0}] east [expr {[$box xMax] == $width}] \
                                            south [expr {[$box yMin] == 0}] north [expr {[$box yMax] == $height}]] {
                    if {$touches} {
                        set on_edge 1
                        dict incr edges "$edge $layer"
                    }
                }
            }
        }
        if {!$on_edge} { lappend inside [$mterm getName] }
    }
    set detail [join [lmap {edge count} $edges { format "%s %d" $edge $count }] ", "]
    append detail ", $supplies supply pins as straps"
    if {[llength $inside]} {
        set detail "[llength $inside] signal pins off the edge, first [join [lrange $inside 0 4] {, }]"
    }
    verdict [expr {![llength $inside]}] "LEF $level pins on edge" $detail
}

# Obstructions on every used layer
foreach level $abstracts {
    set master [[ord::get_db] findMaster $level]
    set blocked [dict create]
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        set whole [expr {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]}]
        if {![dict exists $blocked $layer] || $whole} { dict set blocked $layer $whole }
    }
    set missing {}
    set partial {}
    foreach layer [dict get $used_layers $level] {
        if {![dict exists $blocked $layer]} {
            lappend missing $layer
        } elseif {![dict get $blocked $layer]} {
            lappend partial $layer
        }
    }
    set detail "[llength [dict get $used_layers $level]] layers blocked"
    if {[llength $partial]} { append detail ", over part of the outline on [join $partial { }]" }
    if {[llength $missing]} { set detail "no obstruction on [join $missing { }]" }
    verdict [expr {![llength $missing]}] "LEF $level obstructions" $detail
}

# Liberty
# Each model must hold its level's cell with exactly the pins of the abstract.
try_read "Liberty kit" {
    foreach corner {SS TT FF} { read_corner_libs $corner }
}
foreach level $levels {
    set lef_pins {}
    if {$level in $abstracts} {
        set lef_pins [lsort [lmap mterm [[[ord::get_db] findMaster $level] getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            $mterm getName
        }]]
    }
    foreach corner $corners {
        set file [view ${level}_$corner.lib]
        set item "Liberty ${level}_$corner"
        if {![file readable $file] || [file size $file] == 0} {
            verdict 0 $item "missing or empty $file"
            continue
        }
        if {![attempt $item { read_liberty $file }]} continue
        set cell [get_lib_cells -quiet ${level}_$corner/$level]
        if {$cell eq ""} {
            verdict 0 $item "$file has no cell $level in library ${level}_$corner"
            continue
        }
        set lib_pins [lsort [lmap pin [get_lib_pins -of_objects $cell] { get_property $pin name }]]
        set extra [lmap pin $lib_pins { if {$pin in $lef_pins} continue; set pin }]
        set absent [lmap pin $lef_pins { if {$pin in $lib_pins} continue; set pin }]
        set detail "read, [llength $lib_pins] pins as in the abstract"
        if {[llength $extra] || [llength $absent]} {
            set detail "[llength $extra] pins not in the abstract, [llength $absent] abstract pins missing"
        }
        verdict [expr {![llength $extra] && ![llength $absent]}] $item $detail
    }
}

exit [write_report]
