# ttr_top power grid: M1 rails, M5 and M6 straps over the logic, M8 over every strap of
# M6 (the tiles' own included), M7 straps that join them, and M9 straps under the bump pads

source flow/top_settings.tcl
source flow/top_setup.tcl
open_stage 2_floorplan
constrain $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc to_um {value} { return [expr {double($value) / $::dbu}] }

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M6 and M8 straps of the logic grid repeat the tiles' own M6 straps, so that M8
# lies over every tile strap. The floorplan keeps the tile rows a whole number of strap
# pitches apart. The offset of a strap pattern is the centre line of its first strap.
set straps [tile_straps]
set tile0 [$block findInst u_tile0]
set phase [expr {([[$tile0 getBBox] yMin] + [dict get $straps centre] - [[$block getCoreArea] yMin]) % [dict get $straps pitch]}]
set strap_options [list -width [to_um [dict get $straps width]] -spacing [to_um [dict get $straps spacing]] \
    -pitch [to_um [dict get $straps pitch]] -offset [to_um $phase] \
    -starts_with [expr {[dict get $straps first] eq "VDD" ? "POWER" : "GROUND"}]]
set m8_pitch [expr {[dict get $straps pitch] / $m8_repeats}]
set m8_options [list -width [to_um [dict get $straps width]] -spacing [to_um [dict get $straps spacing]] \
    -pitch [to_um $m8_pitch] -offset [to_um [expr {$phase % $m8_pitch}]] [lindex $strap_options end-1] [lindex $strap_options end]]
puts "power grid: M6 straps $strap_options, M8 straps $m8_options"

# logic grid
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid top -layer M6 {*}$strap_options
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
    -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 {*}$m8_options

# Bump straps: each rail's pads are one bump pitch apart and VDD and VSS are offset by
# half of it, centred on the die. The deck allows M9 no wider than 2 um, so each pad
# stands on a group of narrow straps that spans it.
set die_width [to_um [[$block getDieArea] xMax]]
set bump_columns [expr {int(($die_width - $bump_offset - $bump_width) / $bump_pitch) + 1}]
set span [expr {($bump_columns - 1) * $bump_pitch + $bump_offset + $bump_width}]
set bump_start [expr {($die_width - $span + $bump_width) / 2.0 - [to_um [[$block getCoreArea] xMin]]}]
for {set strap 0} {$strap < $m9_straps} {incr strap} {
    set offset [expr {$bump_start + ($strap - ($m9_straps - 1) / 2.0) * $m9_pitch}]
    foreach net {VDD VSS} {
        add_pdn_stripe -grid top -layer M9 -nets $net -width $m9_width -pitch $bump_pitch -offset $offset -extend_to_boundary
        set offset [expr {$offset + $bump_offset}]
    }
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $upper_cut_pitch
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch $upper_cut_pitch
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SRAMs: their M4 pins meet the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo $macro_halo
add_pdn_connect -grid sram -layers {M4 M5}

# tiles: their M6 pins meet the M7 straps that cross them
define_pdn_grid -name tile -voltage_domains CORE -macro -cells $tile_master
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch $upper_cut_pitch

pdngen -failed_via_report $top_dir/reports/power_grid_failed_vias.txt
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_power_grid
