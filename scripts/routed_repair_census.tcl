# Census of the nets that the routed top's repair on extracted wires buffers
#
# Two sessions. In the first (CENSUS_MODE=raw), a routed top as it stands after
# the detailed route and before any repair on extracted wires (CENSUS_STAGE,
# default 9_detailed) is extracted as that repair does, and every signal net's
# driver, fanout, routed length by layer, box and worst load slew at SS go into
# CENSUS_DATA, with the names of all cells. In the second (CENSUS_MODE=final,
# CENSUS_STAGE default 10_final, timed on its own SPEF), each of those nets
# that the repair gave a new load (a buffer it put in) or a new driver size is
# written to CENSUS_REPORT with its figures, whether its worst slew before was
# over the repair's edge target among hardened blocks (CENSUS_EDGE, ps), and
# the slew on the same load pin in the final layout.

source flow/top_settings.tcl
set corners {SS}
source flow/top_setup.tcl
source flow/top_clock.tcl

set mode $::env(CENSUS_MODE)
set default_stage [expr {$mode eq "raw" ? "9_detailed" : "10_final"}]
set stage [expr {[info exists ::env(CENSUS_STAGE)] ? $::env(CENSUS_STAGE) : $default_stage}]
set edge [expr {[info exists ::env(CENSUS_EDGE)] ? $::env(CENSUS_EDGE) : 71.263}]
set data $::env(CENSUS_DATA)

open_stage $stage
if {$mode eq "raw"} {
    constrain_on_tree $func_sdc
    free_scan_enable_for_repair
    # the timer reads the extracted wires only from a SPEF
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $top_dir/$stage.spef
    read_spef $top_dir/$stage.spef
} else {
    read_spef $top_dir/$stage.spef
    set ::clock_tree_built 1
    constrain $func_sdc
    clock_wire_rc
    set_propagated_clock [all_clocks]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Boxes of the hardened blocks (tiles and SRAMs), to tell a net over a block
# from one into it
set blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend blocks [$inst getBBox] }
}

proc box_overlaps_block {xl yl xh yh} {
    foreach box $::blocks {
        if {$xl < [$box xMax] && $xh > [$box xMin] && $yl < [$box yMax] && $yh > [$box yMin]} { return 1 }
    }
    return 0
}

# Routed length by layer, from the wire's paths
proc layer_lengths {net} {
    set wire [$net getWire]
    set lengths [dict create]
    if {$wire eq "NULL" || $wire eq ""} { return $lengths }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set last ""
    while 1 {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
            set layer [[$decoder getLayer] getName]
            set last ""
        } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
            set point [$decoder getPoint]
            if {$last ne ""} {
                set length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                dict incr lengths $layer $length
            }
            set last $point
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getLayer] getName]
        }
    }
    return $lengths
}

proc worst_load_slew {net} {
    set worst 0
    set worst_pin ""
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set pin [get_pins -quiet $name]
        if {$pin eq ""} continue
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $worst} { set worst $slew; set worst_pin $name }
    }
    return [list $worst $worst_pin]
}

proc pin_slew {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { return "" }
    return [format %.1f [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]]
}

if {$mode eq "raw"} {
    set handle [open $data w]
    foreach inst [$block getInsts] { puts $handle [list cell [$inst getName] [[$inst getMaster] getName]] }
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set driver ""
        set driver_cell ""
        set loads 0
        set into_block 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                set driver [$inst getName]
                set driver_cell [[$inst getMaster] getName]
            } else {
                incr loads
                if {[[$inst getMaster] isBlock]} { set into_block 1 }
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set driver [$bterm getName]; set driver_cell port } else { incr loads }
        }
        if {$driver eq "" || $loads == 0} continue
        set xl 1e12; set yl 1e12; set xh -1e12; set yh -1e12
        foreach iterm [$net getITerms] {
            # a block's pin counts by its own box, not the block's
            set inst [$iterm getInst]
            set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
            set xl [expr {min($xl, [$box xMin])}]; set yl [expr {min($yl, [$box yMin])}]
            set xh [expr {max($xh, [$box xMax])}]; set yh [expr {max($yh, [$box yMax])}]
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set xl [expr {min($xl, [$box xMin])}]; set yl [expr {min($yl, [$box yMin])}]
            set xh [expr {max($xh, [$box xMax])}]; set yh [expr {max($yh, [$box yMax])}]
        }
        lassign [worst_load_slew $net] slew load
        puts $handle [list net [$net getName] $driver $driver_cell $loads $into_block $xl $yl $xh $yh [layer_lengths $net] [format %.1f $slew] $load]
    }
    close $handle
    puts "census: raw nets and cells into $data"
    exit 0
}

# The final layout against the raw one
set raw_cells [dict create]
set raw_nets {}
set handle [open $data]
while {[gets $handle line] >= 0} {
    if {[lindex $line 0] eq "cell"} {
        dict set raw_cells [lindex $line 1] [lindex $line 2]
    } else {
        lappend raw_nets [lrange $line 1 end]
    }
}
close $handle

set out $::env(CENSUS_REPORT)
set handle [open $out w]
puts $handle "# Nets that the repair on extracted wires changed, $top_dir/$stage against $::env(CENSUS_DATA)"
puts $handle "# generated by scripts/routed_repair_census.tcl; slews in ps at SS, lengths and places in um"
puts $handle "# over_edge: worst load slew before the repair over its edge target among hardened blocks ($edge ps)"
puts $handle [join {net driver driver_cell fanout into_block over_block x y hpwl wire_um layers slew_before worst_load slew_after over_edge new_loads new_kinds resized} ,]
set count 0
foreach row $raw_nets {
    lassign $row name driver driver_cell loads into_block xl yl xh yh lengths slew load
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set new_loads 0
    set kinds [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load_name [[$iterm getInst] getName]
        if {![dict exists $raw_cells $load_name]} {
            incr new_loads
            dict incr kinds [regsub {_?[0-9]+$} $load_name ""]
        }
    }
    set resized 0
    set inst [$block findInst $driver]
    if {$inst ne "NULL" && [dict exists $raw_cells $driver] && [dict get $raw_cells $driver] ne [[$inst getMaster] getName]} { set resized 1 }
    if {!$new_loads && !$resized} continue
    incr count
    set wire 0
    set layers {}
    foreach layer [lsort [dict keys $lengths]] {
        set length [expr {[dict get $lengths $layer] / double($dbu)}]
        set wire [expr {$wire + $length}]
        lappend layers "$layer:[format %.0f $length]"
    }
    set over [box_overlaps_block $xl $yl $xh $yh]
    set x [format %.1f [expr {($xl + $xh) / 2.0 / $dbu}]]
    set y [format %.1f [expr {($yl + $yh) / 2.0 / $dbu}]]
    set hpwl [format %.1f [expr {(($xh - $xl) + ($yh - $yl)) / double($dbu)}]]
    set after [expr {$load eq "" ? "" : [pin_slew $load]}]
    puts $handle [join [list $name $driver $driver_cell $loads $into_block $over $x $y $hpwl [format %.1f $wire] \
        [join $layers " "] $slew $load $after [expr {$slew > $edge}] $new_loads [join [lmap {k v} $kinds {string cat $k : $v}] " "] $resized] ,]
}
close $handle
puts "census: $count nets changed, into $out"
