# Metal-only ECO on a routed level: spares picked by place, pins moved between
# nets, and the touched nets routed again
#
# A patch (eco/NAME/patch.tcl) is a script of eco_* calls. It may connect
# spares and move pins between nets, but never creates, removes, moves or
# resizes a cell, so that every base layer stays as it was.

set ::eco_nets {}
set ::eco_spares {}

proc eco_fail {message} {
    error "eco: $message"
}

proc eco_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { eco_fail "no instance $name" }
    return $inst
}

proc eco_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { eco_fail "no net $name" }
    return $net
}

proc eco_iterm {inst_name pin} {
    set iterm [[eco_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { eco_fail "no pin $pin on $inst_name" }
    return $iterm
}

proc eco_touch {net} {
    if {$net ne "NULL" && $net ni $::eco_nets} { lappend ::eco_nets $net }
}

# Spares
# A spare is free while every signal input is on a tie net of its own
# cluster and no output is connected.
proc eco_cluster {inst} {
    if {![regexp {^(spare_c[0-9]+)_} [$inst getName] -> cluster]} { eco_fail "[$inst getName] is not a spare" }
    return $cluster
}

proc eco_spare_free {inst} {
    set cluster [eco_cluster $inst]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} { return 0 }
        } elseif {$net eq "NULL" || [$net getName] ni [list ${cluster}_lo ${cluster}_hi]} {
            return 0
        }
    }
    return 1
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc eco_distance_um {inst x y} {
    lassign [eco_centre $inst] cx cy
    expr {hypot($cx - $x, $cy - $y) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# The free spare of KIND nearest to the instance NEAR, within REACH um
proc eco_pick_spare {kind near {reach ""}} {
    if {$reach eq ""} { set reach $::spare_reach }
    lassign [eco_centre [eco_inst $near]] x y
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_c*_${kind}_* [$inst getName]]} continue
        if {$inst in $::eco_spares || ![eco_spare_free $inst]} continue
        set distance [eco_distance_um $inst $x $y]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst] }
    }
    if {$best eq ""} { eco_fail "no free spare of kind $kind" }
    lassign $best distance inst
    if {$distance > $reach} {
        eco_fail [format "the nearest free $kind spare, %s, is %.1f um from $near, over %.1f um" [$inst getName] $distance $reach]
    }
    puts [format "eco: %s for %s, %.1f um away" [$inst getName] $near $distance]
    eco_take $inst
    return $inst
}

# A spare named by the patch, refused if used or farther than REACH um from NEAR
proc eco_use_spare {name near {reach ""}} {
    if {$reach eq ""} { set reach $::spare_reach }
    set inst [eco_inst $name]
    eco_cluster $inst
    if {$inst in $::eco_spares || ![eco_spare_free $inst]} { eco_fail "$name is already used" }
    lassign [eco_centre [eco_inst $near]] x y
    set distance [eco_distance_um $inst $x $y]
    if {$distance > $reach} { eco_fail [format "$name is %.1f um from $near, over %.1f um" $distance $reach] }
    eco_take $inst
    return $inst
}

# Takes the spare off its ties: its inputs are left for the patch to connect.
proc eco_take {inst} {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        $net setDoNotTouch 0
        eco_touch $net
        $iterm disconnect
    }
    lappend ::eco_spares $inst
}

# Connections
proc eco_connect {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        eco_touch $old
        $iterm disconnect
    }
    $iterm connect $net
    eco_touch $net
    $inst setDoNotTouch $kept
}

# A one-input spare (buffer or delay cell) put in front of the load pin
# LOAD: the load moves to a new net that the spare drives, and the spare's
# input joins the load's old net.
proc eco_insert_before {load spare} {
    set net [$load getNet]
    if {$net eq "NULL"} { eco_fail "[[$load getInst] getName]/[[$load getMTerm] getName] is not connected" }
    set inputs {}
    set output ""
    foreach iterm [$spare getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} { set output $iterm } else { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1 || $output eq ""} { eco_fail "[$spare getName] is not a one-input cell" }
    set name [$spare getName]_out
    set new [odb::dbNet_create [ord::get_db_block] $name]
    if {$new eq "NULL"} { eco_fail "net $name exists" }
    # The new net takes the routing rule of the load's old net, so that a
    # judged net cut by a spare stays spaced as the base routed it.
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} { $new setNonDefaultRule $rule }
    eco_connect [lindex $inputs 0] $net
    eco_connect $output $new
    eco_connect $load $new
    $spare setDoNotTouch 1
    return $new
}

# Routing of the touched nets
# Their wires go and the global route adds guides for them alone. The other
# routed nets are marked FIXED for the detailed route and get their own wire
# type back after it. The router otherwise moves sound wires to give a
# touched net the spacing of its non-default rule, which on release 1.4's top
# rewired 145 nets around three. dont_touch on the nets does not stop it.
#
# The router keeps a rule's spacing only as a wish, and beside a FIXED wire
# under a rule it gives a touched net no more than the LEF's spacing (DRT-9933):
# on release 1.5 the rehearsals came inside the clock and scan enable rules
# at 42 shapes in the tile and 31 at the top. So every shape of a fixed rule
# net near the touched nets gets a blockage of its own size that asks for the
# rule's spacing, and the touched nets are routed against those. The
# blockages lie on their own wires, which the router counts as violations that
# it cannot mend, so the route runs a second time once they are gone, for the
# true count and the antenna cure.
proc eco_rule_blockages {margin_um} {
    set block [ord::get_db_block]
    set margin [expr {round($margin_um * [$block getDbUnitsPerMicron])}]
    set xl 1e12; set yl 1e12; set xh -1e12; set yh -1e12
    foreach net $::eco_nets {
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            set xl [expr {min($xl, [$box xMin] - $margin)}]; set yl [expr {min($yl, [$box yMin] - $margin)}]
            set xh [expr {max($xh, [$box xMax] + $margin)}]; set yh [expr {max($yh, [$box yMax] + $margin)}]
        }
    }

    set blockages {}
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || $net in $::eco_nets || [$net getWire] eq "NULL"} continue
        set box [[$net getWire] getBBox]
        if {[$box xMax] < $xl || [$box xMin] > $xh || [$box yMax] < $yl || [$box yMin] > $yh} continue
        set shapes [odb::dbWireShapeItr]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            set rects {}
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                foreach rect [$via getBoxes] {
                    lappend rects [$rect getTechLayer] [expr {[$rect xMin] + $x}] [expr {[$rect yMin] + $y}] \
                        [expr {[$rect xMax] + $x}] [expr {[$rect yMax] + $y}]
                }
            } else {
                lappend rects [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
            foreach {layer x1 y1 x2 y2} $rects {
                if {[$layer getType] ne "ROUTING" || $x2 < $xl || $x1 > $xh || $y2 < $yl || $y1 > $yh} continue
                set layer_rule [$rule getLayerRule $layer]
                if {$layer_rule eq "NULL"} continue
                set blockage [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
                $blockage setMinSpacing [$layer_rule getSpacing]
                lappend blockages $blockage
            }
        }
    }
    puts "eco: [llength $blockages] blockages at the rules' spacing on fixed rule wires within $margin_um um of the touched cells"
    return $blockages
}

proc eco_route {top_layer drc_report} {
    foreach net $::eco_nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental

    set held {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL" || $net in $::eco_nets} continue
        lappend held $net [$net getWireType]
        $net setWireType FIXED
    }
    puts "eco: [expr {[llength $held] / 2}] routed nets held fixed for the route"
    set blockages [eco_rule_blockages 2.0]
    detailed_route -output_drc $drc_report -top_routing_layer $top_layer
    foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
    detailed_route -output_drc $drc_report -top_routing_layer $top_layer
    foreach {net type} $held { $net setWireType $type }
}

# Slack of the ends that a patch names, before the edit and after the route
set ::eco_watched {}
proc eco_end_slack {pin} {
    set slacks {}
    foreach {scene side} {SS max FF min} {
        set path [lindex [find_timing_paths -to $pin -path_delay $side -scenes $scene -group_path_count 1] 0]
        lappend slacks [expr {$path eq "" ? "none" : [format %.1f [expr {[$path slack] * 1e12}]]}]
    }
    return $slacks
}

proc eco_sta_pin {name} {
    set pin [get_pins -quiet [string map {\\ \\\\} $name]]
    if {[llength $pin] != 1} { eco_fail "the timer finds [llength $pin] pins named $name" }
    return $pin
}

proc eco_watch {inst_name pin} {
    set name "$inst_name/$pin"
    eco_iterm $inst_name $pin
    lappend ::eco_watched $name [eco_end_slack [eco_sta_pin $name]]
}

proc eco_report_watched {report} {
    set lines [list [format "%-50s %12s %12s %12s %12s" end "setup SS" "after" "hold FF" "after"]]
    foreach {name before} $::eco_watched {
        set after [eco_end_slack [eco_sta_pin $name]]
        lappend lines [format "%-50s %12s %12s %12s %12s" $name [lindex $before 0] [lindex $after 0] [lindex $before 1] [lindex $after 1]]
    }
    set file [open $report w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
}

proc eco_summary {report} {
    set lines [list "spares used: [llength $::eco_spares]"]
    foreach inst $::eco_spares {
        lappend lines "  [$inst getName] ([[$inst getMaster] getName])"
    }
    lappend lines "nets touched: [llength $::eco_nets]"
    foreach net $::eco_nets {
        lappend lines "  [$net getName]"
    }
    set file [open $report w]
    puts $file [join $lines \n]
    close $file
    puts [join $lines \n]
}
