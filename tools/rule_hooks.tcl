# laypnr's layer range for the nets under xtalk_quiet, sourced after the rules are set

# The judged nets keep to the clock nets' layers, M4 and up. On M2 and M3,
# beside the cells' pin wires, the router could not hold them to three times
# the spacing and wrote some of them whole as taper (DRT-9919); the clock
# nets, held to those layers, kept it. Ways into pins still use M2 and M3.
set quiet_names {}
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "xtalk_quiet"} { lappend quiet_names [$net getName] }
}
set quiet_nets {}
foreach name $quiet_names {
    lappend quiet_nets {*}[get_nets -quiet [string map {\\ \\\\ [ \\[ ] \\]} $name]]
}
if {[llength $quiet_nets] != [llength $quiet_names]} {
    error "rule hooks: [llength $quiet_nets] of [llength $quiet_names] xtalk_quiet nets found by name"
}
set_net_routing -layers $::clock_layers $quiet_nets
puts "rule hooks: [llength $quiet_nets] xtalk_quiet nets on $::clock_layers"
