# ttr_top in flat timing across the eight tiles, the whole design and the enable and broadcast groups, one mode and corner a session

source scripts/hier_session.tcl

set period [get_property [get_clocks clk] period]
set period_seconds [sta::time_ui_sta $period]
set path_limit 1000000

proc top_cells_matching {expression} {
    set found {}
    foreach cell [top_level [get_cells *]] {
        if {[regexp $expression [get_full_name $cell]]} { lappend found $cell }
    }
    return $found
}

proc input_pins {cells name} {
    if {![llength $cells]} { return {} }
    get_pins -quiet -of_objects $cells -filter "name == $name"
}

proc names {objects} { lmap object $objects { get_full_name $object } }

# Pins and the cells that own them
proc pins_and_cells {pins} {
    set found [names $pins]
    foreach pin $found {
        lappend found [file dirname $pin]
    }
    lsort -unique $found
}

proc plural {count word} { expr {$count == 1 ? "1 $word" : "$count ${word}s"} }

# Names as glob patterns that match themselves alone
proc literal {names} { lmap name $names { string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} $name } }

# Start points
# The enable register has one copy for each tile row and one for the spine,
# and every broadcast field leaves the top from the stage-3 row copies.
set clones [top_cells_matching {^u_enable_reset\.(row_enable\[[0-3]\]|spine_enable)}]
set row_copies [top_cells_matching {^u_table_store\.g_row\[[0-3]\]\.}]
if {[llength $clones] < 5} { give_up inputs "[llength $clones] enable registers found, not 5 or more" }
if {![llength $row_copies]} { give_up inputs "no stage-3 row copies found" }

# End points of the enable
set sram_enables [input_pins $srams ce_in]
set tile_gates {}
foreach tile $tiles {
    lappend tile_gates {*}[input_pins [get_cells -quiet -filter "ref_name =~ $clock_gate_pattern" $tile/*] ENA]
}
set top_gates [input_pins [top_level [get_cells -quiet -filter "ref_name =~ $clock_gate_pattern" *]] ENA]
if {![llength $tile_gates] || ![llength $top_gates]} { give_up inputs "no clock gates found in the tiles or at the top" }

# Groups
# Each group lists its options, its start and end names for the exception
# test, and the ends that must all be timed (none where the set follows from
# the logic alone).
set groups {}
dict set groups enable_sram [dict create label "enable to SRAM ce_in" \
    options [list -from $clones -to $sram_enables] starts [literal [names $clones]] ends [literal [pins_and_cells $sram_enables]] \
    required [names $sram_enables]]
dict set groups enable_tile_gates [dict create label "enable to tile clock gates" \
    options [list -from $clones -to $tile_gates] starts [literal [names $clones]] ends [literal [pins_and_cells $tile_gates]] \
    required [names $tile_gates]]
dict set groups enable_top_gates [dict create label "enable to top clock gates" \
    options [list -from $clones -to $top_gates] starts [literal [names $clones]] ends [literal [pins_and_cells $top_gates]] required {}]
dict set groups enable_all_ends [dict create label "enable to every end" \
    options [list -from $clones] starts [literal [names $clones]] ends * required {}]

# The broadcast ends are the tile's own input registers of each field
set broadcast_registers {walk_data walk_s5 walk_break break_s4 drawer_data drawer_s8 gain_data gain_s4 offset_data offset_s4}
foreach {port register} $broadcast_registers {
    set ports {}
    set targets {}
    foreach tile $tiles {
        lappend ports {*}[get_pins -quiet $tile/$port*]
        set cells [get_cells -quiet "$tile/${register}\\\[*"]
        lappend targets {*}[input_pins $cells D]
    }
    if {![llength $ports] || ![llength $targets]} { give_up inputs "no $port ports or $register registers in the tiles" }
    dict set groups broadcast_$port [dict create label "broadcast to $port" \
        options [list -from $row_copies -through $ports] starts [literal [names $row_copies]] \
        ends [literal [pins_and_cells $targets]] required [names $targets]]
}

# Exceptions
# The constraints are written back as the timer holds them, so that sourced
# files and loops count too. A path exception misses a group only where its
# -from or its -to names nothing of the group. Case analysis belongs to the
# scan enable alone, and any disabled arc counts against every group.
set sdc_copy [file rootname $report_file].sdc
write_sdc $sdc_copy
set handle [open $sdc_copy]
set text [string map [list "\\\n" " "] [read $handle]]
close $handle

proc objects_in {section} {
    set found {}
    foreach {whole kind list} [regexp -all -inline {get_(pins|cells|ports|clocks|nets)\s+(?:-\S+\s+)*(\{[^\}]*\}|[^\s\]]+)} $section] {
        foreach name [string trim $list "{}"] { lappend found [list $kind $name] }
    }
    return $found
}

proc names_meet {objects patterns} {
    foreach object $objects {
        lassign $object kind name
        if {$kind eq "clocks"} { return 1 }
        set owner [expr {$kind eq "pins" ? [file dirname $name] : $name}]
        foreach pattern $patterns {
            if {[string match $pattern $name] || [string match $pattern $owner]} { return 1 }
        }
    }
    return 0
}

proc touches {command group} {
    set text [lindex $command 1]
    set options [regexp -all -inline -indices {(?:^|\s)-(?:rise_|fall_)?(?:from|to|through)\s} $text]
    set sections {from {} to {}}
    foreach range $options {
        set start [lindex $range 1]
        set rest [string range $text $start end]
        set stop [expr {[regexp -indices {\s-[a-z_]+\s} $rest next] ? $start + [lindex $next 0] : "end"}]
        set option [lindex [regexp -inline {(from|to|through)} [string range $text {*}$range]] 0]
        dict lappend sections $option {*}[objects_in [string range $text $start $stop]]
    }
    foreach {option key} {from starts to ends} {
        set objects [dict get $sections $option]
        if {[llength $objects] && ![names_meet $objects [dict get $group $key]]} { return 0 }
    }
    return 1
}

set exceptions {}
foreach line [split $text \n] {
    set line [string trim $line]
    if {[regexp {^(set_false_path|set_multicycle_path|set_max_delay|set_min_delay|set_disable_timing|set_case_analysis)\s} $line -> kind]} {
        lappend exceptions [list $kind [regsub -all {\s+} $line " "]]
    }
}
note "constraints as timed: $sdc_copy, [llength $exceptions] exception or case lines"

dict for {name group} $groups {
    set hits {}
    foreach command $exceptions {
        lassign $command kind line
        if {$kind eq "set_case_analysis"} {
            if {[regexp {^set_case_analysis [01] \[get_ports \{?scan_en\}?\]$} $line]} continue
            lappend hits $line
        } elseif {$kind eq "set_disable_timing" || [touches $command $group]} {
            lappend hits $line
        }
    }
    dict set groups $name hits $hits
}

# Paths
# One path per end, constrained ones only. An end whose capture edge lies a
# whole period off the launch, or that a path delay bounds, carries an
# exception even where the text test above did not see it.
proc capture_cycles {path_end side} {
    set capture [expr {[$path_end data_required_time] - [$path_end target_clk_delay]}]
    set capture [expr {$side eq "max" ? $capture + [$path_end margin] : $capture - [$path_end margin]}]
    expr {round($capture / $::period_seconds)}
}

set table [list [format "%-28s %6s %9s %9s  %s" group ends "setup ps" "hold ps" "worst setup path"]]
set path_details {}
dict for {name group} $groups {
    set row [dict create]
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set ends [find_timing_paths {*}[dict get $group options] -path_delay $side \
                      -endpoint_path_count 1 -group_path_count $path_limit]
        set worst ""
        set failing 0
        set bounded 0
        set shifted 0
        set timed [dict create]
        foreach path_end $ends {
            if {[$path_end is_unconstrained]} continue
            set slack [get_property $path_end slack]
            dict set timed [get_full_name [$path_end pin]] 1
            if {$worst eq "" || $slack < [get_property $worst slack]} { set worst $path_end }
            if {$slack < 0} { incr failing }
            if {[$path_end is_path_delay]} { incr bounded }
            if {[capture_cycles $path_end $side] != ($side eq "max" ? 1 : 0)} { incr shifted }
        }
        set untimed [llength [lmap end [dict get $group required] {
            if {[dict exists $timed $end]} continue
            set end
        }]]
        set problems {}
        if {$worst eq ""} { lappend problems "no path" }
        set count [dict size $timed]
        if {$failing} { lappend problems "$failing of $count below 0" }
        if {$untimed} { lappend problems "$untimed of [llength [dict get $group required]] required ends not timed" }
        if {$bounded} { lappend problems "$bounded of $count under a path delay" }
        if {$shifted} { lappend problems "$shifted of $count not captured one cycle on" }
        if {[llength [dict get $group hits]]} { lappend problems "touched by [plural [llength [dict get $group hits]] exception]" }
        set value [expr {$worst eq "" ? "-" : [format %.1f [get_property $worst slack]]}]
        set detail "$value ps over [plural $count end]"
        if {[llength $problems]} { append detail ", [join $problems {, }]" }
        verdict [expr {![llength $problems]}] "$check $name" $detail
        dict set row $side $value
        dict set row ends $count
        if {$worst ne ""} {
            dict set row $side.path "[get_full_name [get_property $worst startpoint]] -> [get_full_name [$worst pin]]"
            lappend path_details "$name $check" [list -from [get_property $worst startpoint] -to [$worst pin] -path_delay $side]
        }
    }
    set path [expr {[dict exists $row max.path] ? [dict get $row max.path] : "-"}]
    lappend table [format "%-28s %6s %9s %9s  %s" [dict get $group label] [dict get $row ends] \
                       [dict get $row max] [dict get $row min] $path]
}

note ""
foreach line $table {
    note $line
}

dict for {name group} $groups {
    foreach line [dict get $group hits] {
        note "exception touching $name: $line"
    }
}

# The whole design
# Every constrained path of the flat design, tile insides and the top's own
# logic included, must meet setup and hold at both corners, with the slack
# that HIER_SETUP_TARGET and HIER_HOLD_TARGET ask for (ps, default 0).
set targets [dict create max 0.0 min 0.0]
foreach {side variable} {max HIER_SETUP_TARGET min HIER_HOLD_TARGET} {
    if {[info exists ::env($variable)]} { dict set targets $side $::env($variable) }
}
foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set target [dict get $targets $side]
    set worst ""
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 1] {
        if {[$path_end is_unconstrained]} continue
        if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} { set worst $path_end }
    }
    if {$worst eq ""} {
        verdict 0 "$check whole_design" "no constrained path"
        continue
    }
    set failing 0
    foreach path_end [find_timing_paths -path_delay $side -slack_max $target -endpoint_path_count 1 -group_path_count $path_limit] {
        if {![$path_end is_unconstrained] && [get_property $path_end slack] < $target} { incr failing }
    }
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [$worst pin]]
    set detail "[format %.1f [get_property $worst slack]] ps, $start -> $end, target $target ps"
    if {$failing} { append detail ", $failing ends below it" }
    verdict [expr {!$failing && [get_property $worst slack] >= $target}] "$check whole_design" $detail
    lappend path_details "whole_design $check" [list -from [get_property $worst startpoint] -to [$worst pin] -path_delay $side]
}

# Worst paths in full
set paths_file [file rootname $report_file]_paths.txt
set handle [open $paths_file w]
foreach {title options} $path_details {
    sta::with_output_to_variable text { report_checks {*}$options -format full_clock_expanded -digits 1 -fields {cap slew} }
    puts $handle "== $title\n$text"
}
close $handle

exit [write_report]
