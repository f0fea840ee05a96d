# Views check: one netlist linked at one corner, with its SPEF and SDC where given

source scripts/views_session.tcl
source scripts/views_ports.tcl

set level $::env(VIEWS_LEVEL)
set corner $::env(VIEWS_CORNER)
set netlist [view $::env(VIEWS_NETLIST)]
set label "$level [file tail $netlist] $corner"
set upper [string toupper $corner]

# Link
# The top takes the tile as its abstract and its model of the same corner.
require_files "$label link" $netlist
try_read "$label link" {
    read_kit_lefs
    read_corner_libs $upper
    if {$level eq "ttr_top"} {
        read_lef [view ttr_tile.lef]
        read_liberty [view ttr_tile_$corner.lib]
    }
    read_verilog $netlist
    link_design $level
}

# Every instance needs a LEF master, and a Liberty cell unless it is a
# physical cell (fill, tap, decap), which has no signal pin.
set block [ord::get_db_block]
set physical 0
set unmodelled {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signal_pins [lmap mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set mterm
    }]
    if {![llength $signal_pins]} {
        incr physical
    } elseif {[get_lib_cells -quiet */[$master getName]] eq ""} {
        lappend unmodelled "[$inst getName] ([$master getName])"
    }
}
set count [llength [$block getInsts]]
set detail "$count instances, $physical physical, [llength [$block getBTerms]] ports"
if {[llength $unmodelled]} {
    set detail "[llength $unmodelled] instances without a Liberty cell, first [join [lrange $unmodelled 0 2] {, }]"
}
verdict [expr {$count > 0 && ![llength $unmodelled]}] "$label link" $detail

# Parasitics
# Every driver with a load must be annotated. A driver without a load (the
# unused SRAM outputs) has no net to annotate.
if {[info exists ::env(VIEWS_SPEF)]} {
    set spef [view $::env(VIEWS_SPEF)]
    set item "$level [file tail $spef] annotation"
    require_files $item $spef
    try_read $item { read_spef $spef }
    sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
        give_up $item "no annotation report"
    }
    set unloaded 0
    set unannotated {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        if {$pin eq ""} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] }
        if {$pin eq ""} {
            lappend unannotated $name
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
        if {[llength $loads] || ($net ne "" && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
            lappend unannotated $name
        } else {
            incr unloaded
        }
    }
    if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
        lappend unannotated "partially annotated drivers"
    }
    set detail "[llength $unannotated] loaded drivers unannotated, $unloaded without loads"
    if {[llength $unannotated]} { append detail ", first [join [lrange $unannotated 0 4] {, }]" }
    verdict [expr {![llength $unannotated]}] $item $detail
}

# Constraints
# The SDC views are written on the routed netlist, so every object they name
# must be found.
if {[info exists ::env(VIEWS_SDC)]} {
    set sdc [view $::env(VIEWS_SDC)]
    set item "$level [file tail $sdc] read"
    require_files $item $sdc
    try_read $item { read_sdc $sdc }
    set clocks [all_clocks]
    set detail [join [lmap clock $clocks { format "clock %s, period %g" [get_full_name $clock] [get_property $clock period] }] ", "]
    verdict [expr {[llength $clocks] > 0}] $item [expr {[llength $clocks] ? $detail : "no clock"}]
}

# Port slacks under the level's functional budgets, for the model comparison
if {[info exists ::env(VIEWS_SLACKS)]} {
    constrain_ports $::env(VIEWS_FUNC_SDC)
    write_port_slacks $::env(VIEWS_SLACKS)
    verdict 1 "$label port slacks" "[llength [timed_ports]] ports written to [file tail $::env(VIEWS_SLACKS)]"
}

exit [write_report]
