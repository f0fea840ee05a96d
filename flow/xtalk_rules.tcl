# Routing rules against crosstalk, shared by the route steps of both levels
#
# The crosstalk check (flow/xtalk.mk) showed on release 1.3 that coupling on
# the clock nets sets most of what its bound costs hold and skew: the capture
# clock arrives late and the launch clock early. A clock net keeps three times
# the layer's spacing to its neighbours. The nets that the glitch screen
# judges (clock-gate enables, scan enable, reset, the SRAMs' clock and
# control) keep three times the spacing too, since the screen found them
# coupled to half of their capacitance and more, with nothing to shield them,
# and their weakest drivers are made stronger. runs/xtalk_1.rst gives the
# figures of each rule and of the ones that were tried and dropped.

# The nets that feed a pin through buffers and inverters alone, the pin's own included
proc xtalk_nets_behind {iterm} {
    set found {}
    set queue [list [$iterm getNet]]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL" || $net in $found} continue
        if {[$net getSigType] in {POWER GROUND}} continue
        lappend found $net
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set master [[$driver getInst] getMaster]
            if {![regexp {^(BUF|INV|HB)} [$master getName]]} continue
            foreach input [[$driver getInst] getITerms] {
                if {[$input isInputSignal]} { lappend queue [$input getNet] }
            }
        }
    }
    return $found
}

# Nets whose glitches the screen judges, with the pins that make them so
proc xtalk_quiet_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set pins {}
        if {[string match ICG* $master]} {
            set pins {ENA SE}
        } elseif {[string match SDF* $master]} {
            set pins {SE}
        } elseif {[string match fakeram* $master]} {
            set pins {clk ce_in we_in addr_in* w_mask_in*}
        } elseif {$master eq "ttr_tile"} {
            set pins {pipe_enable scan_en}
        }
        if {![llength $pins]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set name [[$iterm getMTerm] getName]
            foreach pattern $pins {
                if {[string match $pattern $name]} {
                    lappend nets {*}[xtalk_nets_behind $iterm]
                    break
                }
            }
        }
    }
    # the reset port and the reset registers of the top, and every net behind
    # them through repeaters, as the screen takes them
    set seeds {}
    set reset_port [$block findBTerm rst_n]
    if {$reset_port ne "NULL" && [$reset_port getNet] ne "NULL"} { lappend seeds [$reset_port getNet] }
    foreach inst [$block getInsts] {
        if {![regexp {^u_enable_reset\.\w*_reset} [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend seeds [$iterm getNet] }
        }
    }
    foreach seed $seeds {
        set queue [list $seed]
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {$net in $nets} continue
            lappend nets $net
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [regexp {^(BUF|INV|HB)} [[[$load getInst] getMaster] getName]]} {
                    foreach output [[$load getInst] getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
                    }
                }
            }
        }
    }
    lsort -unique $nets
}

# A buffer or inverter of WEAKEST-fold drive or less that drives a judged net
# of MIN_UM or more (half the perimeter of its cells' box) takes the
# DRIVE_TO-fold cell of its kind and threshold flavour: on release 1.3 the
# worst of these nets were held by one- to three-fold repair buffers and
# inverters, at 2.1 to 9.4 kohm at SS, against 1.6 to 3.0 kohm for the
# four-fold cells. Eight-fold cells and doubled widths on these nets were
# tried at the top and lost more than they gained (runs/xtalk_1.rst).
proc xtalk_strong_driver {net {weakest 2} {drive_to 4} {min_um 30}} {
    set block [ord::get_db_block]
    set xl 1e12; set yl 1e12; set xh -1e12; set yh -1e12
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set xl [expr {min($xl, [$box xMin])}]; set yl [expr {min($yl, [$box yMin])}]
        set xh [expr {max($xh, [$box xMax])}]; set yh [expr {max($yh, [$box yMax])}]
    }
    if {($xh - $xl + $yh - $yl) < $min_um * [$block getDbUnitsPerMicron]} { return 0 }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV)x(\d+)[a-z]*_(ASAP7_75t_[A-Z]+)$} $master -> kind drive flavour]} { return 0 }
        if {$drive > $weakest} { return 0 }
        set stronger [[ord::get_db] findMaster ${kind}x${drive_to}_$flavour]
        if {$stronger eq "NULL" || [$inst isDoNotTouch]} { return 0 }
        $inst swapMaster $stronger
        return 1
    }
    return 0
}

# Clock rule
# Every clock net takes xtalk_clock, and a rule that the tree builder laid is
# replaced. The clock steps call this right after the tree is built and again
# after each step that can add clock nets. With LEAF_SPACING, the nets that
# clock flops alone take xtalk_clock_leaf at that spacing instead: on release
# 1.5's top the leaves carried 894 of the clock rule's 1,144 spacing
# violations, and the global route gave up the rule on leaf nets under
# congestion, while their coupling cost the skew pair under a picosecond a
# stage against 1.5 to 3.4 ps on the trunks and gates.
proc xtalk_clock_leaf {net} {
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} { return 0 }
        incr sinks
    }
    return [expr {$sinks > 0}]
}

proc xtalk_clock_rule {{spacing *3} {width *1} {leaf_spacing ""}} {
    set block [ord::get_db_block]
    if {[$block findNonDefaultRule xtalk_clock] eq "NULL"} {
        create_ndr -name xtalk_clock -spacing $spacing -width $width
    }
    set rule [$block findNonDefaultRule xtalk_clock]
    set leaf_rule $rule
    if {$leaf_spacing ne ""} {
        if {[$block findNonDefaultRule xtalk_clock_leaf] eq "NULL"} {
            create_ndr -name xtalk_clock_leaf -spacing $leaf_spacing -width $width
        }
        set leaf_rule [$block findNonDefaultRule xtalk_clock_leaf]
    } else {
        assign_ndr -ndr xtalk_clock -all_clocks
    }
    set clocks 0
    set leaves 0
    set changed 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        incr clocks
        set want [expr {$leaf_spacing ne "" && [xtalk_clock_leaf $net] ? $leaf_rule : $rule}]
        if {$want eq $leaf_rule && $leaf_spacing ne ""} { incr leaves }
        set old [$net getNonDefaultRule]
        if {$old ne "NULL" && [$old getName] eq [$want getName]} continue
        incr changed
        $net setNonDefaultRule $want
    }
    if {!$clocks} { error "xtalk rules: no clock net in the design" }
    puts "xtalk clock rule: $clocks clock nets at $spacing the spacing and $width the width,\
 [expr {$leaf_spacing eq "" ? "no leaf rule" : "$leaves leaves at $leaf_spacing"}], $changed given their rule now"
}

# Estimates of the clock wires under the rule
# The layout tool prices the tree's trunks by the layer values of the clock
# layers and leaves set_wire_rc -clock unused, so the clock layers take the
# rule wire's values while the tree is built and placed. Estimates on the
# placement read set_wire_rc -signal for signal nets and for the nets into
# register clock pins, so these keep the plain values. The route
# steps restore the layer values, because global-route estimates price every
# net by them.
proc clock_rule_wire_rc {layers resistance capacitance} {
    set tech [ord::get_db_tech]
    regexp {^(\S+)-(\S+)$} $layers -> low high
    set low_level [[$tech findLayer $low] getRoutingLevel]
    set high_level [[$tech findLayer $high] getRoutingLevel]
    foreach layer [$tech getLayers] {
        set level [$layer getRoutingLevel]
        if {$level < $low_level || $level > $high_level} continue
        set_layer_rc -layer [$layer getName] -resistance $resistance -capacitance $capacitance
    }
    set_wire_rc -clock -resistance $resistance -capacitance $capacitance
}

# Rules of a level: CLOCK_SPACING (or none) and CLOCK_WIDTH for every clock
# net, QUIET_SPACING and QUIET_WIDTH for the judged nets, and the drive of
# their weak drivers (xtalk_strong_driver: WEAKEST, DRIVE_TO, MIN_UM)
proc xtalk_rules {{clock_spacing *3} {clock_width *1} {quiet_spacing *3} {quiet_width *1} {weakest 2} {drive_to 4} {min_um 30} {leaf_spacing ""}} {
    set block [ord::get_db_block]
    if {$clock_spacing ne "none"} {
        xtalk_clock_rule $clock_spacing $clock_width $leaf_spacing
    }
    if {[$block findNonDefaultRule xtalk_quiet] eq "NULL"} {
        create_ndr -name xtalk_quiet -spacing $quiet_spacing -width $quiet_width
    }
    set count 0
    set stronger 0
    foreach net [xtalk_quiet_nets] {
        if {[$net getSigType] eq "CLOCK"} continue
        $net setNonDefaultRule [$block findNonDefaultRule xtalk_quiet]
        incr stronger [xtalk_strong_driver $net $weakest $drive_to $min_um]
        incr count
    }
    puts "xtalk rules: $count enable, reset and SRAM control nets at $quiet_spacing the spacing and $quiet_width the width, $stronger of their drivers made ${drive_to}-fold"
}

# Rules on the nets that a routed repair made or rebuffered
# A repair on the routed layout routes the nets that it adds or changes
# itself, without the rules. Every clock net without xtalk_clock and every
# judged net without xtalk_quiet takes its rule here, the weak drivers of
# judged nets are made stronger as in xtalk_rules, and those nets and the
# nets of every resized driver are routed again. The other cells keep their
# places and the other nets their wires.
proc xtalk_rules_after_repair {label drc_report top_layer {weakest 2} {drive_to 4} {min_um 30}} {
    set block [ord::get_db_block]
    set clock_rule [$block findNonDefaultRule xtalk_clock]
    set quiet_rule [$block findNonDefaultRule xtalk_quiet]
    if {$clock_rule eq "NULL" || $quiet_rule eq "NULL"} {
        error "xtalk rules: $label: the design has no xtalk_clock or xtalk_quiet rule"
    }
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
    global_route -start_incremental

    set leaf_rule [$block findNonDefaultRule xtalk_clock_leaf]
    set reroute [dict create]
    set clocks 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] in {xtalk_clock xtalk_clock_leaf}} continue
        $net setNonDefaultRule [expr {$leaf_rule ne "NULL" && [xtalk_clock_leaf $net] ? $leaf_rule : $clock_rule}]
        dict set reroute [$net getName] $net
        incr clocks
    }
    set quiet 0
    set stronger 0
    set judged 0
    foreach net [xtalk_quiet_nets] {
        if {[$net getSigType] eq "CLOCK"} continue
        incr judged
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [$rule getName] ne "xtalk_quiet"} {
            $net setNonDefaultRule $quiet_rule
            dict set reroute [$net getName] $net
            incr quiet
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![xtalk_strong_driver $net $weakest $drive_to $min_um]} continue
        incr stronger
        $driver setPlacementStatus PLACED
        foreach iterm [$driver getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [$pin_net getSigType] in {POWER GROUND}} continue
            dict set reroute [$pin_net getName] $pin_net
        }
    }
    puts "xtalk rules after $label: $clocks clock nets took xtalk_clock, $quiet of $judged judged nets took xtalk_quiet, $stronger of their drivers made ${drive_to}-fold"
    foreach hook $::env(RULE_HOOKS) {
        source $hook
    }

    # The incremental global route follows netlist edits alone, not a change
    # of rule, so each net whose rule changed has one pin taken off and put
    # back, which marks it for routing.
    dict for {name net} $reroute {
        set iterm [lindex [$net getITerms] 0]
        if {$iterm eq ""} continue
        set inst [$iterm getInst]
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $inst setDoNotTouch $kept
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    dict for {name net} $reroute {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    if {[dict size $reroute]} {
        detailed_route -output_drc $drc_report -top_routing_layer $top_layer
    }
    puts "xtalk rules after $label: [dict size $reroute] nets routed again"
}

# Repeaters on the long judged nets
# A judged net of more than MAX_UM of estimated wire gets repeaters from the
# design repair, with every other net held; the worst glitches of release 1.4
# were on judged nets of 46 to 111 um, held through their own wire as much as
# through their drivers. The new nets take the rules in the next xtalk_rules.
proc xtalk_repeaters {max_um} {
    set block [ord::get_db_block]
    set judged [dict create]
    foreach net [xtalk_quiet_nets] {
        dict set judged [$net getName] 1
    }
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [dict exists $judged [$net getName]] || [$net isDoNotTouch]} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    set before [llength [$block getInsts]]
    repair_design -max_wire_length $max_um
    foreach net $held {
        $net setDoNotTouch 0
    }
    puts "xtalk repeaters: [expr {[llength [$block getInsts]] - $before}] cells on [dict size $judged] judged nets, at most $max_um um of wire each"
}

# Scan enable as a net class of its own
# scan_en is held in both modes, so switching windows relieve none of its
# nets, and on release 1.5 eight of them were over the glitch bar: 41 to 70 um
# of routed wire behind one- to four-fold repair buffers. On that layout the
# screen's bound for these nets, (R_drv + R_wire / 2) C_a / t_a, came to
# k L (R_drv + r L / 2) with r = 0.024 kohm and k = 0.0025 per kohm and um
# (the 90th percentile of its 307 nets over 10 um), which keeps an
# eight-fold driver (0.6 to 0.8 kohm) under 20% of VDD up to about 55 um of
# routed wire. The class takes eight-fold drivers from MIN_UM and repeaters
# every MAX_UM of estimated wire, before the global route, with every other
# net held.
proc xtalk_scan_enable_nets {} {
    set block [ord::get_db_block]
    set nets {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match SDF* $master] || [string match ICG* $master]} {
            set pins {SE}
        } elseif {$master eq "ttr_tile"} {
            set pins {scan_en}
        } else {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in $pins} {
                lappend nets {*}[xtalk_nets_behind $iterm]
            }
        }
    }
    lsort -unique $nets
}

proc xtalk_scan_enable_tree {max_um min_um} {
    set block [ord::get_db_block]
    set class [dict create]
    set stronger 0
    foreach net [xtalk_scan_enable_nets] {
        dict set class [$net getName] 1
        incr stronger [xtalk_strong_driver $net 4 8 $min_um]
    }
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [dict exists $class [$net getName]] || [$net isDoNotTouch]} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    set before [llength [$block getInsts]]
    repair_design -max_wire_length $max_um
    foreach net $held {
        $net setDoNotTouch 0
    }
    set added [expr {[llength [$block getInsts]] - $before}]
    # the new stages take the floor too
    foreach net [xtalk_scan_enable_nets] {
        if {![dict exists $class [$net getName]]} { incr stronger [xtalk_strong_driver $net 4 8 $min_um] }
    }
    puts "scan enable tree: [dict size $class] nets, $added repeaters at $max_um um, $stronger drivers made eight-fold"
}

# Hold under the crosstalk bound, as a scripted step on the routed layout
# The layout is extracted, and the timer reads the result as the bound does:
# early arrivals without coupling and late ones with it doubled, on data and
# clock nets alike. The ends that miss the margin there get delay cells, only
# the nets that change are routed again, and the other cells keep their
# places. This extraction reads less coupling than sign-off's (on release
# 1.3's top, half of the wire capacitance against 62%, and 17 ps less of hold
# cost under the bound at the worst end), and the margin allows for that.
proc xtalk_hold_eco {margin spef drc_report top_layer} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef -max -coupling_reduction_factor 2.0 $spef
    read_spef -min -coupling_reduction_factor 0.0 $spef
    set block [ord::get_db_block]
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
    set before [llength [$block getInsts]]
    global_route -start_incremental
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin {*}$::step_options(xtalk_hold)
    set_dont_use $delay_cells
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    detailed_route -output_drc $drc_report -top_routing_layer $top_layer
    puts "xtalk hold: [expr {[llength [$block getInsts]] - $before}] cells added for hold under the bound at a margin of $margin ps"
}
