# Cells, area and wire that the registered enable and the table broadcast take in one routed level
# Run in the layout tool with COST_LEVEL (top or tile), COST_DB and COST_REPORT.

set level $::env(COST_LEVEL)
set report_file $::env(COST_REPORT)
read_db $::env(COST_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set repeater_pattern {^(BUF|INV|CKINV|HB)}
set clock_gate_pattern {^ICG}
set physical_pattern {^(FILLER|TAPCELL|DECAP)}
set lines {}

proc note {line} {
    lappend ::lines $line
    puts $line
}

# The database writes the brackets of bus bits in names with a backslash
proc plain {name} { string map {\\ ""} $name }
proc master_of {inst} { [$inst getMaster] getName }
proc area_of {inst} {
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}
proc is_repeater {inst} { regexp $::repeater_pattern [master_of $inst] }

# Repair steps name their buffers by a prefix (rebuffer, hold, input, wire),
# and synthesis leaves numbered names.
proc maker_of {inst} {
    set name [plain [$inst getName]]
    if {[regexp {^([A-Za-z_]+?)_?[0-9]+$} $name -> prefix] && $prefix ne "_"} { return $prefix }
    if {[regexp {^_[0-9]+_$} $name]} { return synthesis }
    return other
}

proc empty_reach {} { dict create repeaters {} used {} wire 0.0 depth 0 ends {} owners {} }

proc add_end {name kind {count 1}} {
    upvar $name result
    set ends [dict get $result ends]
    dict incr ends $kind $count
    dict set result ends $ends
}

proc end_kind {iterm} {
    set inst [$iterm getInst]
    set master [master_of $inst]
    set pin [[$iterm getMTerm] getName]
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set pin [regsub {\[[0-9]+\]$} $pin ""]
        return [expr {$master eq "ttr_tile" ? "tile $pin" : "$master $pin"}]
    }
    if {[regexp $::clock_gate_pattern $master]} { return "clock gate $pin" }
    if {[regexp {^(SDF|DFF)} $master]} { return "register $pin" }
    return logic
}

# Follow a net through buffers and inverters to the first pin of anything else.
# Returns a dict: repeaters (instances), used (the repeaters that lead to an end
# other than a scan input), wire (um), depth, ends (kind -> count) and owners
# (block instances reached).
proc reach {net} {
    set result [empty_reach]
    set parents [dict create]
    set marked [dict create]
    set front [list $net 0 ""]
    while {[llength $front]} {
        set front [lassign $front net depth driver]
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            dict set result wire [expr {[dict get $result wire] + double([$wire getLength]) / $::dbu}]
        }
        if {$depth > [dict get $result depth]} { dict set result depth $depth }
        set kinds {}
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend kinds "port [$bterm getName]" }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                dict lappend result repeaters $inst
                dict set parents $inst $driver
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ne ""} {
                        lappend front [$output getNet] [expr {$depth + 1}] $inst
                    }
                }
                continue
            }
            lappend kinds [end_kind $iterm]
            if {[string match "tile *" [lindex $kinds end]]} { dict set result owners [plain [$inst getName]] 1 }
        }
        foreach kind $kinds {
            add_end result $kind
            if {$kind eq "register SI"} continue
            for {set up $driver} {$up ne "" && ![dict exists $marked $up]} {set up [dict get $parents $up]} {
                dict set marked $up 1
                dict lappend result used $up
            }
        }
    }
    return $result
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return ""
}

# Several drivers added up
proc reach_all {insts} {
    set total [empty_reach]
    foreach inst $insts {
        set net [output_net $inst]
        if {$net eq "" || $net eq "NULL"} continue
        set total [add_reach $total [reach $net]]
    }
    return $total
}

proc add_reach {total one} {
    foreach key {repeaters used} {
        dict set total $key [concat [dict get $total $key] [dict get $one $key]]
    }
    dict set total wire [expr {[dict get $total wire] + [dict get $one wire]}]
    if {[dict get $one depth] > [dict get $total depth]} { dict set total depth [dict get $one depth] }
    dict for {kind count} [dict get $one ends] { add_end total $kind $count }
    dict for {owner flag} [dict get $one owners] { dict set total owners $owner 1 }
    return $total
}

proc area_sum {insts} {
    set sum 0.0
    foreach inst $insts { set sum [expr {$sum + [area_of $inst]}] }
    return $sum
}

proc makers {insts} {
    set counts [dict create]
    foreach inst $insts { dict incr counts [maker_of $inst] }
    set words {}
    foreach maker [lsort [dict keys $counts]] { lappend words "$maker [dict get $counts $maker]" }
    return [join $words ", "]
}

proc ends_text {ends} {
    set words {}
    foreach kind [lsort [dict keys $ends]] { lappend words "[dict get $ends $kind] $kind" }
    return [join $words ", "]
}

proc insts_matching {expression} {
    set found {}
    foreach {name inst} $::named_insts {
        if {[regexp $expression $name]} { lappend found $inst }
    }
    return $found
}

# Repeaters in all and those on the way to a functional end (used)
set row_format "%-24s %6s %9s %6s %9s %6s %9s %8s %5s  %s"
proc table_head {first} {
    note [format $::row_format $first cells "area um2" reps "rep um2" used "used um2" "wire um" depth "ends; used repeaters by maker"]
}
proc table_row {label cells reach} {
    set repeaters [dict get $reach repeaters]
    set used [dict get $reach used]
    note [format $::row_format $label [llength $cells] [format %.2f [area_sum $cells]] [llength $repeaters] \
              [format %.2f [area_sum $repeaters]] [llength $used] [format %.2f [area_sum $used]] \
              [format %.1f [dict get $reach wire]] [dict get $reach depth] "[ends_text [dict get $reach ends]]; [makers $used]"]
}

proc share {area whole} { format %.1f%% [expr {100.0 * $area / $whole}] }

proc summary {label cells reach} {
    set repeaters [dict get $reach repeaters]
    set used [dict get $reach used]
    note [format "%-24s %6d %9.2f %6d %9.2f %6d %9.2f %9.1f" $label [llength $cells] [area_sum $cells] \
              [llength $repeaters] [area_sum $repeaters] [llength $used] [area_sum $used] [dict get $reach wire]]
}

# Cells of the level, physical cells aside
set all_insts {}
set named_insts {}
set logic_cells 0
set logic_area 0.0
foreach inst [$block getInsts] {
    if {[regexp $physical_pattern [master_of $inst]]} continue
    lappend all_insts $inst
    lappend named_insts [plain [$inst getName]] $inst
    if {[[$inst getMaster] getType] eq "BLOCK"} continue
    incr logic_cells
    set logic_area [expr {$logic_area + [area_of $inst]}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
note "[$block getName] from $::env(COST_DB)"
note [format "logic cells %d, %.1f um2, core %.1f um2" $logic_cells $logic_area $core_area]
note ""

if {$level eq "top"} {

    # Enable clones
    note "registered enable, each clone to the first pin past its buffers and inverters"
    table_head clone
    set clone_cells {}
    set clone_reach [empty_reach]
    foreach name {row_enable[0] row_enable[1] row_enable[2] row_enable[3] spine_enable} {
        set clone [insts_matching "^u_enable_reset\\.[string map {[ \\[ ] \\]} $name]\\\$"]
        set result [reach_all $clone]
        table_row $name $clone $result
        set place [lmap inst $clone {
            set box [$inst getBBox]
            format "(%.1f, %.1f)" [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }]
        set tiles [lsort [dict keys [dict get $result owners]]]
        note "    at [join $place {, }] um[expr {[llength $tiles] ? ", tiles [join $tiles { }]" : ""}]"
        lappend clone_cells {*}$clone
        set clone_reach [add_reach $clone_reach $result]
    }
    note ""

    # Row copies, each register to the tile ports
    note "row copies, each register to the first pin past its buffers and inverters"
    table_head "row field"
    set fields {gain_west_s3 gain_east_s3 offset_west_s3 offset_east_s3 break_s3 walk_s4 drawer_s7}
    set field_cells [dict create]
    set field_reachs [dict create]
    for {set row 0} {$row < 4} {incr row} {
        foreach field $fields {
            set cells [insts_matching "^u_table_store\\.g_row\\\[$row\\\]\\.$field\\\["]
            set result [reach_all $cells]
            table_row "g_row\[$row\] $field" $cells $result
            dict lappend field_cells $field {*}$cells
            if {![dict exists $field_reachs $field]} { dict set field_reachs $field [empty_reach] }
            dict set field_reachs $field [add_reach [dict get $field_reachs $field] $result]
        }
    }
    note ""

    # Shared registers in the spine, ahead of the row copies
    note "shared registers ahead of the row copies"
    foreach pattern {walk_s3 drawer_s3 drawer_s4 drawer_s5 drawer_s6 break_bank0 break_bank1} {
        set cells [insts_matching "^u_table_store\\.$pattern\\\["]
        note [format "%-24s %6d %9.2f" $pattern [llength $cells] [area_sum $cells]]
    }
    note ""

    # Clock gates and SRAM enables
    set gates {}
    foreach inst $all_insts {
        if {[regexp $clock_gate_pattern [master_of $inst]]} { lappend gates $inst }
    }
    set row_gates [insts_matching {^u_table_store\.g_row\[[0-3]\]\.u_gate_}]
    note [format "clock gates at the top %d, %.2f um2, of them %d in the row copies, %.2f um2" \
              [llength $gates] [area_sum $gates] [llength $row_gates] [area_sum $row_gates]]
    set chip_enables {}
    foreach inst $all_insts {
        if {[master_of $inst] ne "fakeram7_64x256"} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] eq "ce_in"} { lappend chip_enables [plain [$inst getName]] }
        }
    }
    note "SRAM ce_in pins: [join [lsort $chip_enables] {, }]"
    note ""

    # Totals
    note "totals"
    note [format "%-24s %6s %9s %6s %9s %6s %9s %9s" group cells "area um2" reps "rep um2" used "used um2" "wire um"]
    summary "enable clones" $clone_cells $clone_reach
    set copy_cells {}
    set copy_reach [empty_reach]
    foreach field $fields {
        summary $field [dict get $field_cells $field] [dict get $field_reachs $field]
        lappend copy_cells {*}[dict get $field_cells $field]
        set copy_reach [add_reach $copy_reach [dict get $field_reachs $field]]
    }
    summary "row copies" $copy_cells $copy_reach
    summary "row clock gates" $row_gates [empty_reach]
    set cells [concat $clone_cells $copy_cells $row_gates]
    set all_reach [add_reach $clone_reach $copy_reach]
    summary all $cells $all_reach
    set repeaters [dict get $all_reach repeaters]
    set wire_total 0.0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} { set wire_total [expr {$wire_total + double([$wire getLength]) / $dbu}] }
    }
    note "all, share of the top's logic: [llength [concat $cells $repeaters]] of $logic_cells cells,\
 [share [expr {[area_sum $cells] + [area_sum $repeaters]}] $logic_area] of its area,\
 [share [dict get $all_reach wire] $wire_total] of its [format %.0f $wire_total] um of signal wire"

} else {

    # Enable tree from pipe_enable
    note "pipe_enable to the first pin past its buffers and inverters"
    table_head port
    set enable_reach [reach [[$block findBTerm pipe_enable] getNet]]
    table_row pipe_enable {} $enable_reach
    set gates {}
    foreach inst $all_insts {
        if {[regexp $clock_gate_pattern [master_of $inst]]} { lappend gates $inst }
    }
    note [format "clock gates %d, %.2f um2" [llength $gates] [area_sum $gates]]
    set tree [concat [dict get $enable_reach repeaters] $gates]
    note "enable tree with its gates: [llength $tree] cells, [format %.2f [area_sum $tree]] um2,\
 [share [area_sum $tree] $logic_area] of the tile's logic area, [share [area_sum $tree] $core_area] of its core"
    note ""

    # Table inputs to their first registers
    note "table inputs to the first pin past their buffers and inverters"
    table_head port
    set input_reach [empty_reach]
    foreach port {gain_data offset_data walk_break walk_data drawer_data tower_data} {
        set total [empty_reach]
        foreach bterm [$block getBTerms] {
            if {![regexp "^$port\\\[" [plain [$bterm getName]]]} continue
            set net [$bterm getNet]
            if {$net eq "" || $net eq "NULL"} continue
            set total [add_reach $total [reach $net]]
        }
        table_row $port {} $total
        if {$port ne "tower_data"} { set input_reach [add_reach $input_reach $total] }
    }
    set repeaters [dict get $input_reach repeaters]
    note "table inputs but tower_data: [llength $repeaters] repeaters, [format %.2f [area_sum $repeaters]] um2,\
 [share [area_sum $repeaters] $logic_area] of the tile's logic area, [share [area_sum $repeaters] $core_area] of its core;\
 [makers $repeaters]"
}

file mkdir [file dirname $report_file]
set handle [open $report_file w]
puts $handle [join $lines \n]
close $handle
