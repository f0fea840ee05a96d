# gatesyn script for every level, driven by the variables of tools/tools.mk

set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set_thread_count $::env(THREADS)

# Libraries and layout estimate
foreach lib $::env(LIBS_SS) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
    read_lef $lef
}
source $::env(PLATFORM_DIR)/setRC.tcl

# Registers as written
# Signoff pairs registers with the RTL by name, and the RTL copies enable
# registers on purpose, so no register may be dropped, joined or inverted.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The RTL's include folders and defines (NAME=VALUE); the walk segment count
# is one of these, read by both levels
set sources {}
foreach folder $::env(SYNTH_INCLUDE) {
    lappend sources -include $folder
}
foreach setting $::env(SYNTH_DEFINES) {
    lappend sources -define $setting
}
# Hardened blocks stay instances, timed by their Liberty
set boxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
    foreach box $::env(SYNTH_BLACKBOXES) {
        lappend boxes -blackbox $box
    }
}
read_rtl -top $top {*}$sources {*}$boxes {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $::env(SYNTH_STAGES)

report_results > $reports/synth_results.txt
report_estimate > $reports/synth_estimate.txt
report_cell_usage > $reports/synth_cells.txt
report_checks -path_count 20 > $reports/synth_paths.txt
write_netlist $::env(SYNTH_NETLIST)

# Cell count and threshold mix
set total 0
array set by_family {L 0 R 0 SL 0}
set usage [open $reports/synth_cells.txt]
while {[gets $usage line] >= 0} {
    if {[regexp {^\s*(\d+)\s+[\d.]+\s+\S+_ASAP7_75t_(L|R|SL)$} $line -> count family]} {
        incr total $count
        incr by_family($family) $count
    }
}
close $usage
set lines [list "design $top" "defines [expr {[llength $::env(SYNTH_DEFINES)] ? $::env(SYNTH_DEFINES) : {none}}]" "cells $total"]
foreach family {L R SL} {
    lappend lines [format "cells_%s %d %.1f%%" $family $by_family($family) \
                       [expr {100.0 * $by_family($family) / max($total, 1)}]]
}
set summary [open $reports/synth_summary.txt w]
puts $summary [join $lines \n]
close $summary
