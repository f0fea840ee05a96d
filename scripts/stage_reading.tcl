# Stage by stage arrivals of chosen clock and data paths, linked flat
#
# For a reading of where a figure comes from: the clock path of each sink
# named in STAGE_SINKS is walked back from its clock pin through buffers,
# inverters and clock gates to the clock port, and the data path that ends at
# each pin named in STAGE_ENDS is taken from the timer's worst setup path to
# it. Each point gets its late and early arrival of both transitions and its
# net, in one TSV row, for the session's parasitics (HIER_PARASITICS: nominal,
# bound or windowed, as scripts/hier_session.tcl reads them).
# scripts/stage_coupling.py puts two such tables side by side with each net's
# coupling.
#
# Environment: the HIER_* inputs of scripts/hier_session.tcl, STAGE_SINKS,
# STAGE_ENDS (pins, space separated), STAGE_TABLE (output TSV).

source scripts/hier_session.tcl

set table $::env(STAGE_TABLE)
set rows {}

proc arrival {pin what} {
    set value [get_property $pin $what]
    if {![string is double -strict $value] || abs($value) > 1e6} { return "-" }
    return [format %.2f $value]
}

proc pin_row {path index pin} {
    set net [get_nets -quiet -of_objects $pin]
    # a tile's port pin reads the net outside it: name the one inside
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    set row [list $path $index $name $ref [get_property $pin direction] [expr {$net eq "" ? "-" : [get_full_name $net]}]]
    foreach what {arrival_max_rise arrival_min_rise arrival_max_fall arrival_min_fall slew_max_rise slew_max_fall} {
        lappend row [arrival $pin $what]
    }
    return [join $row \t]
}

# The driver of a leaf pin's net, through the hierarchy: a leaf output pin or
# a top port. A net inside a tile without a driver there is named after the
# tile's port, whose pin leads to the net outside.
proc net_driver {pin} {
    set net [get_nets -quiet -of_objects $pin]
    while {$net ne ""} {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            if {![get_property $driver is_hierarchical]} { return $driver }
        }
        foreach port [get_ports -quiet -of_objects $net] { return $port }
        set hpin [get_pins -quiet [get_full_name $net]]
        if {$hpin eq "" || ![get_property $hpin is_hierarchical]} { return "" }
        set net [get_nets -quiet -of_objects $hpin]
    }
    return ""
}

proc is_port {object} {
    return [expr {[get_ports -quiet [get_full_name $object]] ne "" && [string first / [get_full_name $object]] < 0}]
}

foreach sink $::env(STAGE_SINKS) {
    set pin [get_pins -quiet $sink]
    if {$pin eq ""} { error "stage_reading: no pin $sink" }
    set chain [list $pin]
    set here $pin
    for {set depth 0} {$depth < 80} {incr depth} {
        set driver [net_driver $here]
        if {$driver eq ""} { error "stage_reading: no driver of [get_full_name $here]" }
        set chain [linsert $chain 0 $driver]
        if {[is_port $driver]} break
        set cell [get_cells -of_objects $driver]
        set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
        set input ""
        foreach candidate $inputs {
            if {[get_property $candidate is_clock] || [llength [get_property $candidate clocks]]} {
                set input $candidate
                break
            }
        }
        if {$input eq ""} { error "stage_reading: no clock input on [get_full_name $cell]" }
        set chain [linsert $chain 0 $input]
        set here $input
    }
    set index 0
    foreach point $chain {
        if {[is_port $point]} {
            lappend rows [join [list clock:$sink $index [get_full_name $point] port in [get_full_name $point] \
                [arrival $point arrival_max_rise] [arrival $point arrival_min_rise] [arrival $point arrival_max_fall] \
                [arrival $point arrival_min_fall] - -] \t]
        } else {
            lappend rows [pin_row clock:$sink $index $point]
        }
        incr index
    }
}

foreach end $::env(STAGE_ENDS) {
    set path [lindex [find_timing_paths -path_delay max -to [get_pins $end] -group_path_count 1] 0]
    if {$path eq ""} { error "stage_reading: no path to $end" }
    set index 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[is_port $pin]} continue
        lappend rows [pin_row data:$end $index $pin]
        incr index
    }
    lappend rows [join [list data:$end slack - - - - [format %.2f [get_property $path slack]] - - - - -] \t]
}

set file [open $table w]
puts $file "# written by scripts/stage_reading.tcl, parasitics $parasitics, $mode $corner"
puts $file [join {path index pin cell direction net late_rise early_rise late_fall early_fall slew_rise slew_fall} \t]
puts $file [join $rows \n]
close $file
puts "stage_reading: [llength $rows] rows in $table"
