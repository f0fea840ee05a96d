# laypnr's repair of the routed top on extracted wires, after the detailed route
# Its routing is held to 20 minutes in all, because rounds that do not close the
# route at the feeder corners each took five minutes or more. The setup margin is
# the top's goal of +45 ps: the global-route repair reaches it already, so this
# repair mends hold and what the detailed route has lost. The hold margin of 10 ps
# leaves room for sign-off's extraction, which read hold 2 to 3 ps below this
# repair's.
# The kit's delay cells serve its hold repair as they do the steps before, where
# release 1.0 left 938 BUFx2 hold buffers on the link inputs.
set delay_cells [get_lib_cells */HB*xp67_ASAP7_75t_R]
unset_dont_use $delay_cells
repair_routed_timing -setup_margin 45 -hold_margin 10 -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args {-droute_time_limit 1200}
set_dont_use $delay_cells

# The nets that this repair added or rebuffered take their rules and driver floor
# before the noise-cure rounds route the judged nets again (flow/xtalk_rules.tcl).
xtalk_rules_after_repair "the first routed repair" $::top_dir/reports/9_route_first_rules_drc.rpt $::top_layer 2 4 $::quiet_min_um

# laypnr's noise cures on the nets that the glitch screen judges, and on no other
# (flow/xtalk_rules.tcl names them: clock-gate enables, scan enable, reset, SRAM
# clock and control, and the tiles' enable and scan enable). Every other net is
# held untouched for these rounds, so that the cures that cost release 1.2 some
# 2,000 buffers on nets within their limits stay off them.
set judged [dict create]
foreach net [xtalk_quiet_nets] {
    dict set judged [$net getName] 1
}
set untouched {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $judged [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend untouched $net
}
set_signoff_parts -noise_cures 1
unset_dont_use $delay_cells
repair_routed_timing -rounds 2 -setup_margin 45 -hold_margin 10 -hold_args {-hold_missed_only} \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args {-droute_time_limit 600}
set_dont_use $delay_cells
set_signoff_parts -noise_cures 0
foreach net $untouched {
    $net setDoNotTouch 0
}
puts "noise cures on [dict size $judged] judged nets, [llength $untouched] others held"

# laypnr's evening out of the routed tree on extracted wires
# On release 1.5 the tree that was evened out on the global routes came out
# with its top registers 46 ps apart at SS on the extracted wires, the two
# latest branches 20 ps after the median, and that spread sets most of the
# skew under switching windows. Rounds are judged by skew, and a round that
# breaks a met check is not kept.
repair_clock_tree -max_skew 15 -judge_by skew -rounds 2 \
    -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
    -route_args {-droute_time_limit 600}
