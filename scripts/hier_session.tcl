# ttr_top linked flat with every tile netlist, its parasitics and one mode's constraints

set mode $::env(HIER_MODE)
set corner $::env(HIER_CORNER)
set report_file $::env(HIER_REPORT)
set tile_count 8
set sram_master fakeram7_64x256
set clock_gate_pattern ICG*
set results {}
set report_lines {}

proc note {line} {
    lappend ::report_lines $line
    puts $line
}

# One PASS or FAIL line per item, with the session's mode and corner
proc verdict {passed item detail} {
    set line [format "%s %s %s %s: %s" [expr {$passed ? "PASS" : "FAIL"}] $::mode $::corner $item $detail]
    lappend ::results $passed
    note $line
}

# A figure for the summary, judged by no one
proc figure {item value} {
    note [format "FIGURE %s %s %s: %s" $::mode $::corner $item $value]
}

proc write_report {} {
    file mkdir [file dirname $::report_file]
    set failed [expr {0 in $::results || ![llength $::results]}]
    lappend ::report_lines "END $::mode $::corner [expr {$failed ? "FAIL" : "PASS"}]"
    set file [open $::report_file w]
    puts $file [join $::report_lines \n]
    close $file
    return $failed
}

# A session that stops early must still leave a failing report
proc give_up {item detail} {
    verdict 0 $item $detail
    write_report
    exit 1
}

# Inputs
set top_netlist $::env(HIER_TOP_NETLIST)
set top_spef $::env(HIER_TOP_SPEF)
set tile_netlist $::env(HIER_TILE_NETLIST)
set tile_spef $::env(HIER_TILE_SPEF)
set sdc_file $::env(HIER_SDC)
set libraries $::env(LIBS_$corner)
set sram_lib $::env(PLATFORM_DIR)/lib/NLDM/$sram_master.lib
set missing {}
foreach file [concat $top_netlist $top_spef $tile_netlist $tile_spef $sdc_file $libraries $sram_lib] {
    if {![file readable $file]} { lappend missing $file }
}
if {[llength $missing]} { give_up inputs "missing [join $missing {, }]" }
note "ttr_top flat, mode $mode, corner $corner"
note "top $top_netlist with $top_spef"
note "tiles $tile_netlist with $tile_spef"
note "constraints $sdc_file"

# Link
# The tile enters as its netlist, not as its timing model, so its Liberty view
# is not read. No LEF is read either, because a design linked with LEFs is
# flattened into one block, and the tile ports that the broadcast runs through
# and the instance paths of the tile SPEFs are lost.
foreach lib $libraries {
    read_liberty $lib
}
read_liberty $sram_lib
read_verilog $tile_netlist
read_verilog $top_netlist
link_design ttr_top

# Cells of the top level alone
# A plain pattern reaches into the hierarchy in some timers and not in others.
proc top_level {cells} {
    lmap cell $cells {
        if {[string first / [get_full_name $cell]] >= 0} continue
        set cell
    }
}

set tiles {}
for {set index 0} {$index < $tile_count} {incr index} {
    set tile [get_cells -quiet u_tile$index]
    if {[llength $tile] != 1 || [get_property $tile ref_name] ne "ttr_tile"} { give_up inputs "no tile instance u_tile$index" }
    lappend tiles u_tile$index
}
set srams [top_level [get_cells -quiet -filter "ref_name == $sram_master" *]]
if {[llength $srams] != 4} { give_up inputs "[llength $srams] instances of $sram_master, not 4" }

# Parasitics
# Every tile instance takes the tile's own SPEF below its path, so a read that
# fails stops the session.
if {[catch {
    read_spef $top_spef
    foreach tile $tiles {
        read_spef -path $tile $tile_spef
    }
} message]} {
    give_up inputs "SPEF not read: $message"
}

# Under the crosstalk bound (HIER_PARASITICS=bound, scripts/xtalk_timing.tcl
# says why), the same SPEFs are read again with every coupling capacitance
# taken twice for late arrivals and not at all for early ones.
# Under windows (HIER_PARASITICS=windowed), the SPEFs that the crosstalk
# check's flat session of the same mode and corner windowed are read so.
set parasitics [expr {[info exists ::env(HIER_PARASITICS)] ? $::env(HIER_PARASITICS) : "nominal"}]
if {$parasitics ni {nominal bound windowed}} { give_up inputs "HIER_PARASITICS is $parasitics, not nominal, bound or windowed" }
set bound_top_spef $top_spef
set bound_tile_spef $tile_spef
if {$parasitics eq "windowed"} {
    set bound_top_spef $::env(HIER_WINDOWED_DIR)/flat_${mode}_${corner}_top.spef
    set bound_tile_spef $::env(HIER_WINDOWED_DIR)/flat_${mode}_${corner}_tile.spef
    foreach file [list $bound_top_spef $bound_tile_spef] {
        if {![file readable $file]} { give_up inputs "missing windowed SPEF $file" }
    }
    note "windowed top $bound_top_spef"
    note "windowed tiles $bound_tile_spef"
}
if {$parasitics ne "nominal" && [catch {
    foreach {path spef} [concat [list {} $bound_top_spef] [concat {*}[lmap tile $tiles { list $tile $bound_tile_spef }]]] {
        set where [expr {$path eq "" ? {} : [list -path $path]}]
        read_spef {*}$where -max -coupling_reduction_factor 2.0 $spef
        read_spef {*}$where -min -coupling_reduction_factor 0.0 $spef
    }
} message]} {
    give_up inputs "SPEF under the bound not read: $message"
}
note "parasitics $parasitics"

# Constraints on the built tree
# The port budgets measure the clock tree, so the flag goes before the SDC.
set ::clock_tree_built 1
if {[catch { read_sdc $sdc_file } message]} { give_up inputs "constraints not read: $message" }
set_propagated_clock [all_clocks]

# The SRAM has a typical view alone, so its arcs take 10% at both corners, as
# sign-off derates them. Set here again so that the flat run holds to it
# whatever the mode's SDC says.
set sram_cells [get_lib_cells */$sram_master]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
note "SRAM cell arcs derated 0.90 early and 1.10 late"

# Annotation
# A driver without a load (the unused SRAM outputs) has no net to annotate.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    give_up inputs "no parasitic annotation report"
}
set unloaded 0
set unannotated {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    # OpenSTA takes a bus bit as written, other timers want its brackets escaped
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]] }
    if {$pin eq ""} {
        lappend unannotated $name
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
    if {[llength $loads]} { lappend unannotated $name } else { incr unloaded }
}
if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
    lappend unannotated "partially annotated drivers"
}
set detail "[llength $unannotated] loaded drivers unannotated, $unloaded without loads"
if {[llength $unannotated]} { append detail ", first [join [lrange $unannotated 0 4] {, }]" }
verdict [expr {![llength $unannotated]}] "unannotated drivers" $detail
