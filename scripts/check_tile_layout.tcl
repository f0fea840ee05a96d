# Tile database (CHECK_DB) and flow settings against the floorplan and scan targets

source flow/tile_settings.tcl
source flow/tile_setup.tcl
source scripts/check_spares.tcl
read_db $::env(CHECK_DB)
spare_fault

# Targets of the specification
set target_utilization 0.62
set utilization_tolerance 0.01
set target_aspect 2.0
set target_edge east
set target_pin_layers {M4 M6}
set target_supply_layer M6
set target_top_layer M6
set middle_ports {clk pipe_enable}
set middle_tolerance 0.02
set target_chains 4
set target_chain_length 650
set chain_tolerance 0.20
set slvt_ceiling 0.35

# Room left for the clock tree, repair and the router after placement
set placed_ceiling 0.70

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set lines {}
set failures {}
proc verdict {name passed detail} {
    lappend ::lines [format "%-4s %-20s %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
    if {!$passed} { lappend ::failures $name }
}
proc um {value} { format %.3f [expr {double($value) / $::dbu}] }
proc level {layer} { [[ord::get_db_tech] findLayer $layer] getRoutingLevel }

# Flow settings
set top_level [level $target_top_layer]
set settings_ok [expr {$utilization == $target_utilization && $aspect_ratio == $target_aspect &&
                       $pin_edge eq $target_edge && $pin_layers eq $target_pin_layers &&
                       $scan_chain_count == $target_chains && [level $top_layer] == $top_level}]
foreach range [list $signal_layers $clock_layers] {
    lassign [split $range -] low high
    if {[level $low] < 1 || [level $high] > $top_level} { set settings_ok 0 }
}
verdict settings $settings_ok "utilization $utilization, aspect $aspect_ratio, pins $pin_edge $pin_layers,\
 chains $scan_chain_count, layers $signal_layers / $clock_layers, top $top_layer"

# Outline
set aspect [expr {double([$die dy]) / [$die dx]}]
verdict outline [expr {abs($aspect - $target_aspect) <= 0.005 * $target_aspect}] \
    "die [um [$die dx]] x [um [$die dy]] um, height/width [format %.4f $aspect]"

# Utilization
set cell_area 0
set spare_area 0
set cells 0
set placed 0
set outside 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} { set spare_area [expr {$spare_area + $area}] }
    if {[$master getType] eq "CORE_WELLTAP"} continue
    incr cells
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    incr placed
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { incr outside }
}
set core_area [expr {[$core dx] * double([$core dy])}]
set used [expr {$cell_area / $core_area}]
if {$placed < $cells / 2} {
    verdict utilization [expr {abs($used - $target_utilization) <= $utilization_tolerance}] \
        [format "%.2f%% of the core at the floorplan, cells and taps" [expr {100 * $used}]]
} else {
    verdict utilization [expr {$used <= $placed_ceiling}] \
        [format "%.2f%% of the core placed, ceiling %.0f%%: own logic %.2f%%, spares %.2f%%" [expr {100 * $used}] \
             [expr {100 * $placed_ceiling}] [expr {100 * ($cell_area - $spare_area) / $core_area}] [expr {100 * $spare_area / $core_area}]]
}

# Threshold mix
array set family {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} { incr family($flavour) }
}
set counted [expr {max($family(L) + $family(R) + $family(SL), 1)}]
verdict vt_mix [expr {$family(SL) <= $slvt_ceiling * $counted}] \
    [format "LVT %.1f%%, RVT %.1f%%, SLVT %.1f%% of %d cells" [expr {100.0 * $family(L) / $counted}] \
         [expr {100.0 * $family(R) / $counted}] [expr {100.0 * $family(SL) / $counted}] $counted]

# Keep-outs
# Nothing of the tile may lie above M6, where the top routes over it, no cell
# may leave the core, and no signal pin may touch a supply shape. Signal wires
# are held to M6 by the layer settings above.
set high_shapes 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_shapes }
        }
    }
}
set supply_boxes {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL"} { lappend supply_boxes $box }
        }
    }
}
set touching {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} { incr high_shapes }
            foreach supply $supply_boxes {
                if {[$supply getTechLayer] ne [$box getTechLayer]} continue
                if {[$box xMin] <= [$supply xMax] && [$supply xMin] <= [$box xMax] &&
                    [$box yMin] <= [$supply yMax] && [$supply yMin] <= [$box yMax]} {
                    lappend touching [$bterm getName]
                }
            }
        }
    }
}
verdict keepouts [expr {!$high_shapes && !$outside && ![llength $touching]}] \
    "$high_shapes shapes above $target_top_layer, $outside cells outside the core,\
 [llength $touching] signal pins on supply shapes [lrange $touching 0 4]"

# Pins
set misplaced {}
set supply_pins {}
set heights {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set boxes {}
    foreach pin [$bterm getBPins] { lappend boxes {*}[$pin getBoxes] }
    if {![llength $boxes]} {
        lappend misplaced "$name unplaced"
        continue
    }
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach box $boxes {
            if {[[$box getTechLayer] getName] ne $target_supply_layer} { lappend misplaced "$name on [[$box getTechLayer] getName]" }
        }
        lappend supply_pins $name
        continue
    }
    set box [lindex $boxes 0]
    if {[$box xMax] != [$die xMax]} { lappend misplaced "$name off the east edge" }
    if {[[$box getTechLayer] getName] ni $target_pin_layers} { lappend misplaced "$name on [[$box getTechLayer] getName]" }
    dict set heights $name [expr {([$box yMin] + [$box yMax]) / 2}]
}
foreach name $middle_ports {
    if {![dict exists $heights $name]} {
        lappend misplaced "$name missing"
    } elseif {abs([dict get $heights $name] - [$die dy] / 2.0) > $middle_tolerance * [$die dy]} {
        lappend misplaced "$name at [um [dict get $heights $name]] um, not mid-height"
    }
}
if {[lsort $supply_pins] ne {VDD VSS}} { lappend misplaced "supply pins [lsort $supply_pins]" }
verdict pins [expr {![llength $misplaced]}] "[dict size $heights] signal pins, [join [lrange $misplaced 0 5] {; }]"

# Pin groups: the pins of a bus lie together, with no other port among them
set spans {}
dict for {name y} $heights {
    set group [lindex [split $name {[}] 0]
    if {[dict exists $spans $group]} {
        lassign [dict get $spans $group] low high
        dict set spans $group [list [expr {min($low, $y)}] [expr {max($high, $y)}]]
    } else {
        dict set spans $group [list $y $y]
    }
}
set mixed {}
dict for {name y} $heights {
    set own [lindex [split $name {[}] 0]
    dict for {group span} $spans {
        lassign $span low high
        if {$group ne $own && $y > $low && $y < $high} { lappend mixed "$name inside $group" }
    }
}
verdict pin_groups [expr {![llength $mixed]}] "[dict size $spans] groups [join [lrange $mixed 0 4] {; }]"

# Spares
spare_verdict

# Scan chains
# Each chain is followed from its scan input through SI and QN, across the
# buffers and inverter pairs that repair has put in, to the gate before its
# scan output.
proc cell_kind {inst} {
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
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
proc source_port {net} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[cell_kind $inst] ne "buffer"} { return "[$inst getName]/[[$iterm getMTerm] getName]" }
        foreach in [$inst getITerms] {
            if {[$in isInputSignal] && [$in getNet] ne "NULL"} { return [source_port [$in getNet]] }
        }
    }
    return ""
}

set scan_stem [lindex $scan_swap 1]
set scan_cells 0
set stitched 0
foreach inst [$block getInsts] {
    if {![string match ${scan_stem}_* [[$inst getMaster] getName]]} continue
    # Spare flops stay out of the chains
    if {[string match spare_* [$inst getName]]} continue
    incr scan_cells
    if {[[$inst findITerm SI] getNet] ne "NULL"} { incr stitched }
}
if {!$stitched} {
    verdict scan_chains 1 "$scan_cells scan cells, not stitched yet"
} else {
    set lengths {}
    set faults {}
    set seen [dict create]
    for {set chain $scan_chain_first} {$chain < $scan_chain_first + $target_chains} {incr chain} {
        set in_port [$block findBTerm "${scan_in_port}\[$chain\]"]
        if {$in_port eq "NULL" || [$in_port getNet] eq "NULL"} {
            lappend faults "chain $chain has no input"
            continue
        }
        set net [$in_port getNet]
        set length 0
        set end ""
        while {1} {
            set next ""
            foreach reader [through_buffers $net] {
                if {[string match *dbITerm $reader] && [[$reader getMTerm] getName] eq "SI"} { set next [$reader getInst] }
                if {[string match *dbITerm $reader] && [[$reader getInst] getName] eq "scan_out_gate_$chain"} { set end [$reader getInst] }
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
        set gate_inputs [lmap iterm [$end getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            source_port [$iterm getNet]
        }]
        if {$scan_enable_port ni $gate_inputs} { lappend faults "chain $chain output gate is not held by $scan_enable_port" }
        set out_reached [lmap item [through_buffers [[$end findITerm Y] getNet]] {
            if {![string match *dbBTerm $item]} continue
            $item getName
        }]
        if {"${scan_out_port}\[$chain\]" ni $out_reached} { lappend faults "chain $chain does not reach ${scan_out_port}\[$chain\]" }
    }
    set chained_spares [lsearch -all -inline -glob [dict keys $seen] spare_*]
    if {[llength $chained_spares]} { lappend faults "spares on a chain: [lrange $chained_spares 0 2]" }
    set unchained [expr {$scan_cells - [dict size $seen] + [llength $chained_spares]}]
    if {$unchained} { lappend faults "$unchained scan cells on no chain" }
    if {[llength $lengths]} {
        set mean [expr {double([tcl::mathop::+ {*}$lengths]) / [llength $lengths]}]
        if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} { lappend faults "unequal lengths" }
        if {abs($mean - $target_chain_length) > $chain_tolerance * $target_chain_length} {
            lappend faults [format "mean length %.0f, target %d" $mean $target_chain_length]
        }
    }
    verdict scan_chains [expr {![llength $faults]}] "lengths $lengths [join [lrange $faults 0 4] {; }]"
}

puts [join $lines \n]
set report [open $tile_dir/reports/check_[file rootname [file tail $::env(CHECK_DB)]].txt w]
puts $report [join $lines \n]
close $report
if {[llength $failures]} {
    puts "layout check failed: $failures"
    exit 1
}
