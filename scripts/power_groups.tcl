# Power and cells of one level by group of nets
# Run in the layout tool with GROUP_LEVEL (top or tile) and GROUP_REPORT, and either GROUP_DB and
# GROUP_POWER (power/instances.tsv of the level's sign-off run), or after scripts/power_estimate.tcl
# in the same session, which leaves the power of each instance in ::instance_power.

set level $::env(GROUP_LEVEL)
set repeater_pattern {^(BUF|INV|CKINV|HB)}
set clock_gate_pattern {^ICG}
set physical_pattern {^(FILLER|TAPCELL|DECAP)}

proc plain {name} { string map {\\ ""} $name }
proc master_of {inst} { [$inst getMaster] getName }
proc is_repeater {inst} { regexp $::repeater_pattern [master_of $inst] }
proc is_register {inst} { regexp {^(SDF|DFF)} [master_of $inst] }
proc is_block {inst} { expr {[[$inst getMaster] getType] eq "BLOCK"} }
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return ""
}
proc bus_base {name} { regsub {\[[0-9]+\]$} [plain $name] "" }

# Repair steps name their cells by a prefix, synthesis by number
proc maker_of {inst} {
    set name [plain [$inst getName]]
    if {[regexp {^([A-Za-z_]+?)_?[0-9]+$} $name -> prefix] && $prefix ne "_"} { return $prefix }
    if {[regexp {^clk(buf|load|inv)} $name]} { return clock_tree }
    if {[regexp {^_[0-9]+_$} $name]} { return synthesis }
    if {[regexp {^scan_out_gate} $name]} { return scan }
    return other
}

# Module path of a register, from its name as the RTL gives it
proc register_module {inst} {
    set name [plain [$inst getName]]
    set parts [split [regsub {\$_.*$} $name ""] .]
    if {[llength $parts] < 2} { return "(level)" }
    return [join [lrange $parts 0 end-1] .]
}
proc register_field {inst} {
    set name [plain [$inst getName]]
    regsub {\[[0-9]+\]$} [lindex [split [regsub {\$_.*$} $name ""] .] end] ""
}

# Power of each instance in mW: internal, switching, leakage, total
if {[info exists ::env(GROUP_POWER)]} {
    read_db $::env(GROUP_DB)
    set source $::env(GROUP_POWER)
    set power [dict create]
    set file [open $::env(GROUP_POWER)]
    gets $file header
    set header [split $header \t]
    set columns {}
    foreach {key pattern} {name {^instance$} internal {^internal_w$} switching {^switching_w$} leakage {^leakage_w$} total {^total_w$}} {
        set index [lsearch -regexp $header $pattern]
        if {$index < 0} { error "power groups: no column $key in $::env(GROUP_POWER): $header" }
        dict set columns $key $index
    }
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        set values {}
        foreach key {internal switching leakage total} {
            set value [lindex $fields [dict get $columns $key]]
            if {![string is double -strict $value]} { error "power groups: unparsed line in $::env(GROUP_POWER): $line" }
            lappend values [expr {$value * 1000.0}]
        }
        dict set power [plain [lindex $fields [dict get $columns name]]] $values
    }
    close $file
} else {
    set source "this session's estimate"
    set power $::instance_power
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set read_lines [dict size $power]
puts "power groups: $read_lines instances with power"

# Clock network: buffers, inverters and gates from clk to the registers
set clock_cells [dict create]
set nets [list [$block findNet clk]]
while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_block $inst] || [is_register $inst] || [dict exists $clock_cells $inst]} continue
        if {![is_repeater $inst] && ![regexp $clock_gate_pattern [master_of $inst]]} continue
        if {[regexp $clock_gate_pattern [master_of $inst]] && [[$iterm getMTerm] getName] ne "CLK"} continue
        dict set clock_cells $inst 1
        set out [output_net $inst]
        if {$out ne ""} { lappend nets $out }
    }
}

# The kinds of pins that a cell's output reaches through combinational cells
set ends_of [dict create]
proc pin_end {iterm} {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_block $inst]} {
        set base [regsub {\[[0-9]+\]$} $pin ""]
        return [expr {[master_of $inst] eq "ttr_tile" ? "tile $base" : "sram $base"}]
    }
    if {$pin in {SI SE} || [string match scan_out_gate* [plain [$inst getName]]]} { return scan }
    if {[regexp $::clock_gate_pattern [master_of $inst]]} { return "gate $pin" }
    if {[is_register $inst]} { return "reg [register_module $inst]" }
    return ""
}
proc ends {inst} {
    if {[dict exists $::ends_of $inst]} { return [dict get $::ends_of $inst] }
    dict set ::ends_of $inst {}
    set found {}
    set net [output_net $inst]
    if {$net ne ""} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} { lappend found "port [bus_base [$bterm getName]]" }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set end [pin_end $iterm]
            if {$end ne ""} {
                lappend found $end
            } else {
                lappend found {*}[ends [$iterm getInst]]
            }
        }
    }
    set found [lsort -unique $found]
    dict set ::ends_of $inst $found
    return $found
}

# What drives a repeater, past the repeaters ahead of it
proc root {inst} {
    while {[is_repeater $inst]} {
        set net ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
        if {$net eq "" || $net eq "NULL"} { return none }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return "port [bus_base [$bterm getName]]" }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return none }
        set inst [$driver getInst]
        if {[is_block $inst]} {
            set base [regsub {\[[0-9]+\]$} [[$driver getMTerm] getName] ""]
            return [expr {[master_of $inst] eq "ttr_tile" ? "tile $base" : "sram $base"}]
        }
    }
    if {[is_register $inst]} { return "reg [register_module $inst] [register_field $inst]" }
    return logic
}

proc any_end {ends patterns} {
    foreach end $ends {
        foreach pattern $patterns {
            if {[string match $pattern $end]} { return 1 }
        }
    }
    return 0
}
proc only_scan {ends} { expr {[llength $ends] && [lsort -unique $ends] eq "scan"} }

# Groups of nets
proc top_group {inst} {
    set ends [ends $inst]
    set from [root $inst]
    if {[only_scan $ends] || [string match "port scan_*" $from]} { return "scan paths" }
    if {$from eq "port link_data"} { return "link input, pins to the link register" }
    if {[string match "port *" $from]} { return "control inputs" }
    set tower [any_end $ends {{tile tower_data}}]
    set write [any_end $ends {{sram wd_in}}]
    if {$tower && $write} { return "link words to the tiles and SRAM write data" }
    if {$tower} { return "link words to the tiles" }
    if {$write} { return "SRAM write data" }
    if {[string match "reg u_enable_reset *" $from]} { return "enable" }
    if {[any_end $ends {{sram we_in} {sram addr_in} {reg u_packet_decoder*}}]} { return "packet decoder and SRAM controls" }
    if {[any_end $ends {{tile pipe_enable} {sram ce_in} {gate ENA}}]} { return "enable" }
    if {[string match "sram rd_out" $from]} { return "SRAM read data to the table store" }
    if {[any_end $ends {{tile walk_*} {tile drawer_data} {tile gain_data} {tile offset_data}}]} { return "table broadcast to the tiles" }
    if {[any_end $ends {{port trig_data}}] || [string match "tile result_data" $from]} { return "tile results and output merge" }
    if {[any_end $ends {{reg u_table_store*}}]} { return "into the table store's registers" }
    if {[any_end $ends {{reg u_valid_pipe*}}]} { return "valid pipe" }
    return other
}
proc top_register_group {inst} {
    set module [register_module $inst]
    set field [register_field $inst]
    switch -glob -- $module {
        u_feeder* { return "link register" }
        u_enable_reset { return "enable and reset registers" }
        u_packet_decoder* { return "packet decoder registers" }
        u_valid_pipe { return "valid pipe registers" }
        u_output_merge* { return "output merge registers" }
        u_table_store.g_row* { return "row copies ($field)" }
        u_table_store { return "table store shared registers ($field)" }
    }
    return "other registers ($module)"
}
proc tile_group {inst} {
    set ends [ends $inst]
    set from [root $inst]
    if {[only_scan $ends] || [string match "port scan_*" $from]} { return "scan paths" }
    if {[string match "port *" $from]} { return "input [lindex $from 1]" }
    if {[any_end $ends {{port result_data}}]} { return "result outputs" }
    set modules [lsort -unique [lmap end $ends {
        if {![string match "reg *" $end]} continue
        lindex [split [lindex $end 1] .] end
    }]]
    if {![llength $modules]} { return other }
    return "logic into [join $modules {, }]"
}
proc tile_register_group {inst} {
    set module [lindex [split [register_module $inst] .] end]
    return "registers of $module"
}

# Sums by group
set groups [dict create]
set makers [dict create]
set registers [dict create]
set unpowered 0
set total_power {0.0 0.0 0.0 0.0}
proc add_values {old new} { lmap a $old b $new { expr {$a + $b} } }
proc add_to {table key inst} {
    upvar #0 $table sums
    set name [plain [$inst getName]]
    if {![dict exists $::power $name]} {
        incr ::unpowered
        set values {0.0 0.0 0.0 0.0}
    } else {
        set values [dict get $::power $name]
    }
    set net [output_net $inst]
    set wire 0.0
    if {$net ne ""} {
        set dbwire [$net getWire]
        if {$dbwire ne "NULL" && $dbwire ne ""} { set wire [expr {double([$dbwire getLength]) / $::dbu}] }
    }
    if {![dict exists $sums $key]} { dict set sums $key [list 0 {0.0 0.0 0.0 0.0} 0.0] }
    lassign [dict get $sums $key] count sum wires
    dict set sums $key [list [incr count] [add_values $sum $values] [expr {$wires + $wire}]]
    set ::total_power [add_values $::total_power $values]
}

foreach inst [$block getInsts] {
    set master [master_of $inst]
    if {[regexp $physical_pattern $master] || [is_block $inst]} continue
    if {[string match spare_* [$inst getName]]} {
        add_to groups "spare cells and their ties" $inst
        dict incr makers "spare cells and their ties|spare"
        continue
    }
    if {[dict exists $clock_cells $inst]} {
        add_to groups "clock tree" $inst
        dict incr makers "clock tree|[maker_of $inst]"
        continue
    }
    if {[is_register $inst]} {
        add_to registers [expr {$level eq "top" ? [top_register_group $inst] : [tile_register_group $inst]}] $inst
        continue
    }
    set group [expr {$level eq "top" ? [top_group $inst] : [tile_group $inst]}]
    add_to groups $group $inst
    if {[is_repeater $inst]} {
        dict incr makers "$group|[maker_of $inst]"
    } else {
        dict incr makers "$group|logic"
    }
}

# Report
set lines {}
lappend lines "[$block getName], power from $source"
lappend lines [format "instances with power %d, cells without a power row %d" $read_lines $unpowered]
lappend lines [format "cells' power %.3f mW (internal %.3f, switching %.3f, leakage %.4f)" \
                   [lindex $total_power 3] {*}[lrange $total_power 0 2]]
if {[dict exists $groups "spare cells and their ties"]} {
    lassign [dict get $groups "spare cells and their ties"] count values
    lappend lines [format "spare cells and their ties %d, leakage %.3f uW, total %.3f uW" $count \
                       [expr {1000 * [lindex $values 2]}] [expr {1000 * [lindex $values 3]}]]
}
proc table {title sums {with_makers 0}} {
    lappend ::lines "" $title
    lappend ::lines [format "%-46s %6s %9s %9s %9s %9s  %s" group cells "total mW" "int mW" "sw mW" "wire um" \
                         [expr {$with_makers ? "cells by maker" : ""}]]
    set order [lsort -real -decreasing -index 1 [lmap {key value} $sums { list $key [lindex $value 1 3] }]]
    foreach pair $order {
        set key [lindex $pair 0]
        lassign [dict get $sums $key] count values wire
        set by {}
        if {$with_makers} {
            foreach {maker_key number} $::makers {
                lassign [split $maker_key |] group maker
                if {$group eq $key} { lappend by "$maker $number" }
            }
        }
        lappend ::lines [format "%-46s %6d %9.3f %9.3f %9.3f %9.0f  %s" $key $count [lindex $values 3] \
                             [lindex $values 0] [lindex $values 1] $wire [join [lsort $by] {, }]]
    }
}
table "combinational cells and the clock tree, by group of nets" $groups 1
table "registers, by group" $registers
set report [open $::env(GROUP_REPORT) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$unpowered > 0} { error "power groups: $unpowered cells have no power row" }
