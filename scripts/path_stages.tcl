# Worst setup paths of the routed top, stage by stage, at SS in the functional mode
#
# Times a routed top on its extracted wires as the flow's mode report does, and
# splits each of the worst paths into launch clock, clock-to-output, logic cells,
# repeaters, wire and capture side, so that two layouts can be compared path by
# path. A repeater is a buffer or inverter that repair put in (rebuffer*,
# load_slew*, split*, slew_buffer_*, hold*, input*); one that the repair on
# extracted wires put in is counted apart when PATH_ADDED names a file of such
# instance names (one a line).
#
# Environment: TOP_DIR (a top's build folder), PATH_STAGE (default 10_final),
# PATH_COUNT (worst endpoints, default 10), PATH_ENDPOINTS (pins, optional: these
# endpoints as well), PATH_REPORT (output file).

source flow/top_settings.tcl
set corners {SS}
source flow/top_setup.tcl
source flow/top_clock.tcl

set stage [expr {[info exists ::env(PATH_STAGE)] ? $::env(PATH_STAGE) : "10_final"}]
set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 10}]
set endpoints [expr {[info exists ::env(PATH_ENDPOINTS)] ? $::env(PATH_ENDPOINTS) : ""}]
set out $::env(PATH_REPORT)
set added {}
if {[info exists ::env(PATH_ADDED)] && $::env(PATH_ADDED) ne ""} {
    set handle [open $::env(PATH_ADDED)]
    foreach name [split [read $handle] \n] {
        if {$name ne ""} { dict set added $name 1 }
    }
    close $handle
}

open_stage $stage
set spef $top_dir/$stage.spef
if {![file exists $spef]} { error "path_stages: no $spef" }
read_spef $spef
set ::clock_tree_built 1
constrain constraints/ttr_top_func.sdc
clock_wire_rc
set_propagated_clock [all_clocks]

proc is_repeater {inst cell} {
    if {![regexp {^(BUF|INV|HB)} $cell]} { return 0 }
    return [regexp {^(rebuffer|load_slew|split|slew_buffer_|hold|input|output|wire)} $inst]
}

# One path, from report_checks with input pins: an input pin's increment is the
# wire before it, an output pin's the cell's arc.
proc path_split {text} {
    global added
    set parts [dict create launch 0 clk_q 0 logic 0 repeater 0 added 0 wire 0 \
        capture 0 uncertainty 0 crpr 0 setup 0 stages 0 repeaters 0 added_count 0]
    set side launch
    set seen_register 0
    set edge 0
    set start ""
    set end ""
    foreach line [split $text \n] {
        if {[regexp {^Startpoint: (\S+)} $line -> start]} continue
        if {[regexp {^Endpoint: (\S+)} $line -> end]} continue
        if {[regexp {data arrival time} $line]} { set side capture; continue }
        if {$side eq "capture"} {
            if {[regexp {^\s*(-?[0-9.]+)\s+([0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> d t]} { set edge $t; continue }
            if {[regexp {^\s*(-?[0-9.]+)\s+[0-9.]+\s+clock uncertainty} $line -> d]} { dict set parts uncertainty $d; continue }
            if {[regexp {^\s*(-?[0-9.]+)\s+[0-9.]+\s+clock reconvergence pessimism} $line -> d]} { dict set parts crpr $d; continue }
            if {[regexp {^\s*(-?[0-9.]+)\s+[0-9.]+\s+library setup time} $line -> d]} { dict set parts setup [expr {-$d}]; continue }
            if {[regexp {^\s*(-?[0-9.]+)\s+([0-9.]+)\s+[v^] (\S+) \((\S+)\)\s*$} $line -> d t pin cell] && $pin ne "clk"} {
                dict set parts capture [expr {$t - $edge}]
            }
            continue
        }
        if {![regexp {^\s*(-?[0-9.]+)\s+([0-9.]+)\s+[v^] (\S+) \((\S+)\)\s*$} $line -> d t pin cell]} continue
        if {$pin eq "clk"} continue
        set slash [string last / $pin]
        set inst [expr {$slash > 0 ? [string range $pin 0 $slash-1] : ""}]
        set port [expr {$slash > 0 ? [string range $pin $slash+1 end] : $pin}]
        if {!$seen_register} {
            # the launch clock, up to the startpoint's own clock pin
            if {$inst eq $start && $port in {CLK clk}} {
                dict set parts launch $t
                set seen_register 1
            }
            continue
        }
        if {$slash < 0 || $cell eq "ttr_tile"} {
            # the wire to an output port or to a tile's pin
            dict set parts wire [expr {[dict get $parts wire] + $d}]
        } elseif {$port in {QN Q} && [dict get $parts stages] == 0 && [dict get $parts clk_q] == 0} {
            dict set parts clk_q $d
        } elseif {$port in {Y CON SN H L}} {
            dict incr parts stages
            if {[dict exists $added $inst]} {
                dict set parts added [expr {[dict get $parts added] + $d}]
                dict incr parts added_count
            } elseif {[is_repeater $inst $cell]} {
                dict set parts repeater [expr {[dict get $parts repeater] + $d}]
                dict incr parts repeaters
            } else {
                dict set parts logic [expr {[dict get $parts logic] + $d}]
            }
        } else {
            dict set parts wire [expr {[dict get $parts wire] + $d}]
        }
    }
    dict set parts start $start
    dict set parts end $end
    return $parts
}

set handle [open $out w]
puts $handle "# Worst setup paths of $top_dir/$stage at SS, func mode, on its extracted wires"
puts $handle "# generated by scripts/path_stages.tcl; times in ps"
puts $handle [join {slack launch clk_q logic repeater added wire capture uncertainty crpr setup stages repeaters added_count start end} ,]

set ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [get_full_name [$path_end pin]]
}
foreach pin $endpoints {
    if {$pin ni $ends} { lappend ends $pin }
}
foreach pin $ends {
    sta::with_output_to_variable text {
        report_checks -path_delay max -to [get_pins $pin] -format full_clock_expanded -fields {input_pin} -digits 4
    }
    if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} { error "path_stages: no slack for $pin" }
    set parts [path_split $text]
    set row [list $slack]
    foreach key {launch clk_q logic repeater added wire capture uncertainty crpr setup} {
        lappend row [format %.4f [dict get $parts $key]]
    }
    foreach key {stages repeaters added_count start end} {
        lappend row [dict get $parts $key]
    }
    puts $handle [join $row ,]
    puts $handle "#[string map [list \n "\n#"] $text]"
}
close $handle
puts "path_stages: [llength $ends] paths into $out"
