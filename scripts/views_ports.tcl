# Port slacks of a level, for the comparison of its timing model with its netlist

# Budgets from the clock edge
# The tree flag stays off, so the port budgets count from the clock edge at
# the clk port and not from the registers' mean arrival. The model's wrapper
# has no registers to take a mean from, and both sides must count alike. This
# moves every slack of a port by the same amount on both sides.
proc constrain_ports {sdc} {
    set ::clock_tree_built 0
    read_sdc $sdc
    set_propagated_clock [all_clocks]
}

proc timed_ports {} {
    set clock_ports [lmap pin [get_property [all_clocks] sources] { get_full_name $pin }]
    lmap port [get_ports *] {
        if {[get_full_name $port] in $clock_ports} continue
        set port
    }
}

# One line a port: name, direction, worst setup and hold slack (ps, INF where untimed)
proc write_port_slacks {file} {
    set handle [open $file w]
    foreach port [timed_ports] {
        puts $handle [format "%s %s %s %s" [get_full_name $port] [get_property $port direction] \
                          [get_property $port slack_max] [get_property $port slack_min]]
    }
    close $handle
}
