# laypnr settings, sourced by every layout step after its constraints

set_effort normal

# Options of laypnr's own, added to single steps of the flow
# The tree's skew stays well under the 44 ps (5% of the period) by which a
# register at a port may lie from the mean clock arrival.
set ::step_options(clock_tree) {-max_skew 30}

# The hold step under the crosstalk bound (flow/xtalk_rules.tcl) pads only the
# ends that miss its margin; by default laypnr also pads ends that meet it
# narrowly, which on the tile took 222 cells where seven ends missed.
set ::step_options(xtalk_hold) {-hold_missed_only}
