# Scan stitching by location, for both levels (scan_* settings, scan_report)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set scan_stem [lindex $scan_swap 1]

proc scan_port {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "scan stitching: no port $name" }
    return $bterm
}

proc port_net {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc port_location {bterm} {
    foreach pin [$bterm getBPins] {
        set box [lindex [$pin getBoxes] 0]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "scan stitching: port [$bterm getName] is not placed"
}

# A cell whose outputs nobody reads any more goes, and so do the cells that
# only fed it, such as the tie cell and buffer behind a scan output.
proc remove_if_unread {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} return
        } else {
            lappend inputs $net
        }
    }
    set outputs [lmap iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        $iterm getNet
    }]
    odb::dbInst_destroy $inst
    foreach net $outputs {
        odb::dbNet_destroy $net
    }
    foreach net $inputs {
        if {[llength [$net getBTerms]]} continue
        set readers 0
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr readers }
        }
        if {$readers == 0} {
            foreach driver $drivers { remove_if_unread $driver }
        }
    }
}

# Scan cells by place
set cells {}
foreach inst [$block getInsts] {
    if {![string match ${scan_stem}_* [[$inst getMaster] getName]]} continue
    if {[$inst getPlacementStatus] eq "NONE"} { error "scan stitching: [$inst getName] is not placed" }
    set box [$inst getBBox]
    lappend cells [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set cells [lsort -integer -index 1 [lsort -integer -index 0 $cells]]
set total [llength $cells]
if {$total < $scan_chain_count} { error "scan stitching: $total scan cells for $scan_chain_count chains" }

set enable_net [port_net [scan_port $scan_enable_port]]
set band_height [expr {round($scan_row_band * $dbu)}]
set chains {}

for {set band 0} {$band < $scan_chain_count} {incr band} {
    set chain [expr {$scan_chain_first + $band}]
    set in_port [scan_port "${scan_in_port}\[$chain\]"]
    set out_port [scan_port "${scan_out_port}\[$chain\]"]
    lassign [port_location $in_port] in_x in_y

    # Serpentine over the band
    # Flops are cut into bands of equal count from south to north, one band a
    # chain. Each band is walked in rows of scan_row_band, alternating in x,
    # from the end nearer its scan input.
    set members [lrange $cells [expr {$band * $total / $scan_chain_count}] \
                     [expr {($band + 1) * $total / $scan_chain_count - 1}]]
    set bottom [lindex $members 0 1]
    set top [lindex $members end 1]
    set from_top [expr {abs($in_y - $top) < abs($in_y - $bottom)}]
    set rows [dict create]
    foreach cell $members {
        set offset [expr {$from_top ? $top - [lindex $cell 1] : [lindex $cell 1] - $bottom}]
        dict lappend rows [expr {$offset / $band_height}] $cell
    }
    set xs [lmap cell $members { lindex $cell 0 }]
    set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set decreasing [expr {$in_x > $centre}]
    set order {}
    foreach row [lsort -integer [dict keys $rows]] {
        set sorted [lsort -integer -index 0 [dict get $rows $row]]
        if {$decreasing} { set sorted [lreverse $sorted] }
        lappend order {*}[lmap cell $sorted { lindex $cell 2 }]
        set decreasing [expr {!$decreasing}]
    }

    # Shift path
    set previous [port_net $in_port]
    set span 0
    set here [list $in_x $in_y]
    foreach inst $order {
        set box [$inst getBBox]
        set there [list [$box xMin] [$box yMin]]
        set span [expr {$span + abs([lindex $there 0] - [lindex $here 0]) + abs([lindex $there 1] - [lindex $here 1])}]
        set here $there
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} { error "scan stitching: [$inst getName] is already stitched" }
        $si connect $previous
        set previous [output_net $inst QN]
    }

    # Output gate
    # The last QN is ANDed with the scan enable, so that scan_out reads 0 in
    # functional operation, as the RTL's tied-low output does.
    set out_net [port_net $out_port]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            $iterm disconnect
            remove_if_unread $driver
        }
    }
    set gate [odb::dbInst_create $block [$db findMaster $scan_gate_cell] "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $enable_net
    [$gate findITerm Y] connect $out_net
    lassign [port_location $out_port] out_x out_y
    set core [$block getCoreArea]
    set gate_x [expr {min(max($out_x, [$core xMin]), [$core xMax] - [[$gate getMaster] getWidth])}]
    set gate_y [expr {min(max($out_y, [$core yMin]), [$core yMax] - [[$gate getMaster] getHeight])}]
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus PLACED

    set span [expr {$span + abs($out_x - [lindex $here 0]) + abs($out_y - [lindex $here 1])}]
    dict set chains $chain [list [$in_port getName] [$out_port getName] $order [expr {double($span) / $dbu}]]
}
global_connect

# Scan report
# SDFH cells have only QN, so every cell inverts and a chain of odd length
# inverts what it shifts.
set report [open $scan_report w]
puts $report "chains $scan_chain_count"
puts $report "cells $total"
puts $report ""
puts $report [format "%-6s %-14s %-14s %7s %10s  %s" chain input output length "wire (um)" parity]
dict for {chain entry} $chains {
    lassign $entry in_name out_name order span
    set length [llength $order]
    puts $report [format "%-6d %-14s %-14s %7d %10.0f  %s" $chain $in_name $out_name $length $span \
        [expr {$length % 2 ? "odd, inverts" : "even, true"}]]
}
dict for {chain entry} $chains {
    lassign $entry in_name out_name order
    puts $report ""
    puts $report "chain $chain order from $in_name to $out_name"
    set position 0
    foreach inst $order {
        puts $report "$chain $position [string map {\\ {}} [$inst getName]]"
        incr position
    }
}
close $report
puts "scan stitching: $total cells in $scan_chain_count chains, report $scan_report"
