# Net table of one routed level for the crosstalk screen and census, one corner a session
#
# The routed database is timed on sign-off's own extraction under the
# crosstalk bound: late arrivals with every coupling capacitance taken twice,
# early arrivals with none. For each signal and clock net the table gives its
# driver pin, whether a clock runs on it, its routed length by layer, its
# fastest edge at the driver (the early, coupling-free transition, which is
# the edge that it gives a neighbour at its sharpest), and for a net that
# ends on a register's data or scan input the worst slack there under the
# bound (setup at SS, hold at FF), and the non-default routing rule that it
# keeps, if any. Scan enable is left free, so that every
# net that switches in some mode has an edge. The screen (xtalk_screen.py)
# reads the table with the SPEF.
#
# Environment: XT_LEVEL (tile or top), XT_DB, XT_SPEF, XT_SDC, XT_CORNER (SS
# or FF), XT_TABLE (output), LIBS_<corner>, PLATFORM_DIR and, for the top,
# TILE_LIB_<corner>.

set level $::env(XT_LEVEL)
set corner $::env(XT_CORNER)
set table_file $::env(XT_TABLE)
set spef $::env(XT_SPEF)
set sram_lib $::env(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
file delete -force $table_file

proc fail {message} {
    puts "FAIL xtalk nets $::level $::corner: $message"
    exit 1
}

set inputs [concat $::env(XT_DB) $spef $::env(XT_SDC) $::env(LIBS_$corner) $sram_lib]
if {$level eq "top"} { lappend inputs $::env(TILE_LIB_$corner) }
foreach file $inputs {
    if {![file readable $file]} { fail "missing $file" }
}

foreach lib $::env(LIBS_$corner) { read_liberty $lib }
read_liberty $sram_lib
if {$level eq "top"} { read_liberty $::env(TILE_LIB_$corner) }
read_db $::env(XT_DB)

set ::clock_tree_built 1
if {[catch { read_sdc $::env(XT_SDC) } message]} { fail "constraints not read: $message" }
catch { unset_case_analysis [get_ports scan_en] }
set_propagated_clock [all_clocks]
if {[catch {
    read_spef -max -coupling_reduction_factor 2.0 $spef
    read_spef -min -coupling_reduction_factor 0.0 $spef
} message]} { fail "SPEF not read: $message" }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Boxes of the tiles, over which the top routes on M7 alone: the length of each
# net's M7 over them goes into the table as M7@tile, since the extraction of
# neither level sees the coupling between it and the tile's M6
set over_layer M7
set tile_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ttr_tile"} {
        set box [$inst getBBox]
        lappend tile_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {$level eq "top" && [llength $tile_boxes] != 8} { fail "[llength $tile_boxes] tiles found, not 8" }

# Length of a straight segment inside the tile boxes (DBU)
proc over_blocks {from to} {
    lassign $from x1 y1
    lassign $to x2 y2
    set total 0
    foreach box $::tile_boxes {
        lassign $box xl yl xh yh
        if {$y1 == $y2} {
            if {$y1 < $yl || $y1 > $yh} continue
            set low [expr {max(min($x1, $x2), $xl)}]
            set high [expr {min(max($x1, $x2), $xh)}]
        } else {
            if {$x1 < $xl || $x1 > $xh} continue
            set low [expr {max(min($y1, $y2), $yl)}]
            set high [expr {min(max($y1, $y2), $yh)}]
        }
        if {$high > $low} { incr total [expr {$high - $low}] }
    }
    return $total
}

# Routed length by layer (um), from the wire's paths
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
                dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
                if {$layer eq $::over_layer} {
                    set over [over_blocks $last $point]
                    if {$over > 0} { dict incr lengths "$layer@tile" $over }
                }
            }
            set last $point
        } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getLayer] getName]
        }
    }
    set result {}
    dict for {layer length} $lengths {
        lappend result "$layer:[format %.2f [expr {$length / double($::dbu)}]]"
    }
    return [join $result ,]
}

proc number {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6 ? $value : ""}
}

# The fastest edge at a pin: the smaller early transition of rise and fall
proc fastest_edge {pin} {
    set edges {}
    foreach property {slew_min_rise slew_min_fall} {
        set value [number [get_property $pin $property]]
        if {$value ne "" && $value > 0} { lappend edges $value }
    }
    expr {[llength $edges] ? [format %.2f [tcl::mathfunc::min {*}$edges]] : "-"}
}

# Worst slack under the bound at a register's data and scan inputs: setup at
# the slow corner, hold at the fast one
set slack_property [expr {$corner eq "SS" ? "slack_max" : "slack_min"}]
set data_pins {D SI}

set handle [open $table_file w]
puts $handle "# xtalk net table: $level, corner $corner, generated by scripts/xtalk_nets.tcl"
puts $handle "# database $::env(XT_DB), parasitics $spef (late x2, early x0), constraints $::env(XT_SDC) with scan_en free"
puts $handle "# net<TAB>sigtype<TAB>driver<TAB>clock<TAB>edge_ps<TAB>${slack_property}_ps<TAB>layers_um<TAB>rule"
set count 0
set timed 0
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type in {POWER GROUND}} continue
    set driver ""
    set driver_pin ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set driver_pin [sta::find_pin $driver]
            break
        }
    }
    if {$driver eq ""} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set driver [$bterm getName]
                set driver_pin [sta::find_pin $driver]
            }
        }
    }
    set clock 0
    set edge -
    if {$driver_pin ne "" && $driver_pin ne "NULL"} {
        set clock [expr {[llength [get_property $driver_pin clocks]] > 0}]
        set edge [fastest_edge $driver_pin]
        if {$edge ne "-"} { incr timed }
    }
    set worst ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ni $data_pins} continue
        set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "" || $pin eq "NULL"} continue
        set slack [number [get_property $pin $slack_property]]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} { set worst $slack }
    }
    if {$worst ne ""} { set worst [format %.2f $worst] } else { set worst - }
    if {$driver eq ""} { set driver - }
    set rule [$net getNonDefaultRule]
    set rule [expr {$rule eq "NULL" ? "-" : [$rule getName]}]
    puts $handle [join [list [$net getName] $type $driver $clock $edge $worst [layer_lengths $net] $rule] \t]
    incr count
}
close $handle
if {!$count || !$timed} { fail "$count nets written, $timed with an edge" }
puts "xtalk nets $level $corner: $count nets, $timed with an edge, into $table_file"
