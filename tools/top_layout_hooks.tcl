# laypnr settings of the top, sourced by every top layout step after the shared hooks

# Timing and repairs go by the Liberty tables alone, as sign-off reads them. This also
# leaves out laypnr's buffering against crosstalk, which no limit of the top asks for
# and which took some 16,000 repeaters on the top's long buses.
set_signoff_aim -placed

# The aim alone leaves on laypnr's noise cures that need no aim: sharper edges on
# inputs of blocks, on wires over hardened blocks and on resets. No limit of the top
# or of sign-off asks for them; the cell libraries allow 320 ps of slew, and the
# cures aim at 71 ps among the tiles and SRAMs. Release 1.2 spent on them a +79%
# cell area in timed global placement, and in its repair on extracted wires 2,171
# buffers in 1,835 nets, none of which was over a limit (the worst at 253 ps); that
# round took the repair's own reading of setup from +77.8 to +16.6 ps. They are off
# at every step of the top.
set_signoff_parts -noise_cures 0

# Options of laypnr's own, added to single steps of the top's flow
# The top's tree is held to half the tile's skew, because global routing adds 15 to
# 25 ps to it, and the link and merge registers must stay within 44 ps (5% of the
# period) of the mean clock arrival.
set ::step_options(clock_tree) {-max_skew 15}

# On the global routes, setup repair changes the cells of failing paths alone. By
# default it sizes all cells together there, which put 14,700 buffers on the top and
# overflowed the incremental route.
set ::step_options(route_setup) {-few_cells}

# Hold repair pads only the ends that miss the margin. By default it also pads the
# ends that meet it narrowly, which took 1,900 buffers for one failing end.
set ::step_options(hold) {-hold_missed_only}

# The repair under crosstalk (flow/top_xtalk.tcl) leaves the clock tree as it
# stands: laypnr's setup repair otherwise moves tree cells for near misses,
# which took the skew under windows from 138.7 to 147.5 ps on release 1.4's top.
set ::step_options(xtalk_setup) {-skip_last_gasp}
