# ttr_top global and detailed routing on M2 to M7, with repair on the global routes
# and on the extracted wires

source flow/top_settings.tcl
set corners {SS FF}
source flow/top_setup.tcl
source flow/top_clock.tcl

open_stage 8_cts
constrain_on_tree $func_sdc
free_scan_enable_for_repair
set clock_layers M4-M7
set_routing_layers -signal $signal_layers -clock $clock_layers

# Spacing against crosstalk on the clock nets and the nets that the glitch
# screen judges, four-fold drivers for the weakest of the latter, and
# repeaters on the long ones (flow/xtalk_rules.tcl, settings in
# flow/top_settings.tcl)
source flow/xtalk_rules.tcl
xtalk_rules $clock_spacing *1 *3 *1 2 4 $quiet_min_um $clock_leaf_spacing
xtalk_repeaters $quiet_max_um
xtalk_scan_enable_tree $scan_enable_max_um $scan_enable_min_um
detailed_placement
xtalk_rules $clock_spacing *1 *3 *1 2 4 $quiet_min_um $clock_leaf_spacing
foreach hook $::env(RULE_HOOKS) {
    source $hook
}

# Global route
global_route -guide_file $top_dir/9_route.guide -congestion_report_file $top_dir/reports/9_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners 9_global_route

# Tree on the global routes
global_route -start_incremental
foreach hook $::env(TREE_HOOKS) {
    source $hook
}
# the tree's repair adds clock nets, which take the clock's rule too
xtalk_rules $clock_spacing *1 *3 *1 2 4 $quiet_min_um $clock_leaf_spacing
foreach hook $::env(RULE_HOOKS) {
    source $hook
}
detailed_placement
global_route -end_incremental
constrain_on_tree $func_sdc -global_routing
free_scan_enable_for_repair
estimate_parasitics -global_routing
report_corners 9_global_tree
pad_input_hold

# Repair on the global routes
# Timing alone is repaired here. A repair of slews on the global routes put
# some 16,500 buffers on the nets into and over the tiles, and the incremental
# route then overflowed on 3,260 gcell edges (with the noise cures on).
# The setup margin is the top's goal of +45 ps. At 15 ps this repair left one
# feeder-to-tile-7 tower net (tower_s1[77] to tower_data[77], 123 ps of wire) at
# +29.6 ps on the extracted wires and +41.4 ps at sign-off, with every other end
# over +90 ps; at 45 ps it resizes 94 cells of the failing paths alone.
set route_setup_margin 45
set route_hold_margin 5
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin {*}$::step_options(route_setup)
repair_hold $route_hold_margin
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_corners 9_global_repair

# Detailed route
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -output_drc $top_dir/reports/9_route_drc.rpt -top_routing_layer $top_layer

# The routed top before any repair on extracted wires, for the census of what
# that repair changes (scripts/routed_repair_census.tcl)
save_stage 9_detailed

# Repair on the extracted wires
foreach hook $::env(ROUTED_HOOKS) {
    source $hook
}
xtalk_rules_after_repair "the routed repair" $top_dir/reports/9_route_rules_drc.rpt $top_layer 2 4 $quiet_min_um

# Slew limits that the repair left
# A long net into a small cell can keep its slew over the limit through every
# round of the repair on extracted wires: rebuffer5563/A read 0.34 ns at
# sign-off on the first layout with spares, from a 146 um net. Each such load
# gets a buffer halfway between its driver and itself, and only the two nets
# that it splits are routed again.
# The timer reads the extracted wires only from a SPEF. Without it the timer
# keeps the parasitics that it had: on release 1.2's routed top before any
# repair, rebuffer18554/A read 160 ps so and 290 ps from the SPEF, where
# sign-off read 285 ps.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $top_dir/9_route.spef
read_spef $top_dir/9_route.spef
sta::with_output_to_variable text { report_check_types -max_slew -violators -digits 1 }
set slow_loads {}
foreach {line pin} [regexp -all -inline -line {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    if {$pin ni $slow_loads} { lappend slow_loads $pin }
}
if {[llength $slow_loads]} {
    set block [ord::get_db_block]
    set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
    global_route -start_incremental
    set split_nets {}
    set index 0
    foreach pin $slow_loads {
        set slash [string last / $pin]
        set load [[$block findInst [string range $pin 0 $slash-1]] findITerm [string range $pin $slash+1 end]]
        set net [$load getNet]
        set driver_box ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver_box [[$iterm getInst] getBBox] }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set driver_box [$bterm getBBox] }
        }
        if {$driver_box eq ""} { error "route: no driver for $pin" }
        set load_box [[$load getInst] getBBox]
        set x [expr {([$driver_box xMin] + [$driver_box xMax] + [$load_box xMin] + [$load_box xMax]) / 4}]
        set y [expr {([$driver_box yMin] + [$driver_box yMax] + [$load_box yMin] + [$load_box yMax]) / 4}]
        set buffer [odb::dbInst_create $block $buffer_master slew_buffer_$index]
        set new_net [odb::dbNet_create $block slew_net_$index]
        incr index
        set kept [[$load getInst] isDoNotTouch]
        [$load getInst] setDoNotTouch 0
        $load disconnect
        $load connect $new_net
        [$load getInst] setDoNotTouch $kept
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $new_net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend split_nets $net $new_net
        puts "route: slew buffer on $pin"
    }
    global_connect
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }
    foreach net $split_nets {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
    detailed_route -output_drc $top_dir/reports/9_route_slew_drc.rpt -top_routing_layer $top_layer
    xtalk_rules_after_repair "the slew buffers" $top_dir/reports/9_route_slew_rules_drc.rpt $top_layer 2 4 $quiet_min_um
}

# ASAP7 has no antenna rules, so this must find nothing.
set antenna_violations [check_antennas -report_file $top_dir/reports/9_antenna.rpt]
if {$antenna_violations} { error "route: $antenna_violations antenna violations" }

save_stage 9_route
