# laypnr's mending of the markers that the detailed route leaves, before the fill
# The inner corners of the feeder strip below the south tiles are the top's most
# crowded places, and a few markers there can outlast the router's own rounds.
set route_markers [finish_route]
puts "finish: $route_markers router markers remain"
