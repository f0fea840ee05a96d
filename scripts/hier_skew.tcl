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
verdict [expr {$overall <= $skew_limit}] skew [format "%.1f ps over %d sinks, limit %.0f ps, between group means %.1f ps" \
                                                    $overall [llength $all] $skew_limit $between]

exit [write_report]
