# Clock insertion delay and skew of ttr_top through the tile hierarchy, one mode and corner a session

source scripts/hier_session.tcl

set skew_limit 100.0

# Sinks by group
# Every edge-triggered register is a sink, in its tile or at the top, and so
# is the clock pin of each SRAM. Clock gates are no sinks.
set groups [dict create]
foreach tile $tiles {
    dict set groups $tile {}
}
dict set groups top {}
dict set groups sram {}
set sram_names [lmap sram $srams { get_full_name $sram }]

# A free spare flop holds its clock pin on its cluster's low tie and drives
# nothing, so no clock reaches it. A spare flop that a fix has connected
# counts as a sink again.
proc free_spare_flop {pin} {
    set inst [$pin instance]
    if {![string match *spare_c*_flop_* [get_full_name $inst]]} { return 0 }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || ![string match *spare_c*_lo [get_full_name $net]]} { return 0 }
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        if {[get_nets -quiet -of_objects $output] ni {"" NULL}} { return 0 }
    }
    return 1
}

set free_spares 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[file dirname $name] in $sram_names} continue
    if {[free_spare_flop $pin]} {
        incr free_spares
        continue
    }
    set group [expr {[regexp {^(u_tile\d+)/} $name -> owner] ? $owner : "top"}]
    dict lappend groups $group $pin
}
foreach sram $srams {
    dict lappend groups sram [get_pins -of_objects $sram -filter "name == clk"]
}

# Arrivals
# A sink's insertion delay is the midpoint of its early and late arrival of
# the rising edge, as sign-off measures it.
set unclocked {}
set arrivals [dict create]
dict for {group pins} $groups {
    set times {}
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        # A pin that no clock reaches reads empty or as a huge number
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
            lappend unclocked [get_full_name $pin]
            continue
        }
        lappend times [list [expr {($early + $late) / 2.0}] $early $late [get_full_name $pin]]
    }
    dict set arrivals $group $times
}

set detail "[llength $unclocked] sinks without a clock arrival, $free_spares free spare flops left out"
if {[llength $unclocked]} { append detail ", first [join [lrange $unclocked 0 4] {, }]" }
verdict [expr {![llength $unclocked]}] "unclocked sinks" $detail

# Groups and skew
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

set labels [dict create top "top registers" sram "SRAM clock pins"]
set table [list [format "%-16s %6s %8s %8s %8s %8s  %s" group sinks "min ps" "mean ps" "max ps" "spread" "latest sink"]]
set all {}
set means {}
set empty {}
set figures {}
dict for {group times} $arrivals {
    if {![llength $times]} {
        lappend empty $group
        continue
    }
    set middles [lmap time $times { lindex $time 0 }]
    set sorted [lsort -real -index 0 $times]
    set low [lindex $sorted 0 0]
    set high [lindex $sorted end 0]
    set average [mean $middles]
    lappend all {*}$middles
    dict set means $group $average
    set label [expr {[dict exists $labels $group] ? [dict get $labels $group] : "$group registers"}]
    lappend table [format "%-16s %6d %8.1f %8.1f %8.1f %8.1f  %s" $label [llength $times] $low $average $high \
                       [expr {$high - $low}] [lindex $sorted end 3]]
    lappend figures "insertion $group" [format "%.1f ps (%.1f to %.1f)" $average $low $high]
}
if {[llength $empty]} { give_up sinks "no sinks in [join $empty {, }]" }

set overall [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]
set group_means [dict values $means]
set between [expr {[tcl::mathfunc::max {*}$group_means] - [tcl::mathfunc::min {*}$group_means]}]
lappend table [format "%-16s %6d %8.1f %8.1f %8.1f %8.1f" "all sinks" [llength $all] \
                   [tcl::mathfunc::min {*}$all] [mean $all] [tcl::mathfunc::max {*}$all] $overall]

note ""
foreach line $table {
    note $line
}
note ""
foreach {item value} $figures {
    figure $item $value
}
figure "between group means" [format "%.1f ps" $between]
if {$parasitics in {bound windowed}} {
    set skew_item [expr {$parasitics eq "bound" ? "skew under the bound" : "skew under windows"}]
    # Under the crosstalk bound each sink may see its late or its early
    # arrival in any cycle, but two sinks see the same arrival up to the last
    # pin that their clock paths share. The skew of a pair is the late arrival
    # at one less the early arrival at the other, less that pin's own late
    # minus early arrival (the smaller of rise and fall), and the bound is the
    # largest over all pairs. The clock network is walked from the clock port
    # through buffers, inverters and clock gates to the sinks.
    set sink_pins [dict create]
    dict for {group times} $arrivals {
        foreach time $times { dict set sink_pins [lindex $time 3] [list [lindex $time 2] [lindex $time 1]] }
    }
    proc pin_credit {pin} {
        set credits {}
        foreach edge {rise fall} {
            set late [get_property $pin arrival_max_$edge]
            set early [get_property $pin arrival_min_$edge]
            if {[string is double -strict $late] && [string is double -strict $early] && abs($late) < 1e6} {
                lappend credits [expr {$late - $early}]
            }
        }
        expr {[llength $credits] ? [tcl::mathfunc::min {*}$credits] : 0.0}
    }
    set worst_pair [list -1e9 - - -]
    set reached [dict create]
    # {latest late, its sink, earliest early, its sink} below a driver (pin or port)
    proc walk {driver} {
        set net [get_nets -quiet -of_objects $driver]
        if {$net eq ""} { return {} }
        set children {}
        # a tile's clock pin leads on to the net of the same name inside it
        set loads {}
        set nets [list $net]
        while {[llength $nets]} {
            set here [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach load [get_pins -quiet -of_objects $here -filter "direction == input"] {
                if {[get_property [get_cells -of_objects $load] is_hierarchical]} {
                    set inner [get_nets -quiet [get_full_name $load]]
                    if {$inner eq ""} { give_up $::skew_item "no net inside [get_full_name $load]" }
                    lappend nets $inner
                } else {
                    lappend loads $load
                }
            }
        }
        foreach load $loads {
            set name [get_full_name $load]
            if {[dict exists $::sink_pins $name]} {
                lassign [dict get $::sink_pins $name] late early
                dict set ::reached $name 1
                lappend children [list $late $name $early $name]
                continue
            }
            foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
                if {![llength [get_property $output clocks]]} continue
                set below [walk $output]
                if {[llength $below]} { lappend children $below }
            }
        }
        if {![llength $children]} { return {} }
        # the worst pair of sinks under two different children of this driver
        if {[llength $children] > 1} {
            set credit [pin_credit $driver]
            set lates {}
            set earlies {}
            set index 0
            foreach child $children {
                lappend lates [list [lindex $child 0] [lindex $child 1] $index]
                lappend earlies [list [lindex $child 2] [lindex $child 3] $index]
                incr index
            }
            foreach late [lrange [lsort -real -decreasing -index 0 $lates] 0 1] {
                foreach early [lrange [lsort -real -increasing -index 0 $earlies] 0 1] {
                    if {[lindex $late 2] == [lindex $early 2]} continue
                    set skew [expr {[lindex $late 0] - [lindex $early 0] - $credit}]
                    if {$skew > [lindex $::worst_pair 0]} {
                        set ::worst_pair [list $skew [lindex $late 1] [lindex $early 1] [get_full_name $driver]]
                    }
                }
            }
        }
        set late [lindex [lsort -real -decreasing -index 0 $children] 0]
        set early [lindex [lsort -real -increasing -index 2 $children] 0]
        return [list [lindex $late 0] [lindex $late 1] [lindex $early 2] [lindex $early 3]]
    }
    walk [get_ports clk]
    set missed [expr {[dict size $sink_pins] - [dict size $reached]}]
    if {$missed} { give_up $skew_item "$missed of [dict size $sink_pins] sinks not reached from the clock port" }
    lassign $worst_pair bound_skew late_sink early_sink branch
    figure "skew at midpoints" [format "%.1f ps" $overall]
    verdict [expr {$bound_skew <= $skew_limit}] $skew_item \
        [format "%.1f ps, late at %s against early at %s, paths part at %s; %d sinks, limit %.0f ps" \
             $bound_skew $late_sink $early_sink $branch [dict size $sink_pins] $skew_limit]
} else {
    verdict [expr {$overall <= $skew_limit}] skew [format "%.1f ps over %d sinks, limit %.0f ps, between group means %.1f ps" \
                                                        $overall [llength $all] $skew_limit $between]
}

exit [write_report]
