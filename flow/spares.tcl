# Spare cells in the base layers, for later fixes in metal alone
#
# A level carries clusters of unused cells on a regular grid over its core.
# A later fix (see flow/eco.tcl) connects them by wires alone, so that the
# base layers stay as they are. The level's settings give:
#   spare_columns, spare_rows  the grid: the core is cut into this many cells
#                              and each cell that holds a register of the
#                              level gets a cluster at its centre
#   spare_mix                  {KIND MASTER COUNT TIE ...}: what a cluster
#                              holds, and the tie that holds its inputs
#   spare_tie_high, spare_tie_low   the cluster's tie cells
#   spare_halo                 distance in um that a cluster keeps from a macro
#   spare_row_width            width in um of a cluster's rows before legalisation
#
# Names: cluster N is spare_cNN; its cells are spare_cNN_KIND_I, its ties
# spare_cNN_tiehi and spare_cNN_tielo, which drive the nets spare_cNN_hi and
# spare_cNN_lo. Every input of a spare is on one of those nets, no output is
# connected, and a spare flop's clock input is held low, so that it stands off
# the clock tree and out of the scan chains.

# Registers of the level: sequential standard cells that are not spares
proc spare_level_registers {block} {
    set registers {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master isSequential]} continue
        if {[string match spare_* [$inst getName]]} continue
        lappend registers $inst
    }
    return $registers
}

proc spare_inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Macro outlines widened by the halo, in DBU
proc spare_blockages {block halo} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    return $boxes
}

proc spare_blocked {x y boxes} {
    foreach box $boxes {
        lassign $box lx ly ux uy
        if {$x > $lx && $x < $ux && $y > $ly && $y < $uy} { return $box }
    }
    return ""
}

# A grid point that falls on a macro moves to the nearest point beside it,
# inside the core and clear of every macro.
proc spare_free_point {x y boxes core margin} {
    set box [spare_blocked $x $y $boxes]
    if {$box eq ""} { return [list $x $y] }
    lassign $box lx ly ux uy
    set best ""
    foreach candidate [list [list [expr {$lx - $margin}] $y] [list [expr {$ux + $margin}] $y] \
                           [list $x [expr {$ly - $margin}]] [list $x [expr {$uy + $margin}]]] {
        lassign $candidate cx cy
        if {$cx < [$core xMin] + $margin || $cx > [$core xMax] - $margin ||
            $cy < [$core yMin] + $margin || $cy > [$core yMax] - $margin} continue
        if {[spare_blocked $cx $cy $boxes] ne ""} continue
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $cx $cy] }
    }
    if {$best eq ""} { error "spares: no free place near the grid point ([expr {$x / 1000.0}], [expr {$y / 1000.0}]) um" }
    lrange $best 1 2
}

# Grid points of the level's clusters, in DBU
proc spare_cluster_points {block} {
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set pitch_x [expr {double([$core dx]) / $::spare_columns}]
    set pitch_y [expr {double([$core dy]) / $::spare_rows}]
    set used [dict create]
    foreach inst [spare_level_registers $block] {
        lassign [spare_inst_centre $inst] x y
        set column [expr {min(int(($x - [$core xMin]) / $pitch_x), $::spare_columns - 1)}]
        set row [expr {min(int(($y - [$core yMin]) / $pitch_y), $::spare_rows - 1)}]
        dict set used [list $row $column] 1
    }
    set boxes [spare_blockages $block [expr {round($::spare_halo * $dbu)}]]
    set margin [expr {round(($::spare_row_width / 2 + $::spare_halo) * $dbu)}]
    set points {}
    foreach key [lsort -dictionary [dict keys $used]] {
        lassign $key row column
        set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
        set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
        lappend points [spare_free_point $x $y $boxes $core $margin]
    }
    return $points
}

# Inserts the clusters at their grid points, unlegalised (PLACED), and
# returns their cells.
proc spare_insert {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} { error "spares: [$inst getName] is already in the database" }
    }
    set row_width [expr {round($::spare_row_width * $dbu)}]
    set cells {}
    set index 0
    foreach point [spare_cluster_points $block] {
        lassign $point cx cy
        set cluster [format spare_c%02d $index]
        incr index
        set ties [dict create]
        set members {}
        foreach {level master_name pin} [list hi $::spare_tie_high H lo $::spare_tie_low L] {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "spares: no cell $master_name" }
            set tie [odb::dbInst_create $block $master ${cluster}_tie$level]
            set net [odb::dbNet_create $block ${cluster}_$level]
            [$tie findITerm $pin] connect $net
            dict set ties $level $net
            lappend members $tie
        }
        foreach {kind master_name count tie} $::spare_mix {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "spares: no cell $master_name" }
            for {set i 0} {$i < $count} {incr i} {
                set inst [odb::dbInst_create $block $master ${cluster}_${kind}_$i]
                foreach iterm [$inst getITerms] {
                    if {[$iterm getSigType] in {POWER GROUND}} continue
                    if {[$iterm isInputSignal]} { $iterm connect [dict get $ties $tie] }
                }
                lappend members $inst
            }
        }
        # Rows of about spare_row_width around the grid point, for the
        # legaliser to snap to sites
        set rows {}
        set row {}
        set width 0
        foreach inst $members {
            set w [[$inst getMaster] getWidth]
            if {$width + $w > $row_width && [llength $row]} {
                lappend rows [list $width $row]
                set row {}
                set width 0
            }
            lappend row $inst
            incr width $w
        }
        lappend rows [list $width $row]
        set height [[[lindex $members 0] getMaster] getHeight]
        set y [expr {$cy - [llength $rows] * $height / 2}]
        foreach entry $rows {
            lassign $entry width row
            set x [expr {$cx - $width / 2}]
            foreach inst $row {
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                incr x [[$inst getMaster] getWidth]
            }
            incr y $height
        }
        # A cluster inside a register region joins its group, which other
        # cells may not enter.
        foreach group [$block getGroups] {
            set region [$group getRegion]
            if {$region eq "NULL"} continue
            foreach box [$region getBoundaries] {
                if {$cx >= [$box xMin] && $cx < [$box xMax] && $cy >= [$box yMin] && $cy < [$box yMax]} {
                    foreach inst $members { $group addInst $inst }
                }
            }
        }
        lappend cells {*}$members
    }
    global_connect
    puts "spares: [llength $cells] cells in $index clusters"
    return $cells
}

# Spares into a legal placement
# Every other cell is held while the spares are legalised, so that they take
# free sites near their grid points and the placement of the logic stays as
# repair left it. Inserted among unlegalised cells, they pushed registers
# aside and the tile's clock tree came out 0.06 mW dearer.
proc spare_place {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
    spare_insert
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    spare_lock
}

# After legalisation: the spares and their ties stay where they are, and
# repair, the tree builder and later legalisation leave them alone.
proc spare_lock {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        $inst setPlacementStatus LOCKED
        $inst setDoNotTouch 1
        incr count
    }
    puts "spares: $count cells locked and kept from repair"
}
