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
