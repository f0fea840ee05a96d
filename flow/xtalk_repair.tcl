# Repair under crosstalk on the routed layout of a level, extracted as sign-off extracts it
#
# The layout tool's own extraction keeps less than half of the coupling that
# sign-off's keeps (on release 1.4's tile 2.4 pF against 5.6 pF, on the same
# layout), so a repair on it does not see what the crosstalk check judges.
# The level's step extracts its routed layout by the open extraction that
# sign-off runs, with the same rules, takes the switching windows as the check
# takes them, and reads the windowed copy with the bound's factors. Setup and
# then hold are repaired on it, and only the changed nets are routed again.
# The step sets xtalk_dir (its build folder), xtalk_level (tile or top),
# xtalk_macro_lefs and top_layer before it calls these.

# Extraction of the layout as it stands, and the timer on it under windows
proc read_under_bound {file} {
    foreach corner $::corners {
        read_spef -corner $corner -max -coupling_reduction_factor 2.0 $file
        read_spef -corner $corner -min -coupling_reduction_factor 0.0 $file
    }
}

proc extract_layout {round} {
    set def $::xtalk_dir/9_xtalk_extract.def
    set spef $::xtalk_dir/9_xtalk_$round.spef
    write_def $def
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    set ::env(EXTRACT_LEFS) [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::xtalk_macro_lefs]
    exec {*}$::env(COUPLED_EXTRACTOR) flow/coupled_extraction.tcl > $::xtalk_dir/logs/9_xtalk_extract_$round.log 2>@1
    return $spef
}

proc read_windowed {spef round} {
    read_under_bound $spef
    report_corners 9_xtalk_${round}_bound
    set period [get_property [get_clocks clk] period]
    set windows $::xtalk_dir/9_xtalk_windows_$round.tsv
    puts "xtalk round $round: windows [xtalk_write_windows $windows $::xtalk_level $period]"
    set windowed $::xtalk_dir/9_xtalk_windowed_$round.spef
    puts [exec $::env(XT_PYTHON) scripts/xtalk_windowed_spef.py --spef $spef --windows $windows --out $windowed]
    read_under_bound $windowed
    report_corners 9_xtalk_${round}_windowed
}

# Cells that a repair adds, resizes or connects anew are the only ones that
# move in the legalisation after it, and every net on them is routed again.
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set nets [lmap iterm [$inst getITerms] {
            set net [$iterm getNet]
            expr {$net eq "NULL" ? "-" : "[[$iterm getMTerm] getName]:[$net getName]"}
        }]
        dict set states [$inst getName] [list [[$inst getMaster] getName] $nets]
    }
    return $states
}

# What a round cost: its new cells by kind (the prefix of the name that the
# repair gives them), the cells that it resized, and their area, into
# reports/9_xtalk_rounds.txt
proc round_cost {before after round} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set kinds [dict create]
    set resized 0
    set area 0.0
    dict for {name state} $after {
        if {[dict exists $before $name]} {
            set old [lindex [dict get $before $name] 0]
            if {$old eq [lindex $state 0]} continue
            incr resized
            set previous [[ord::get_db] findMaster $old]
            set area [expr {$area - [$previous getWidth] * [$previous getHeight] / double($dbu * $dbu)}]
        } else {
            regexp {^([a-z_]+?)_?\d*$} $name -> kind
            if {![info exists kind] || $kind eq ""} { set kind other }
            dict incr kinds $kind
            unset kind
        }
        set master [[ord::get_db] findMaster [lindex $state 0]]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
    set added [join [lmap {kind count} [lsort -stride 2 -index 0 $kinds] { list $kind $count }] ", "]
    set mode [expr {$round == 1 ? "w" : "a"}]
    set report [open $::xtalk_dir/reports/9_xtalk_rounds.txt $mode]
    if {$round == 1} { puts $report "# round, cells added by kind, cells resized, area added (um2)" }
    puts $report [format "round %d: added %s; resized %d; area %+.2f" $round \
        [expr {$added eq "" ? "none" : $added}] $resized $area]
    close $report
}

# The pins of each net, as instance/pin, from cell states
proc net_pins {states} {
    set pins [dict create]
    dict for {inst state} $states {
        foreach entry [lindex $state 1] {
            if {$entry eq "-"} continue
            set at [string first : $entry]
            dict lappend pins [string range $entry $at+1 end] $inst/[string range $entry 0 $at-1]
        }
    }
    return $pins
}

# Nets squeezed from both sides
# Where coupling costs a path both its hold and its setup (the link inputs
# into the feeder and the SRAM write data on release 1.4's top), delay cells
# cannot mend hold without breaking setup. The data nets of each such end's
# worst hold path take the judged nets' spacing and are routed again.
set ::xtalk_spaced [dict create]
proc space_squeezed {hold_below setup_below} {
    set block [ord::get_db_block]
    set rule [$block findNonDefaultRule xtalk_quiet]
    set count 0
    foreach path_end [find_timing_paths -path_delay min -slack_max $hold_below -group_path_count 100000 -endpoint_path_count 1] {
        set end [$path_end pin]
        set setup [lindex [find_timing_paths -path_delay max -to $end -group_path_count 1] 0]
        if {$setup eq "" || [get_property $setup slack] >= $setup_below} continue
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} continue
            set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} continue
            $net setNonDefaultRule $rule
            dict set ::xtalk_spaced [$net getName] $net
            incr count
        }
    }
    puts "xtalk: $count nets of ends under $hold_below ps of hold and $setup_below ps of setup take xtalk_quiet"
}

proc route_changed {before round} {
    set block [ord::get_db_block]
    set after [cell_states]
    set changed {}
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement
    set rerouted [dict create]
    # a net that changed its rule alone is marked for the incremental route
    # by taking one pin off and putting it back
    dict for {name net} $::xtalk_spaced {
        dict set rerouted $name 1
        set iterm [lindex [$net getITerms] 0]
        if {$iterm ne ""} {
            set inst [$iterm getInst]
            set kept [$inst isDoNotTouch]
            $inst setDoNotTouch 0
            $iterm disconnect
            $iterm connect $net
            $inst setDoNotTouch $kept
        }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set ::xtalk_spaced [dict create]
    # With xtalk_keep_ruled_wires, a ruled net whose pins stay the same keeps
    # its wires, which the route mends where a resized cell moved a pin:
    # routed anew in a crowded layout, such nets came out as taper (on release
    # 1.5's top this step took the judged nets' spacing violations from 3,606
    # to 16,128).
    set pins_before [net_pins $before]
    set pins_after [net_pins $after]
    set kept_wires 0
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $rerouted [$net getName]]} continue
            set name [$net getName]
            dict set rerouted $name 1
            if {[$net getWire] eq "NULL"} continue
            if {$::xtalk_keep_ruled_wires && [$net getNonDefaultRule] ne "NULL" && [dict exists $pins_before $name]
                && [lsort [dict get $pins_before $name]] eq [lsort [dict get $pins_after $name]]} {
                incr kept_wires
                continue
            }
            odb::dbWire_destroy [$net getWire]
        }
    }
    round_cost $before $after $round
    global_route -end_incremental
    detailed_route -output_drc $::xtalk_dir/reports/9_xtalk_${round}_drc.rpt -top_routing_layer $::top_layer
    puts "xtalk round $round: [llength $changed] cells added or changed\
 ([expr {[dict size $after] - [dict size $before]}] more in all), [dict size $rerouted] nets routed again,\
 $kept_wires of them ruled nets that kept their wires"
    return [llength $changed]
}


# Glitch screen of the judged nets on the round's extraction
# The crosstalk check's own screen (scripts/xtalk_screen.py) runs on the
# extraction with the round's windows, taken for both corners, and its net
# tables come from the layout as it stands. The nets that it puts over BAR
# are returned; a screen that cannot run stops the step.
proc screen_glitches {round spef bar} {
    set db $::xtalk_dir/9_xtalk_screen.odb
    write_db $db
    set windows $::xtalk_dir/9_xtalk_windows_$round.tsv
    set tables {}
    foreach corner {SS FF} {
        set table $::xtalk_dir/9_xtalk_nets_${round}_$corner.tsv
        set ::env(XT_LEVEL) $::xtalk_level
        set ::env(XT_CORNER) $corner
        set ::env(XT_DB) $db
        set ::env(XT_SPEF) $spef
        set ::env(XT_SDC) $::func_sdc
        set ::env(XT_TABLE) $table
        exec {*}$::env(LAYOUT_TOOL) scripts/xtalk_nets.tcl > $::xtalk_dir/logs/9_xtalk_nets_${round}_$corner.log 2>@1
        lappend tables $table
    }
    set report $::xtalk_dir/reports/9_xtalk_${round}_screen.txt
    set libs_ss [concat $::env(LIBS_SS) $::xtalk_screen_libs_SS]
    set libs_ff [concat $::env(LIBS_FF) $::xtalk_screen_libs_FF]
    # the screen exits 1 when a net is over the bar, and its report then holds OVER lines
    catch {exec $::env(XT_PYTHON) scripts/xtalk_screen.py --level $::xtalk_level --spef $spef \
        --table-ss [lindex $tables 0] --table-ff [lindex $tables 1] --libs-ss {*}$libs_ss --libs-ff {*}$libs_ff \
        --windows func:SS:$windows func:FF:$windows --rule-spacing {*}$::xtalk_screen_rules \
        {*}$::xtalk_screen_options --bar $bar --report $report} message
    set over {}
    set handle [open $report]
    set text [read $handle]
    close $handle
    if {[regexp -line {^FAIL \S+ (inputs|kinds|reset nets|coupling nodes|net table \S+|windows .*):} $text line]} {
        error "glitch screen of round $round did not run: $line"
    }
    foreach {line name} [regexp -all -inline -line {^OVER \S+ [^:]+: (\S+) [0-9.]+%$} $text] {
        lappend over $name
    }
    puts "xtalk round $round: [llength $over] judged nets over [expr {round($bar * 100)}]% in the screen ([file tail $report])"
    return $over
}

# Cures of the nets over the bar
# A buffer or inverter of less than eight-fold drive takes the eight-fold cell
# of its kind, and a net whose pins span more than MAX_UM (half the perimeter
# of their box) hands its farther half of loads to a new eight-fold buffer at
# their centre. In the first layout the design repair's repeaters
# (repair_design -max_wire_length) reached one of eight such nets.
# Judged nets that a round's repair made: names that the cell states before
# it do not hold
proc new_judged_nets {before} {
    set known [net_pins $before]
    set found {}
    foreach net [xtalk_quiet_nets] {
        if {![dict exists $known [$net getName]]} { lappend found [$net getName] }
    }
    return $found
}

set ::glitch_cure_index 0
proc cure_glitches {nets max_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
    set stronger 0
    set split 0
    set cured 0
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isDoNotTouch]} continue
        incr cured
        incr stronger [xtalk_strong_driver $net 6 8 0]
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { lappend loads $iterm }
        }
        if {$driver eq "" || [llength $loads] < 1} continue
        set driver_box [$driver getBBox]
        set dx [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
        set dy [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
        set xl $dx; set xh $dx; set yl $dy; set yh $dy
        set by_distance {}
        foreach load $loads {
            set box [[$load getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set xl [expr {min($xl, $x)}]; set xh [expr {max($xh, $x)}]
            set yl [expr {min($yl, $y)}]; set yh [expr {max($yh, $y)}]
            lappend by_distance [list [expr {abs($x - $dx) + abs($y - $dy)}] $load $x $y]
        }
        if {($xh - $xl + $yh - $yl) <= $max_um * $dbu} continue
        set far [lrange [lsort -real -index 0 $by_distance] [expr {[llength $by_distance] / 2}] end]
        set cx 0; set cy 0
        foreach entry $far {
            set cx [expr {$cx + [lindex $entry 2]}]
            set cy [expr {$cy + [lindex $entry 3]}]
        }
        set cx [expr {$cx / [llength $far]}]
        set cy [expr {$cy / [llength $far]}]
        # a single far load gets its buffer halfway
        if {[llength $far] == 1} {
            set cx [expr {($cx + $dx) / 2}]
            set cy [expr {($cy + $dy) / 2}]
        }
        set index [incr ::glitch_cure_index]
        set buffer [odb::dbInst_create $block $buffer_master glitch_buffer_$index]
        set new_net [odb::dbNet_create $block glitch_net_$index]
        foreach entry $far {
            set load [lindex $entry 1]
            set kept [[$load getInst] isDoNotTouch]
            [$load getInst] setDoNotTouch 0
            $load disconnect
            $load connect $new_net
            [$load getInst] setDoNotTouch $kept
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $new_net
        $buffer setLocation [expr {round($cx)}] [expr {round($cy)}]
        $buffer setPlacementStatus PLACED
        incr split
    }
    global_connect
    puts "glitch cures: $cured nets, $stronger drivers made eight-fold, $split split with an eight-fold buffer"
    return $cured
}
