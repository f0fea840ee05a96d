# Holds a ttr_top database and the top's flow settings to the floorplan and scan targets
# Run in the layout tool with TOP_DIR, the libraries of the flow and CHECK_DB, the placed
# database. Exits 1 on a miss.

source flow/top_settings.tcl
source flow/top_setup.tcl
source scripts/check_spares.tcl
read_db $::env(CHECK_DB)
spare_fault

# Targets of the specification
set target_tiles 8
set target_channel 10.0
set target_top_signal_layer M7
set target_supply_layers {M8 M9}
set target_bump_width 16.0
set target_bump_pitch 50.0
set target_bump_offset 25.0
set target_sram_faces {u_gain_a west u_cal west u_gain_b east u_walk east}
set target_chain_first 32
set target_chains 8
set target_tile_chains 4
set middle_tolerance 0.05
set spread_share 0.9

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set lines {}
set failures {}
proc verdict {name passed detail} {
    lappend ::lines [format "%-4s %-16s %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
    if {!$passed} { lappend ::failures $name }
}
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }
proc level {layer} { [[ord::get_db_tech] findLayer $layer] getRoutingLevel }
proc centre_x {box} { expr {([$box xMin] + [$box xMax]) / 2} }
proc centre_y {box} { expr {([$box yMin] + [$box yMax]) / 2} }

# Flow settings
set top_signal [lindex [split $signal_layers -] 1]
set settings_ok [expr {$channel_limit <= $target_channel && [level $top_signal] <= [level $target_top_signal_layer] &&
                       $power_layers eq $target_supply_layers && $scan_chain_first == $target_chain_first &&
                       $scan_chain_count == $target_chains && $bump_width == $target_bump_width &&
                       $bump_pitch == $target_bump_pitch && $bump_offset == $target_bump_offset}]
foreach {owner face} $target_sram_faces {
    if {($owner in $sram_west_facing) != ($face eq "west") || $owner ni $sram_stack} { set settings_ok 0 }
}
verdict settings $settings_ok "signal layers $signal_layers, supply $power_layers, channel limit $channel_limit um,\
 chains $scan_chain_first+$scan_chain_count, bumps $bump_width/$bump_pitch/$bump_offset um, west-facing $sram_west_facing"

# Macros by master
set tiles [dict create]
set srams [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $tile_master && [regexp {^u_tile([0-9]+)$} [$inst getName] -> index]} {
        dict set tiles $index $inst
    } elseif {$master eq $sram_master && [regexp {^\\?([A-Za-z0-9_]+)} [$inst getName] -> owner]} {
        dict set srams $owner $inst
    }
}

# Tiles: west column 0 to 3 and east column 4 to 7, south to north, east mirrored,
# every pin on the edge that faces the spine, channels within the limit
set faults {}
set channels {}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
if {[dict size $tiles] != $target_tiles} { lappend faults "[dict size $tiles] tiles" }
foreach column {0 1} {
    set previous ""
    for {set row 0} {$row < 4} {incr row} {
        set index [expr {4 * $column + $row}]
        if {![dict exists $tiles $index]} {
            lappend faults "u_tile$index missing"
            continue
        }
        set inst [dict get $tiles $index]
        set box [$inst getBBox]
        set orient [$inst getOrient]
        if {$column == 0 && ($orient ne "R0" || [centre_x $box] > $middle)} { lappend faults "u_tile$index is $orient, not R0 in the west column" }
        if {$column == 1 && ($orient ne "MY" || [centre_x $box] < $middle)} { lappend faults "u_tile$index is $orient, not MY in the east column" }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "u_tile$index not fixed" }
        set pin_edge [expr {$column == 0 ? [$box xMax] : [$box xMin]}]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            if {abs([centre_x [$iterm getBBox]] - $pin_edge) > [expr {$dbu / 2}]} {
                lappend faults "u_tile$index/[[$iterm getMTerm] getName] off the spine edge"
                break
            }
        }
        if {$previous ne ""} {
            set old [$previous getBBox]
            if {[$old xMin] != [$box xMin]} { lappend faults "u_tile$index out of line" }
            set gap [expr {[$box yMin] - [$old yMax]}]
            lappend channels [um $gap]
            if {$gap < 0 || $gap > $target_channel * $dbu} { lappend faults "channel below u_tile$index [um $gap] um" }
        }
        set previous $inst
    }
}
verdict tiles [expr {![llength $faults]}] "channels $channels um [join [lrange $faults 0 5] {; }]"

# SRAM stack: in the spine at mid-height, pins to the west for u_gain_a and u_cal and
# to the east for u_gain_b and u_walk, each pin side facing a logic strip
set faults {}
set west_edge [[[dict get $tiles 0] getBBox] xMax]
set east_edge [[[dict get $tiles 4] getBBox] xMin]
set low {}
set high {}
foreach {owner face} $target_sram_faces {
    if {![dict exists $srams $owner]} {
        lappend faults "$owner has no $sram_master"
        continue
    }
    set inst [dict get $srams $owner]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    lappend low [$box yMin]
    lappend high [$box yMax]
    if {[$box xMin] < $west_edge || [$box xMax] > $east_edge} { lappend faults "$owner outside the spine" }
    set pins [lmap iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        centre_x [$iterm getBBox]
    }]
    set pin_x [expr {$face eq "west" ? [$box xMin] : [$box xMax]}]
    set strip [expr {$face eq "west" ? [$box xMin] - $west_edge : $east_edge - [$box xMax]}]
    set back [expr {$face eq "west" ? $east_edge - [$box xMax] : [$box xMin] - $west_edge}]
    if {[tcl::mathfunc::max {*}[lmap x $pins { expr {abs($x - $pin_x)} }]] > $dbu / 2} { lappend faults "$owner ($orient) pins do not face $face" }
    if {$strip <= $back} { lappend faults "$owner pin side has [um $strip] um against [um $back] um behind" }
    foreach other [dict keys $srams] {
        if {$other eq $owner} continue
        set them [[dict get $srams $other] getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
            [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} { lappend faults "$owner overlaps $other" }
    }
}
if {[llength $low]} {
    set stack_middle [expr {([tcl::mathfunc::min {*}$low] + [tcl::mathfunc::max {*}$high]) / 2.0}]
    set off [expr {abs($stack_middle - [$die dy] / 2.0) / [$die dy]}]
    if {$off > $middle_tolerance} { lappend faults "stack centred [um $stack_middle] um, not mid-height" }
}
verdict srams [expr {![llength $faults]}] "[dict size $srams] SRAMs [join [lrange $faults 0 5] {; }]"

# Pins by edge and layer
# Each rule gives the ports, edge, layers and the span that they must lie in.
set tile_row_low [[[dict get $tiles 0] getBBox] yMin]
proc channel {below} {
    list [[[dict get $::tiles $below] getBBox] yMax] [[[dict get $::tiles [expr {$below + 1}]] getBBox] yMin]
}
set scan_channels [concat [channel 0] [channel 2]]
set pin_rules [list \
    link_data     south $pin_layer_south [list [$die xMin] [$die xMax]] \
    trig_data     north $pin_layer_north [list $west_edge $east_edge] \
    link_enable   west  $pin_layer_west  [list [$die yMin] $tile_row_low] \
    link_gap      west  $pin_layer_west  [list [$die yMin] $tile_row_low] \
    rst_n         west  $pin_layer_west  [list [$die yMin] $tile_row_low] \
    clk           west  $pin_layer_west  [channel 1] \
    scan_en       west  $pin_layer_west  $scan_channels \
    scan_in       west  $pin_layer_west  $scan_channels \
    scan_out      west  $pin_layer_west  $scan_channels]
set positions [dict create]
set faults {}
set high_shapes 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes {}
    foreach pin [$bterm getBPins] { lappend boxes {*}[$pin getBoxes] }
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach box $boxes {
            if {[[$box getTechLayer] getName] ni $target_supply_layers} { lappend faults "$name on [[$box getTechLayer] getName]" }
        }
        continue
    }
    if {![llength $boxes]} {
        lappend faults "$name unplaced"
        continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    if {[level $layer] > [level $target_top_signal_layer]} { incr high_shapes }
    set port [lindex [split $name {[}] 0]
    set rule [lsearch -exact $pin_rules $port]
    if {$rule < 0 || $rule % 4} {
        lappend faults "$name has no rule"
        continue
    }
    lassign [lrange $pin_rules $rule [expr {$rule + 3}]] port edge layers span
    switch $edge {
        south { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [centre_x $box] }
        north { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [centre_x $box] }
        west  { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [centre_y $box] }
    }
    set inside 0
    foreach {from to} $span {
        if {$along >= $from && $along <= $to} { set inside 1 }
    }
    if {!$on_edge} { lappend faults "$name off the $edge edge" }
    if {$layer ni $layers} { lappend faults "$name on $layer" }
    if {!$inside} { lappend faults "$name at [um $along] um, out of its span" }
    if {[regexp {\[([0-9]+)\]$} $name -> bit]} { dict set positions $port $bit $along }
}
# Buses run in bit order, link_data over most of the south edge
foreach port {link_data trig_data} {
    if {![dict exists $positions $port]} continue
    set places [lmap bit [lsort -integer [dict keys [dict get $positions $port]]] { dict get $positions $port $bit }]
    if {$places ne [lsort -integer $places]} { lappend faults "$port out of bit order" }
}
if {[dict exists $positions link_data]} {
    set places [dict values [dict get $positions link_data]]
    set spread [expr {double([tcl::mathfunc::max {*}$places] - [tcl::mathfunc::min {*}$places]) / [$die dx]}]
    if {$spread < $spread_share} { lappend faults [format "link_data spread over %.0f%% of the edge" [expr {100 * $spread}]] }
}
verdict pins [expr {![llength $faults] && !$high_shapes}] "[llength [$block getBTerms]] ports, $high_shapes above\
 $target_top_signal_layer [join [lrange $faults 0 5] {; }]"

# Keep-outs: no cell within the halo of a macro or outside the core
set halo [expr {round($macro_halo * $dbu)}]
set core [$block getCoreArea]
set macros [concat [dict values $tiles] [dict values $srams]]
set zones [lmap inst $macros {
    set box [$inst getBBox]
    list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}]
set intruders {}
set outside 0
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {NONE UNPLACED}} continue
    incr cells
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside
    }
    foreach zone $zones {
        lassign $zone lx ly ux uy
        if {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly} {
            lappend intruders [$inst getName]
            break
        }
    }
}
verdict keepouts [expr {![llength $intruders] && !$outside}] "$cells placed cells, halo $macro_halo um,\
 [llength $intruders] in a halo [lrange $intruders 0 2], $outside outside the core"

# Link register in the feeder strip under the tiles, output merge at the north end of the
# spine above the SRAM stack
set faults {}
set feeder_top [[[dict get $tiles 0] getBBox] yMin]
set stack_top [tcl::mathfunc::max {*}[lmap inst [dict values $srams] { [$inst getBBox] yMax }]]
set link [registers_of_ports link_data*]
set merge [registers_driving trig_data*]
foreach inst $link {
    if {[[$inst getBBox] yMax] > $feeder_top} { lappend faults "[$inst getName] above the feeder strip" }
}
foreach inst $merge {
    set box [$inst getBBox]
    if {[$box yMin] < $stack_top || [$box xMin] < $west_edge || [$box xMax] > $east_edge} {
        lappend faults "[$inst getName] off the north end of the spine"
    }
}
# The link inputs load the link register and, for their low 288 bits, its packet copy.
set packet [lmap inst $link { expr {[string match {u_feeder.packet_s1*} [$inst getName]] ? $inst : [continue]} }]
if {[llength $link] - [llength $packet] != 960} { lappend faults "[expr {[llength $link] - [llength $packet]}] link register bits" }
if {[llength $packet] != 288} { lappend faults "[llength $packet] packet copy bits" }
if {[llength $merge] != 160} { lappend faults "[llength $merge] merge register bits" }
verdict registers [expr {![llength $faults]}] "[expr {[llength $link] - [llength $packet]}] link, [llength $packet]\
 packet copy and [llength $merge] merge register bits [join [lrange $faults 0 5] {; }]"

# Supply layers: M8 and M9 carry only supply wires, the bump straps stand in groups under the pads
# at their pitch, and M8 lies over every M6 supply strap of every tile
set faults {}
set m8 {}
set m9 {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer in $target_supply_layers && !$supply} { lappend faults "[$net getName] on $layer" }
            if {$layer eq "M8"} { lappend m8 [list [$net getName] $box] }
            if {$layer eq "M9" && [$box dy] > [$box dx]} { lappend m9 [list [$net getName] [$box xMin] [$box xMax]] }
        }
    }
    if {!$supply} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            foreach shape [$wire getShapes] {
                if {[$shape isVia]} continue
                if {[[$shape getTechLayer] getName] in $target_supply_layers} { lappend faults "[$net getName] routed on [[$shape getTechLayer] getName]" }
            }
        }
    }
}
# The deck allows M9 no wider than 2 um, so each bump pad stands on a group of
# narrow straps of one net. A group is a run of straps of one net with gaps
# under the pad width. Each group lies within the pad's width and spans at
# least three quarters of it, so that the pad's current enters along its
# width, and the groups' centres step by the offset between the rails,
# alternating VDD and VSS.
set straps [lsort -integer -index 1 $m9]
set groups {}
foreach strap $straps {
    lassign $strap net low high
    set last [lindex $groups end]
    if {$last ne "" && [lindex $last 0] eq $net && $low - [lindex $last 2] < $target_bump_width * $dbu} {
        lset groups end [list $net [lindex $last 1] [expr {max($high, [lindex $last 2])}] [expr {[lindex $last 3] + 1}]]
    } else {
        lappend groups [list $net $low $high 1]
    }
}
set previous ""
foreach group $groups {
    lassign $group net low high count
    set span [expr {$high - $low}]
    if {$span > $target_bump_width * $dbu + 1} { lappend faults "M9 $net group of $count straps [um $span] um wide, over the pad" }
    if {$span < 0.75 * $target_bump_width * $dbu} { lappend faults "M9 $net group of $count straps [um $span] um wide, under 3/4 of the pad" }
    if {$previous ne ""} {
        lassign $previous other old_low old_high
        set step [expr {($low + $high) / 2 - ($old_low + $old_high) / 2}]
        if {$net eq $other || abs($step - $target_bump_offset * $dbu) > 1} { lappend faults "M9 $net group [um $step] um after $other" }
    }
    set previous $group
}
if {[llength $groups] < 2} { lappend faults "[llength $groups] M9 strap groups" }
# An M8 strap of the same net lies over each tile M6 strap, along at least
# three quarters of its length, and joins it through the via stacks at the M7
# straps. The grid's M8 starts about 4.6 um east of the west column's tile
# straps, so those are not covered to their west ends; the share of the
# straps' whole length under M8 is reported.
set covered 0
set bare 0
set length_all 0
set length_under 0
dict for {index inst} $tiles {
    foreach iterm [$inst getITerms] {
        set net [[$iterm getMTerm] getName]
        if {$net ni {VDD VSS}} continue
        foreach shape [$iterm getGeometries] {
            lassign $shape layer geometry
            if {[$layer getName] ne "M6"} continue
            set length [expr {[$geometry xMax] - [$geometry xMin]}]
            set under 0
            foreach strap $m8 {
                lassign $strap strap_net box
                if {$strap_net ne $net || [$box yMin] > [$geometry yMin] || [$box yMax] < [$geometry yMax]} continue
                set overlap [expr {min([$box xMax], [$geometry xMax]) - max([$box xMin], [$geometry xMin])}]
                if {$overlap > $under} { set under $overlap }
            }
            incr length_all $length
            incr length_under $under
            if {$under >= 0.75 * $length} { incr covered } else { incr bare }
        }
    }
}
if {$bare || !$covered} { lappend faults "$bare of [expr {$covered + $bare}] tile M6 straps without M8 above" }
verdict supply_layers [expr {![llength $faults]}] "[llength $straps] M9 straps in [llength $groups] pad groups, $covered tile M6 straps under M8\
 over [format %.1f [expr {$length_all ? 100.0 * $length_under / $length_all : 0}]]% of their length\
 [join [lrange $faults 0 5] {; }]"

# Scan chains
# Tile chains 4k to 4k+3 run from the ports to the tile's own scan pins. The top's
# chains are followed from scan_in through SI and QN, across repair buffers and
# inverter pairs, to the gate before scan_out, which scan_en must hold.
proc cell_kind {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq ""} { return other }
    if {[get_property $cell is_buffer]} { return buffer }
    if {[get_property $cell is_inverter]} { return inverter }
    return other
}
proc through_buffers {net {inverted 0}} {
    set reached {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} continue
        set inst [$iterm getInst]
        set kind [cell_kind $inst]
        if {$kind eq "other"} {
            if {!$inverted} { lappend reached $iterm }
            continue
        }
        set flip [expr {$kind eq "inverter" ? !$inverted : $inverted}]
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend reached {*}[through_buffers [$out getNet] $flip] }
        }
    }
    if {!$inverted} {
        foreach bterm [$net getBTerms] { lappend reached $bterm }
    }
    return $reached
}
proc reaches {net name} {
    foreach item [through_buffers $net] {
        if {[string match *dbBTerm $item]} {
            set label [$item getName]
        } else {
            set label "[[$item getInst] getName]/[[$item getMTerm] getName]"
        }
        if {$label eq $name} { return 1 }
    }
    return 0
}
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { return "NULL" }
    return [$bterm getNet]
}

set faults {}
set scan_stem [lindex $scan_swap 1]
set enable_net [port_net $scan_enable_port]
for {set chain 0} {$chain < $target_chain_first} {incr chain} {
    set tile [expr {$chain / $target_tile_chains}]
    set bit [expr {$chain % $target_tile_chains}]
    set in_net [port_net "${scan_in_port}\[$chain\]"]
    if {$in_net eq "NULL" || ![reaches $in_net "u_tile$tile/${scan_in_port}\[$bit\]"]} { lappend faults "chain $chain input misses u_tile$tile" }
    set tile_out [[dict get $tiles $tile] findITerm "${scan_out_port}\[$bit\]"]
    if {[$tile_out getNet] eq "NULL" || ![reaches [$tile_out getNet] "${scan_out_port}\[$chain\]"]} { lappend faults "chain $chain output misses u_tile$tile" }
    if {![reaches $enable_net "u_tile$tile/$scan_enable_port"]} { lappend faults "u_tile$tile has no $scan_enable_port" }
}
set scan_cells 0
# Spare flops stay out of the chains
foreach inst [$block getInsts] {
    if {[string match ${scan_stem}_* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { incr scan_cells }
}
set lengths {}
set seen [dict create]
for {set chain $target_chain_first} {$chain < $target_chain_first + $target_chains} {incr chain} {
    set net [port_net "${scan_in_port}\[$chain\]"]
    if {$net eq "NULL"} {
        lappend faults "chain $chain has no input"
        continue
    }
    set length 0
    set end ""
    while {1} {
        set next ""
        foreach reader [through_buffers $net] {
            if {![string match *dbITerm $reader]} continue
            if {[[$reader getMTerm] getName] eq "SI"} { set next [$reader getInst] }
            if {[[$reader getInst] getName] eq "scan_out_gate_$chain"} { set end [$reader getInst] }
        }
        if {$next eq ""} break
        if {[dict exists $seen [$next getName]]} {
            lappend faults "[$next getName] on two chains"
            break
        }
        dict set seen [$next getName] $chain
        incr length
        set net [[$next findITerm QN] getNet]
        if {$net eq "NULL"} break
    }
    lappend lengths $length
    if {$end eq ""} {
        lappend faults "chain $chain ends in no output gate"
        continue
    }
    if {![reaches $enable_net "[$end getName]/B"] && ![reaches $enable_net "[$end getName]/A"]} {
        lappend faults "chain $chain output gate is not held by $scan_enable_port"
    }
    if {![reaches [[$end findITerm Y] getNet] "${scan_out_port}\[$chain\]"]} { lappend faults "chain $chain does not reach ${scan_out_port}\[$chain\]" }
}
set chained_spares [lsearch -all -inline -glob [dict keys $seen] spare_*]
if {[llength $chained_spares]} { lappend faults "spares on a chain: [lrange $chained_spares 0 2]" }
set unchained [expr {$scan_cells - [dict size $seen] + [llength $chained_spares]}]
if {$unchained} { lappend faults "$unchained of $scan_cells scan cells on no chain" }
if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} { lappend faults "unequal lengths" }
verdict scan_chains [expr {![llength $faults]}] "top chains $target_chain_first to [expr {$target_chain_first + $target_chains - 1}],\
 lengths $lengths [join [lrange $faults 0 5] {; }]"

# Spares
spare_verdict

puts [join $lines \n]
set report [open $top_dir/reports/check_[file rootname [file tail $::env(CHECK_DB)]].txt w]
puts $report [join $lines \n]
close $report
if {[llength $failures]} {
    puts "layout check failed: $failures"
    exit 1
}
