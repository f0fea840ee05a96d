# Spare cell clusters of a level against its spare settings
# Needs the check's verdict proc and the level's settings.

source flow/spares.tcl

# Bad input, in memory only: CHECK_SPARE_FAULT is drop_cluster, float_input or connect_output
proc spare_fault {} {
    if {![info exists ::env(CHECK_SPARE_FAULT)]} return
    set block [ord::get_db_block]
    set cluster [lmap inst [$block getInsts] { expr {[string match spare_c00_* [$inst getName]] ? $inst : [continue]} }]
    set nets [list [$block findNet spare_c00_hi] [$block findNet spare_c00_lo]]
    # The database refuses edits to dont_touch cells and nets, so the flags
    # come off for the edit and go back on after it.
    foreach object [concat $cluster $nets] { $object setDoNotTouch 0 }
    set first [$block findInst spare_c00_inv_0]
    set second [$block findInst spare_c00_buf_0]
    switch $::env(CHECK_SPARE_FAULT) {
        drop_cluster {
            foreach inst $cluster { odb::dbInst_destroy $inst }
            set cluster {}
        }
        float_input { [$first findITerm A] disconnect }
        connect_output {
            set net [odb::dbNet_create $block spare_fault_net]
            [$first findITerm Y] connect $net
            [$second findITerm A] disconnect
            [$second findITerm A] connect $net
        }
        default { error "CHECK_SPARE_FAULT $::env(CHECK_SPARE_FAULT) is none of drop_cluster, float_input, connect_output" }
    }
    foreach object [concat $cluster $nets] { $object setDoNotTouch 1 }
    puts "spares: fault $::env(CHECK_SPARE_FAULT) put into the database"
}

proc spare_verdict {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]

    # Spares and ties by cluster
    set clusters [dict create]
    set faults {}
    set spare_area 0.0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
        if {![regexp {^(spare_c[0-9]+)_(.+)$} $name -> cluster member]} {
            lappend faults "$name in no cluster"
            continue
        }
        dict set clusters $cluster $member $inst
        if {[$inst getPlacementStatus] ni {LOCKED FIRM}} { lappend faults "$name [$inst getPlacementStatus]" }
        if {![$inst isDoNotTouch]} { lappend faults "$name not dont_touch" }
    }
    if {![dict size $clusters] && ![llength $faults]} {
        verdict spares 1 "no spares yet (before placement)"
        return
    }

    # Mix, tie nets and pins of each cluster
    set totals [dict create]
    set ties [dict create hi 0 lo 0]
    set centres [dict create]
    dict for {cluster members} $clusters {
        foreach {level master pin} [list hi $::spare_tie_high H lo $::spare_tie_low L] {
            if {![dict exists $members tie$level]} {
                lappend faults "${cluster}_tie$level missing"
                continue
            }
            set tie [dict get $members tie$level]
            if {[[$tie getMaster] getName] ne $master} { lappend faults "${cluster}_tie$level is [[$tie getMaster] getName]" }
            dict incr ties $level
            set net [$block findNet ${cluster}_$level]
            if {$net eq "NULL"} {
                lappend faults "${cluster}_$level missing"
                continue
            }
            if {![$net isDoNotTouch]} { lappend faults "${cluster}_$level not dont_touch" }
            set drivers [lmap iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}
            }]
            if {$drivers ne [list ${cluster}_tie$level/$pin] || [llength [$net getBTerms]]} {
                lappend faults "${cluster}_$level driven by [concat $drivers [lmap bterm [$net getBTerms] { $bterm getName }]]"
            }
            foreach iterm [$net getITerms] {
                if {![string match ${cluster}_* [[$iterm getInst] getName]]} { lappend faults "${cluster}_$level feeds [[$iterm getInst] getName]" }
            }
        }
        foreach {kind master count level} $::spare_mix {
            set cells [dict filter $members key ${kind}_*]
            set right [dict filter $cells script {name inst} { expr {[[$inst getMaster] getName] eq $master} }]
            if {[dict size $cells] != $count || [dict size $right] != $count} {
                lappend faults "$cluster has [dict size $cells] $kind, [dict size $right] of them $master, not $count"
            }
            dict incr totals $kind [dict size $cells]
            dict for {name inst} $cells {
                foreach iterm [$inst getITerms] {
                    if {[$iterm getSigType] in {POWER GROUND}} continue
                    set net [$iterm getNet]
                    set pin ${cluster}_$name/[[$iterm getMTerm] getName]
                    if {[$iterm isOutputSignal] && $net ne "NULL"} { lappend faults "$pin drives [$net getName]" }
                    if {[$iterm isInputSignal] && ($net eq "NULL" || [$net getName] ne "${cluster}_$level")} {
                        lappend faults "$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not ${cluster}_$level"
                    }
                }
            }
        }
        set kinds [lmap {kind master count level} $::spare_mix { set kind }]
        dict for {name inst} $members {
            if {$name ni {tiehi tielo} && [lindex [regexp -inline {^(.+)_[0-9]+$} $name] 1] ni $kinds} { lappend faults "${cluster}_$name not in the mix" }
        }

        # Centre: the mean of the cells' centres
        set sum_x 0.0
        set sum_y 0.0
        foreach inst [dict values $members] {
            lassign [spare_inst_centre $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        dict set centres $cluster [list [expr {$sum_x / [dict size $members]}] [expr {$sum_y / [dict size $members]}]]
    }

    # Grid cells that hold a register, each with a cluster at its point
    # Registers move in legalisation after the spares go in, so a grid cell
    # may have emptied or filled since. A cell is matched by place, to the
    # nearest cluster within half a cluster row of its point; a cluster left
    # over is counted but does no harm.
    set points [spare_cluster_points $block]
    set unmatched $centres
    foreach point $points {
        lassign $point px py
        set best ""
        dict for {cluster centre} $unmatched {
            set distance [expr {hypot([lindex $centre 0] - $px, [lindex $centre 1] - $py)}]
            if {$best eq "" || $distance < [lindex $best 1]} { set best [list $cluster $distance] }
        }
        if {$best ne "" && [lindex $best 1] <= $::spare_row_width / 2 * $dbu} {
            dict unset unmatched [lindex $best 0]
        } else {
            lappend faults [format "cluster missing at (%.1f, %.1f) um" [expr {double($px) / $dbu}] [expr {double($py) / $dbu}]]
        }
    }

    # Reach: every register within spare_reach of a cluster
    set farthest ""
    set worst 0.0
    foreach inst [spare_level_registers $block] {
        lassign [spare_inst_centre $inst] x y
        set nearest Inf
        foreach centre [dict values $centres] {
            lassign $centre cx cy
            set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
        }
        if {$nearest > $worst} {
            set worst $nearest
            set farthest [$inst getName]
        }
    }
    set worst [expr {$worst / $dbu}]
    if {$worst > $::spare_reach} { lappend faults [format "%s %.1f um from a cluster" $farthest $worst] }

    set counts [join [lmap {kind count} $totals { string cat $kind " " $count }] ", "]
    set share [expr {100.0 * $spare_area / ([$core dx] * double([$core dy]))}]
    set detail [format "%d clusters for %d grid cells with registers" [dict size $clusters] [llength $points]]
    if {[dict size $unmatched]} { append detail ", [dict size $unmatched] for none" }
    append detail [format "; %s; ties %d hi, %d lo; farthest register %s at %.1f um, reach %.1f um; %.2f%% of the core" \
        $counts [dict get $ties hi] [dict get $ties lo] $farthest $worst $::spare_reach $share]
    if {[llength $faults]} { append detail "; faults ([llength $faults]): [join [lrange $faults 0 4] {; }]" }
    verdict spares [expr {![llength $faults]}] $detail
}
