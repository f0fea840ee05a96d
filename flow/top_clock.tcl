# Clock tree timing of the top's steps from the tree on, and its reports

# The platform prices clock wires at 51 ohm/um, while the trunks run on M5 and
# above at about 19, so its estimate of the tree would be far too slow. Set
# after each setRC.
proc clock_wire_rc {} {
    set_wire_rc -clock -layer M5
}

# Constraints on a built tree
# The port budgets count from the registers' mean clock arrival, which needs
# the tree and its wires, so the constraints are read once more after the
# estimate. Reading them holds scan_en again.
proc constrain_on_tree {sdc {parasitics -placement}} {
    constrain $sdc
    clock_wire_rc
    set_propagated_clock [all_clocks]
    estimate_parasitics $parasitics
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

# Repair leaves scan_en free, for its buffer tree and the hold of the shift
# paths. Its setup paths count in scan shift alone, at ten times the period, so
# repair at the functional period leaves them out. Through the tiles' models
# scan_en reaches scan_out in about 360 ps, which repair took for a path out of
# reach and then gave up on the rest.
proc free_scan_enable_for_repair {} {
    free_scan_enable
    set_false_path -setup -from [get_ports $::scan_enable_port]
}

# Extra hold for the input ports
# An input's hold counts from the mean clock arrival, and in flat timing of
# the whole design that mean takes in every tile register too, earlier than
# the top's own. The link inputs read about 5 ps worse there than at the top
# alone (+1.4 ps against +6.0 ps at FF in run top-power-3), and a scan input
# whose first register hung late on the tree read -9.8 ps at SS (run
# top-hold-1). Repair therefore gives the registers behind the link inputs a
# hold uncertainty 6 ps above the constraints' 8 ps, and those behind the
# scan inputs 20 ps above, which costs no power because scan_in does not move
# in functional operation. The constraints themselves are unchanged.
proc pad_input_hold {} {
    set link_pins [pins_of [lmap inst [registers_of_ports link_data*] { $inst getName }] CLK]
    set_clock_uncertainty -hold $::link_hold_uncertainty $link_pins
    set scan_registers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        foreach iterm [buffered_sinks [$bterm getNet]] {
            if {[[$iterm getMTerm] getName] eq "SI"} { lappend scan_registers [[$iterm getInst] getName] }
        }
    }
    set scan_pins [pins_of $scan_registers CLK]
    set_clock_uncertainty -hold $::scan_in_hold_uncertainty $scan_pins
    puts "input hold: [llength $link_pins] link register clock pins at $::link_hold_uncertainty ps,\
 [llength $scan_pins] scan input register clock pins at $::scan_in_hold_uncertainty ps of hold uncertainty"
}

# Hold repair
# Each link_data input needs about 50 ps at FF, because its minimum delay of 0
# counts from the mean clock arrival, and the derates part the early arrival at
# that reference from the late one at the link register. The kit's delay cells
# are freed for this repair alone: one HB4xp67 gives about what three BUFx2 do,
# and the feeder strip holds all 960 of these paths.
proc repair_hold {margin} {
    set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
    unset_dont_use $delay_cells
    repair_timing -hold -hold_margin $margin {*}$::step_options(hold)
    set_dont_use $delay_cells
}

# Tile clock tree
# The tile's models give the delay from its clk pin to its registers as
# min_clock_tree_path and max_clock_tree_path, by the slew at the pin. Only the
# rising arcs are read.
proc tile_tree_delays {lib_file} {
    set file [open $lib_file]
    set text [read $file]
    close $file
    if {![regexp {lu_table_template\(template_2\)[^\}]*index_1\("([^"]*)"\)} $text -> slews]} {
        error "no slew index for the clock tree paths in $lib_file"
    }
    set delays [dict create slews [split $slews ,]]
    foreach side {min max} {
        set at [string first "timing_type : ${side}_clock_tree_path;" $text]
        if {$at < 0 || ![regexp {cell_rise\(template_2\) \{\s*values\("([^"]*)"} [string range $text $at end] -> values]} {
            error "no ${side}_clock_tree_path in $lib_file"
        }
        dict set delays $side [split $values ,]
    }
    return $delays
}

proc table_value {index values x} {
    set last [expr {[llength $index] - 1}]
    if {$x <= [lindex $index 0]} { return [lindex $values 0] }
    for {set i 1} {$i <= $last} {incr i} {
        if {$x <= [lindex $index $i] || $i == $last} break
    }
    set x0 [lindex $index $i-1]
    set y0 [lindex $values $i-1]
    expr {$y0 + ([lindex $values $i] - $y0) * ($x - $x0) / ([lindex $index $i] - $x0)}
}

# Early and late arrival of the rising clock edge at a pin, in ps
proc rising_arrival {pin scene} {
    sta::with_output_to_variable text { report_arrival -scene $scene -digits 2 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin] in $scene"
    }
    list $early $late
}

# A spare flop that is still free holds its clock pin on its cluster's low
# tie and drives nothing, so no clock reaches it. Once a fix connects it, it
# counts as a register again.
proc free_spare_flop {pin} {
    set inst [$pin instance]
    if {![string match spare_c*_flop_* [get_full_name $inst]]} { return 0 }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL} || ![string match spare_c*_lo [get_full_name $net]]} { return 0 }
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        if {[get_nets -quiet -of_objects $output] ni {"" NULL}} { return 0 }
    }
    return 1
}

# Clock arrival at the top's registers, the tiles' registers (pin and model)
# and the SRAM clock pins, at each corner, into reports/NAME_clock.txt. The
# spread is that of the midpoints between early and late arrival.
proc report_clock_groups {name} {
    set block [ord::get_db_block]
    set lines [list [format "%-6s %-14s %6s %8s %8s %8s %8s" corner sinks count early mean late spread]]
    set details {}
    foreach corner $::corners {
        set delays [tile_tree_delays $::env(TILE_LIB_$corner)]
        set groups [dict create "top registers" {} "tile registers" {} "SRAM pins" {}]
        foreach pin [all_registers -clock_pins -edge_triggered] {
            if {[[[$pin instance] cell] name] in [list $::tile_master $::sram_master]} continue
            if {[free_spare_flop $pin]} continue
            dict lappend groups "top registers" [rising_arrival $pin $corner]
        }
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {$master ni [list $::tile_master $::sram_master]} continue
            set pin [get_pins [string map {\\ \\\\} [$inst getName]]/clk]
            lassign [rising_arrival $pin $corner] early late
            if {$master eq $::sram_master} {
                dict lappend groups "SRAM pins" [list $early $late]
                lappend details [format "%-6s %-18s pin %7.1f %7.1f" $corner [$inst getName] $early $late]
                continue
            }
            set slew [get_property $pin slew_max_rise]
            set inside_early [table_value [dict get $delays slews] [dict get $delays min] $slew]
            set inside_late [table_value [dict get $delays slews] [dict get $delays max] $slew]
            dict lappend groups "tile registers" [list [expr {$early + $inside_early}] [expr {$late + $inside_late}]]
            lappend details [format "%-6s %-18s pin %7.1f %7.1f  inside %6.1f %6.1f  slew %5.1f" \
                                 $corner [$inst getName] $early $late $inside_early $inside_late $slew]
        }
        set all {}
        dict for {group times} $groups {
            if {![llength $times]} continue
            set middles [lmap time $times { expr {([lindex $time 0] + [lindex $time 1]) / 2.0} }]
            lappend all {*}$middles
            lappend lines [format "%-6s %-14s %6d %8.1f %8.1f %8.1f %8.1f" $corner $group [llength $times] \
                               [tcl::mathfunc::min {*}[lmap time $times { lindex $time 0 }]] \
                               [expr {[tcl::mathop::+ {*}$middles] / [llength $middles]}] \
                               [tcl::mathfunc::max {*}[lmap time $times { lindex $time 1 }]] \
                               [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]]
        }
        lappend lines [format "%-6s %-14s %6d %8s %8s %8s %8.1f" $corner "all sinks" [llength $all] - - - \
                           [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
    }
    lappend lines "" "clock tree cells [clock_tree_cells] (buffers and inverters from clk to the sinks)"
    set report [open $::top_dir/reports/${name}_clock.txt w]
    puts $report [join [concat $lines {{}} $details] \n]
    close $report
    puts [join $lines \n]
}

# Buffers and inverters of the clock network, through the clock gates
proc clock_tree_cells {} {
    set count 0
    set nets [list [[ord::get_db_block] findNet clk]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
            if {$cell eq ""} continue
            set buffer [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
            if {!$buffer && ![get_property $cell is_clock_gate]} continue
            incr count $buffer
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
            }
        }
    }
    return $count
}

# Slack at each corner with the parasitics at hand, the clock groups and the
# tool's own latency and skew, into reports/NAME.txt
proc report_corners {name} {
    set lines [list [format "%-6s %10s %10s %6s %10s %10s %6s" corner "setup ps" "TNS ps" ends "hold ps" "THS ps" ends]]
    foreach corner $::corners {
        set row [list $corner]
        foreach side {max min} {
            set worst [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] 0]
            lappend row [expr {$worst eq "" ? "none" : [format %.1f [get_property $worst slack]]}]
            set failing [find_timing_paths -path_delay $side -scenes $corner -slack_max 0 \
                             -group_path_count 100000 -endpoint_path_count 1]
            set total 0.0
            foreach path $failing { set total [expr {$total + [get_property $path slack]}] }
            lappend row [format %.1f $total] [llength $failing]
        }
        lappend lines [format "%-6s %10s %10s %6s %10s %10s %6s" {*}$row]
    }
    sta::with_output_to_variable text {
        report_design_area
        foreach corner $::corners {
            report_clock_latency -scenes $corner -include_internal_latency -digits 1
        }
        report_checks -scenes [lindex $::corners 0] -path_delay max -group_path_count 5 -format end -digits 1
        report_checks -scenes [lindex $::corners end] -path_delay min -group_path_count 5 -format end -digits 1
    }
    set report [open $::top_dir/reports/$name.txt w]
    puts $report [join $lines \n]
    puts $report $text
    close $report
    puts [join $lines \n]
    report_clock_groups $name
}

# Late branches of the tree
# The tree builder balances gated against free branches coarsely, and on
# release 1.5 the sinks behind the feeder's tower gates 0 and 1 came 20 ps
# after the median of the top's registers (375 against 354 ps at SS). Their
# one-fold gates drive their branches' roots through 6.7 kohm, the slowest
# stage of the tree. The clock cell nearest above each sink that ends more
# than ABOVE ps after the median (its clock gate, else the buffer that drives
# it) takes the next drive of its kind, in up to PASSES passes, and the
# gates' larger drives are freed for this alone.
proc speed_late_branches {scene above passes} {
    set steps {ICGx1 ICGx2 ICGx2 ICGx3 BUFx4 BUFx8 BUFx8 BUFx12}
    set gate_cells [get_lib_cells {*/ICGx2_ASAP7_75t_* */ICGx3_ASAP7_75t_*}]
    unset_dont_use $gate_cells
    set swapped {}
    set kept {}
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set middles [dict create]
        foreach pin [all_registers -clock_pins -edge_triggered] {
            set master [[[$pin instance] cell] name]
            if {$master eq $::tile_master} continue
            if {[free_spare_flop $pin]} continue
            lassign [rising_arrival $pin $scene] early late
            dict set middles [get_full_name $pin] [expr {($early + $late) / 2.0}]
        }
        set sorted [lsort -real [dict values $middles]]
        set target [expr {[lindex $sorted [expr {[llength $sorted] / 2}]] + $above}]
        set cells [dict create]
        dict for {name middle} $middles {
            if {$middle <= $target} continue
            set cell [late_branch_cell [get_pins $name]]
            if {$cell ne ""} { dict set cells [get_full_name $cell] $cell }
        }
        set count 0
        dict for {name cell} $cells {
            set master [get_property $cell ref_name]
            if {![regexp {^(ICGx\d|BUFx\d+)_(ASAP7_75t_[A-Z]+)$} $master -> drive flavour]
                || ![dict exists $steps $drive]} {
                lappend kept "$name $master"
                continue
            }
            set stronger [dict get $steps $drive]_$flavour
            replace_cell $cell $stronger
            lappend swapped "$name $master -> $stronger"
            incr count
        }
        puts "late branches, pass $pass: median + $above ps = [format %.1f $target] ps, [dict size $cells] cells above it, $count made stronger"
        if {!$count} break
    }
    set_dont_use $gate_cells
    foreach line $swapped { puts "late branches: $line" }
    foreach line [lsort -unique $kept] { puts "late branches: $line has no stronger step" }
    return [llength $swapped]
}

# The clock gate above a sink, else the cell that drives its clock net
proc late_branch_cell {pin} {
    set here $pin
    set first ""
    for {set depth 0} {$depth < 12} {incr depth} {
        set net [get_nets -quiet -of_objects $here]
        if {$net eq ""} break
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} break
        set cell [get_cells -of_objects $driver]
        set master [get_property $cell ref_name]
        if {[string match ICG* $master]} { return $cell }
        if {$first eq ""} { set first $cell }
        if {![regexp {^(BUF|INV)} $master]} break
        set here [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    }
    return $first
}
