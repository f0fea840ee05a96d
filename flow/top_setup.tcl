# Libraries, constraints, checkpoints and reports of the top's layout steps

# Corners
# The slow corner times setup. A step that also repairs hold sets corners to
# {SS FF} before it sources this file, and each corner gets its own libraries.
if {![info exists corners]} {
    set corners SS
}
if {[info exists ::env(CORNER)]} {
    set corners $::env(CORNER)
}
set corner_option {}
if {[llength $corners] > 1} {
    define_corners {*}$corners
}
foreach corner $corners {
    if {[llength $corners] > 1} {
        set corner_option [list -corner $corner]
    }
    foreach lib $::env(LIBS_$corner) {
        read_liberty {*}$corner_option $lib
    }
    read_liberty {*}$corner_option $::env(TILE_LIB_$corner)
    read_liberty {*}$corner_option $sram_lib
}
file mkdir $top_dir/reports

proc read_layout_lefs {} {
    read_lef $::env(TECH_LEF)
    foreach lef $::env(CELL_LEFS) {
        read_lef $lef
    }
    read_lef $::sram_lef
    read_lef $::env(TILE_LEF)
}

# The tile's M6 supply straps as its abstract gives them: pitch, width, the net of the
# lowest strap, the centre of that strap and the gap to the next one, in DBU
proc tile_straps {} {
    set master [[ord::get_db] findMaster $::tile_master]
    set rows [dict create]
    foreach mterm [$master getMTerms] {
        set net [$mterm getName]
        if {$net ni {VDD VSS}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getName] eq "M6"} { dict lappend rows $net [list [$box yMin] [$box yMax]] }
            }
        }
    }
    foreach net {VDD VSS} {
        if {![dict exists $rows $net] || [llength [dict get $rows $net]] < 2} {
            error "the abstract of $::tile_master has fewer than two M6 straps of $net"
        }
        set sorted [lsort -integer -index 0 [dict get $rows $net]]
        dict set low $net [lindex $sorted 0 0]
        dict set width $net [expr {[lindex $sorted 0 1] - [lindex $sorted 0 0]}]
        dict set pitch $net [expr {[lindex $sorted 1 0] - [lindex $sorted 0 0]}]
    }
    if {[dict get $pitch VDD] != [dict get $pitch VSS] || [dict get $width VDD] != [dict get $width VSS]} {
        error "the VDD and VSS straps of $::tile_master differ in pitch or width"
    }
    set first [expr {[dict get $low VDD] < [dict get $low VSS] ? "VDD" : "VSS"}]
    set second [expr {$first eq "VDD" ? "VSS" : "VDD"}]
    set strap_width [dict get $width VDD]
    return [dict create pitch [dict get $pitch VDD] width $strap_width first $first \
                centre [expr {[dict get $low $first] + $strap_width / 2}] \
                spacing [expr {[dict get $low $second] - [dict get $low $first] - $strap_width}]]
}

proc open_stage {name} {
    read_db $::top_dir/$name.odb
}

# Constraints, wire values and the tool's own settings
proc constrain {sdc} {
    set_dont_use $::env(DONT_USE_CELLS)
    read_sdc $sdc
    source $::platform_dir/setRC.tcl
    # The platform gives M8 and M9 no resistance, which stops any drop analysis of the
    # grid (PSM-0021). The values are those of the extraction rules.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    foreach hook $::env(TOP_HOOKS) {
        source $hook
    }
}

proc save_stage {name} {
    write_db $::top_dir/$name.odb
    write_def $::top_dir/$name.def
}

# Area and slack at each corner, and the worst setup ends at the slow one
proc report_stage {name {parasitics -placement}} {
    set report $::top_dir/reports/$name.txt
    estimate_parasitics $parasitics
    report_design_area > $report
    set file [open $report a]
    puts $file [format "%-7s %10s %10s %6s %10s %6s" corner setup_ps tns_ps ends hold_ps ends]
    foreach corner $::corners {
        set scene [expr {[llength $::corners] > 1 ? [list -scenes $corner] : {}}]
        set line [list $corner]
        foreach delay {max min} {
            set worst [lindex [find_timing_paths {*}$scene -path_delay $delay -group_path_count 1] 0]
            set failing [find_timing_paths {*}$scene -path_delay $delay -slack_max 0 \
                             -group_path_count 100000 -endpoint_path_count 1]
            set total 0.0
            foreach end $failing { set total [expr {$total + [get_property $end slack]}] }
            lappend line [expr {$worst eq "" ? "-" : [format %.1f [get_property $worst slack]]}]
            if {$delay eq "max"} { lappend line [format %.1f $total] }
            lappend line [llength $failing]
        }
        puts $file [format "%-7s %10s %10s %6s %10s %6s" {*}$line]
    }
    close $file
    set scene [expr {[llength $::corners] > 1 ? [list -scenes [lindex $::corners 0]] : {}}]
    report_checks {*}$scene -path_delay max -group_path_count 5 -format end >> $report
    puts [exec cat $report]
}

# The scan enable is left free in placement and repair, so that its net is
# timed and gets a buffer tree. The modes hold it by case analysis.
proc free_scan_enable {} {
    unset_case_analysis [get_ports $::scan_enable_port]
}

# Instances by master, and their pins
proc instances_of {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { lappend found [$inst getName] }
    }
    return $found
}
proc pins_of {instances pin} {
    set pins {}
    foreach name $instances {
        lappend pins {*}[get_pins -quiet "[string map {\\ \\\\} $name]/$pin"]
    }
    return $pins
}

# Pins that a net reaches through buffers and inverter pairs, as repair leaves them
proc buffered_sinks {net {inverted 0}} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
        set inst [$iterm getInst]
        set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
        if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            set flip [expr {[get_property $cell is_inverter] ? !$inverted : $inverted}]
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend sinks {*}[buffered_sinks [$out getNet] $flip] }
            }
        } elseif {!$inverted} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Registers whose D a port drives through buffers and inverter pairs alone, as the
# enable clones take link_enable and the link register takes link_data
proc registers_of_ports {pattern} {
    set registers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        foreach iterm [buffered_sinks [$bterm getNet]] {
            if {[[$iterm getMTerm] getName] eq "D"} { lappend registers [$iterm getInst] }
        }
    }
    return $registers
}

# Registers whose output reaches a port through buffers and inverters, as the output
# merge reaches trig_data
proc registers_driving {pattern} {
    set registers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        set net [$bterm getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} { set driver $iterm }
            }
            if {$driver eq ""} break
            set inst [$driver getInst]
            set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
            if {$cell ne "" && [get_property $cell is_sequential]} {
                lappend registers $inst
                break
            }
            if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} break
            set net [[lindex [lmap iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                set iterm
            }] 0] getNet]
        }
    }
    return $registers
}

# Clock gates that drive the clock pins of the given registers
proc gates_of {registers} {
    set gates {}
    foreach inst $registers {
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match $::clock_gate_master [[[$iterm getInst] getMaster] getName]]} {
                lappend gates [[$iterm getInst] getName]
            }
        }
    }
    return [lsort -unique $gates]
}

# Enable, broadcast and R7 paths, worst first in each group. Setup is the slow corner's,
# hold the worst corner's.
proc report_named_paths {name} {
    set report $::top_dir/reports/${name}_paths.txt
    set clones [get_cells [lmap inst [registers_of_ports link_enable] { $inst getName }]]
    set link_gates [gates_of [registers_of_ports link_data*]]
    set gates [instances_of $::clock_gate_master]
    set tiles [instances_of $::tile_master]
    set groups [list \
        "enable to SRAM ce_in" $clones [pins_of [instances_of $::sram_master] ce_in] \
        "enable to tile pipe_enable" $clones [pins_of $tiles pipe_enable] \
        "enable to clock gates" $clones [pins_of $gates ENA] \
        "broadcast to walk_data" any [pins_of $tiles walk_data*] \
        "broadcast to walk_break" any [pins_of $tiles walk_break*] \
        "broadcast to drawer_data" any [pins_of $tiles drawer_data*] \
        "R7 link_enable to link gates" [get_ports link_enable] [pins_of $link_gates ENA]]
    set table [open $report w]
    puts $table "enable clones: [lsort [lmap clone $clones { get_full_name $clone }]]"
    puts $table "link register gates: $link_gates"
    puts $table ""
    puts $table [format "%-30s %6s %9s %9s  %s" group ends setup_ps hold_ps "worst setup end"]
    set details {}
    foreach {group from to} $groups {
        if {![llength $to] || ![llength $from]} {
            puts $table [format "%-30s %6s %9s %9s  %s" $group 0 - - "nothing found"]
            continue
        }
        set options [list -to $to]
        if {$from ne "any"} { lappend options -from $from }
        set setup [lindex [find_timing_paths {*}$options -path_delay max -group_path_count 1] 0]
        set hold [lindex [find_timing_paths {*}$options -path_delay min -group_path_count 1] 0]
        if {$setup eq ""} {
            puts $table [format "%-30s %6d %9s %9s  %s" $group [llength $to] - - "no path"]
            continue
        }
        puts $table [format "%-30s %6d %9.1f %9.1f  %s" $group [llength $to] \
            [get_property $setup slack] [get_property $hold slack] [get_full_name [$setup pin]]]
        lappend details $group $options
    }
    close $table
    foreach {group options} $details {
        set output [sta::with_output_to_variable text { report_checks {*}$options -path_delay max -format full_clock -digits 1 }]
        set table [open $report a]
        puts $table "\n== $group\n$text"
        close $table
    }
    puts [exec cat $report]
}

# The top's own cells by kind, macros and taps left out
proc report_cell_counts {name} {
    set counts [dict create flops 0 clock_gates 0 hold_buffers 0 buffers 0 inverters 0 logic 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
        if {$cell eq ""} {
            set kind logic
        } elseif {[get_property $cell is_clock_gate]} {
            set kind clock_gates
        } elseif {[get_property $cell is_sequential]} {
            set kind flops
        } elseif {[get_property $cell is_buffer]} {
            set kind [expr {[string match hold* [$inst getName]] ? "hold_buffers" : "buffers"}]
        } elseif {[get_property $cell is_inverter]} {
            set kind inverters
        } else {
            set kind logic
        }
        dict incr counts $kind
    }
    set report [open $::top_dir/reports/${name}_cells.txt w]
    puts $report [format "%-14s %7d" cells [tcl::mathop::+ {*}[dict values $counts]]]
    dict for {kind count} $counts { puts $report [format "%-14s %7d" $kind $count] }
    close $report
    puts [exec cat $::top_dir/reports/${name}_cells.txt]
}
