# Switching windows of every net, sourced by scripts/xtalk_timing.tcl in a
# session that has read the parasitics under the bound
#
# A net's window of each transition runs from the earliest early arrival to
# the latest late arrival plus the transition, over all of its leaf pins. The
# arrivals already carry the bound's cost, so the windows are wider than the
# real ones. A net with no arrival is either held by case analysis or a tie
# cell (constant) or is taken to switch at any time (none). Folding onto the
# clock period is left to the readers.

proc xtalk_pin_window {pin} {
    set found {}
    foreach transition {rise fall} {
        set early [get_property $pin arrival_min_$transition]
        set late [get_property $pin arrival_max_$transition]
        set slew [get_property $pin slew_max_$transition]
        # No arrival reads empty or as a huge number
        if {![string is double -strict $early] || ![string is double -strict $late]
            || abs($early) > 1e6 || abs($late) > 1e6} {
            lappend found {}
            continue
        }
        if {![string is double -strict $slew] || abs($slew) > 1e6} { set slew 0.0 }
        lappend found [list $early [expr {$late + $slew}]]
    }
    return $found
}

# Ports carry arrivals but no logic value of their own
proc xtalk_pin_constant {pin} {
    if {[catch { sta::pin_sim_logic_value $pin } value]} { return "" }
    return [expr {$value in {0 1} ? $value : ""}]
}

# Windows of a net from its pins: {rise fall constant}
proc xtalk_net_window {pins} {
    set rise {}
    set fall {}
    set constant ""
    foreach pin $pins {
        lassign [xtalk_pin_window $pin] pin_rise pin_fall
        foreach name {rise fall} {
            set window [set pin_$name]
            if {![llength $window]} continue
            set merged [set $name]
            if {![llength $merged]} {
                set $name $window
            } else {
                set $name [list [expr {min([lindex $merged 0], [lindex $window 0])}] \
                               [expr {max([lindex $merged 1], [lindex $window 1])}]]
            }
        }
        if {$constant eq ""} { set constant [xtalk_pin_constant $pin] }
    }
    return [list $rise $fall $constant]
}

proc xtalk_window_row {name window} {
    lassign $window rise fall constant
    set cells {}
    foreach edge [list $rise $fall] {
        if {[llength $edge]} {
            lappend cells [format %.2f [lindex $edge 0]] [format %.2f [lindex $edge 1]]
        } else {
            lappend cells - -
        }
    }
    if {[llength $rise] || [llength $fall]} {
        set status window
    } elseif {$constant ne ""} {
        set status constant$constant
    } else {
        set status none
    }
    return [join [concat [list $name $status] $cells] \t]
}

# One row a net: name, status (window, constant0, constant1, none), rise
# window, fall window (ps). Flat: the tile's nets under their instance path.
proc xtalk_write_windows {file_name level period} {
    set rows {}
    set counts [dict create window 0 constant0 0 constant1 0 none 0]
    if {$level eq "flat"} {
        # Inside the tiles, by leaf pin
        set by_net [dict create]
        foreach tile $::tiles {
            foreach pin [get_pins -of_objects [get_cells $tile/*]] {
                set net [get_nets -quiet -of_objects $pin]
                if {$net eq ""} continue
                dict lappend by_net [get_full_name $net] $pin
            }
        }
        dict for {name pins} $by_net {
            lappend rows [xtalk_window_row $name [xtalk_net_window $pins]]
        }
        # A tile port on a top net adds the leaf pins of its net inside the tile
        foreach net [get_nets *] {
            set pins {}
            foreach pin [get_pins -quiet -of_objects $net] {
                set name [get_full_name $pin]
                if {[regexp {^(u_tile\d+)/([^/]+)$} $name -> tile port] && [get_property $pin is_hierarchical]} {
                    set inner $tile/$port
                    if {[dict exists $by_net $inner]} { lappend pins {*}[dict get $by_net $inner] }
                } else {
                    lappend pins $pin
                }
            }
            lappend rows [xtalk_window_row [get_full_name $net] [xtalk_net_window [concat $pins [xtalk_net_ports $net]]]]
        }
    } else {
        foreach net [get_nets *] {
            set pins [get_pins -quiet -of_objects $net]
            lappend rows [xtalk_window_row [get_full_name $net] [xtalk_net_window [concat $pins [xtalk_net_ports $net]]]]
        }
    }
    foreach row $rows { dict incr counts [lindex [split $row \t] 1] }
    file mkdir [file dirname $file_name]
    set file [open $file_name w]
    puts $file "# switching windows written by scripts/xtalk_windows.tcl"
    puts $file "# level $level period $period"
    puts $file [join $rows \n]
    close $file
    return $counts
}

# Ports of a net at the top of the hierarchy, as timing objects
proc xtalk_net_ports {net} {
    set found {}
    foreach port [get_ports -quiet -of_objects $net] { lappend found $port }
    return $found
}
