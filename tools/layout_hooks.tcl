# laypnr settings, sourced by every layout step after its constraints

set_effort normal

# Options of laypnr's own, added to single steps of the flow
# The tree's skew stays well under the 44 ps (5% of the period) by which a
# register at a port may lie from the mean clock arrival.
set ::step_options(clock_tree) {-max_skew 30}
