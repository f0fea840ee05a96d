# Views check: a level's timing model at one corner against its netlist, port by port

source scripts/views_session.tcl
source scripts/views_ports.tcl

set level $::env(VIEWS_LEVEL)
set corner $::env(VIEWS_CORNER)
set work_dir $::env(VIEWS_WORK)
set netlist_slacks $::env(VIEWS_SLACKS)
set func_sdc $::env(VIEWS_FUNC_SDC)
set model [view ${level}_$corner.lib]
set item "$level $corner model against netlist"

# Tolerance
# The model keeps each port's paths as NLDM tables of slew and load, which the
# timer reads back by linear interpolation between the index points. Where the
# port's slew or load falls between points, model and netlist differ by that
# interpolation error. At ports whose net inside the level loads them with
# less than 5 fF, this came to 0.9 ps at most, at SS and FF on both levels. We
# allow 2 ps, a quarter of the 8 ps hold uncertainty that the next level adds
# to every path through the block's pins.
set tolerance 2.0

# Wrapper
# A module with the level's ports, taken from the netlist, and one instance
# of the model.
require_files $item [list $model [view $level.v] $netlist_slacks]
set handle [open [view $level.v]]
set header {}
while {[gets $handle line] >= 0} {
    if {[regexp {^\s*(input|output|inout)\s} $line]} {
        lappend header $line
    } elseif {[llength $header] && ![regexp {^\s*$} $line]} {
        break
    }
}
close $handle
set names [lmap line $header { string trimright [lindex $line end] ";" }]
set wrapper $work_dir/${level}_${corner}_wrapper.v
set handle [open $wrapper w]
puts $handle "module ${level}_wrapper ([join $names {, }]);"
puts $handle [join $header \n]
puts $handle " $level u_model ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
puts $handle "endmodule"
close $handle

try_read $item {
    read_corner_libs [string toupper $corner]
    read_liberty $model
    read_verilog $wrapper
    link_design ${level}_wrapper
}

constrain_ports $func_sdc
set model_slacks $work_dir/${level}_${corner}_model_slacks.txt
write_port_slacks $model_slacks

# Comparison
# A positive difference is the model's optimism. An end that the netlist
# times and the model does not is optimism without bound. An end that the
# model alone times (scan_out, where the case analysis on scan_en reaches
# through the netlist but not through the model) is left out.
proc read_slacks {file} {
    set found [dict create]
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        lassign $line port direction setup hold
        dict set found $port [list $direction $setup $hold]
    }
    close $handle
    return $found
}

# The model's optimism in ps, "untimed" in both, "model only" or "netlist only"
proc optimism {model netlist} {
    if {$netlist eq "INF"} { return [expr {$model eq "INF" ? "untimed" : "model only"}] }
    if {$model eq "INF"} { return "netlist only" }
    return [format %.2f [expr {$model - $netlist}]]
}

# Order of optimism, for sorting: a number, or far above every number
proc rank {value} {
    if {$value eq "netlist only"} { return 1e9 }
    if {[string is double -strict $value]} { return $value }
    return -1e9
}

proc beyond {value limit} {
    expr {[rank $value] > $limit}
}

proc shown {value} {
    expr {[string is double -strict $value] ? [format %+.1f $value] : $value}
}

set netlist [read_slacks $netlist_slacks]
set model [read_slacks $model_slacks]
set missing [lmap port [dict keys $netlist] { if {[dict exists $model $port]} continue; set port }]
if {[llength $missing]} { give_up $item "[llength $missing] ports of the netlist not on the model, first [lindex $missing 0]" }

set table [open $work_dir/${level}_${corner}_ports.txt w]
puts $table [format "%-22s %-6s %10s %10s %10s %10s %12s %12s" port dir "setup net" "setup mod" "hold net" "hold mod" "setup diff" "hold diff"]
set failing {}
set compared 0
set group_ports [dict create]
set group_worst [dict create]
dict for {port values} $netlist {
    lassign $values direction net_setup net_hold
    lassign [dict get $model $port] - model_setup model_hold
    set group [regsub {\[\d+\]$} $port {}]
    dict incr group_ports $group
    set differences [list setup [optimism $model_setup $net_setup] hold [optimism $model_hold $net_hold]]
    foreach {check value} $differences {
        if {$value in {untimed "model only"}} continue
        incr compared
        if {[beyond $value $tolerance]} { lappend failing [list [rank $value] "$port $check [shown $value]"] }
        if {![dict exists $group_worst $group $check] || [rank $value] > [rank [lindex [dict get $group_worst $group $check] 0]]} {
            dict set group_worst $group $check [list $value $port]
        }
    }
    puts $table [format "%-22s %-6s %10s %10s %10s %10s %12s %12s" $port $direction $net_setup $model_setup \
                     $net_hold $model_hold [shown [dict get $differences setup]] [shown [dict get $differences hold]]]
}
close $table

# Worst optimism by port group
note "$level $corner: model optimism by port group (ps, positive where the model is better than the netlist)"
note [format "  %-14s %6s %9s  %-22s %9s  %s" group ports setup port hold port]
set worst {}
foreach group [lsort [dict keys $group_ports]] {
    set row [list $group [dict get $group_ports $group]]
    foreach check {setup hold} {
        if {[dict exists $group_worst $group $check]} {
            lassign [dict get $group_worst $group $check] value port
            lappend row [shown $value] $port
            lappend worst [list [rank $value] "$check [shown $value] ps at $port"]
        } else {
            lappend row - -
        }
    }
    note [format "  %-14s %6s %9s  %-22s %9s  %s" {*}$row]
}

set detail "$compared ends compared, tolerance $tolerance ps"
if {[llength $worst]} {
    append detail ", worst optimism [lindex [lsort -real -decreasing -index 0 $worst] 0 1]"
}
if {[llength $failing]} {
    set failing [lmap entry [lsort -real -decreasing -index 0 $failing] { lindex $entry 1 }]
    set detail "$compared ends compared, [llength $failing] beyond $tolerance ps, worst [join [lrange $failing 0 4] {, }]"
}
verdict [expr {$compared > 0 && ![llength $failing]}] $item $detail

exit [write_report]
