# ttr_tile floorplan: outline, rows, taps and pins

source flow/tile_settings.tcl
source flow/tile_setup.tcl

read_cell_lefs
read_verilog $tile_dir/1_synth.v
link_design $design
constrain $func_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc to_um {value} { expr {double($value) / $::dbu} }
proc master_area {master} { expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]} }

foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set row_height [to_um [$site getHeight]]

# Cell area as it will stand after scan replacement
lassign $scan_swap plain_flop scan_flop
set cell_area 0.0
set cell_count [llength [$block getInsts]]
set flop_count 0
set scan_growth 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [master_area $master]}]
    set name [$master getName]
    if {[string match ${plain_flop}_* $name]} {
        set twin [$db findMaster [string map [list $plain_flop $scan_flop] $name]]
        if {$twin eq "NULL"} { error "floorplan: $name has no scan twin" }
        incr flop_count
        set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
    }
}

# Outline
# The die width w solves (w - 2 mx) (a w - 2 my) = core area, for aspect a and
# core margins mx and my, and is rounded to whole rows so that both sides lie
# on the site and row grids.
proc place_outline {core_area} {
    global aspect_ratio core_margin_x core_margin_y row_height site_name
    set a $aspect_ratio
    set b [expr {2 * $core_margin_y + 2 * $a * $core_margin_x}]
    set c [expr {4 * $core_margin_x * $core_margin_y - $core_area}]
    set width [expr {($b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
    set width [expr {round($width / $row_height) * $row_height}]
    set height [expr {$a * $width}]
    initialize_floorplan -site $site_name -die_area [list 0 0 $width $height] \
        -core_area [list $core_margin_x $core_margin_y \
                        [expr {$width - $core_margin_x}] [expr {$height - $core_margin_y}]]
    return [list $width $height]
}

proc place_taps {} {
    global tap_cell tap_distance
    tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
}

proc tap_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            set area [expr {$area + [master_area [$inst getMaster]]}]
        }
    }
    return $area
}

# A first outline counts the taps, which are then removed and counted in.
set logic_area [expr {$cell_area + $scan_growth}]
place_outline [expr {$logic_area / $utilization}]
place_taps
set taps [tap_area]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        odb::dbInst_destroy $inst
    }
}

set core_target [expr {($logic_area + $taps) / $utilization}]
lassign [place_outline $core_target] die_width die_height
source $platform_dir/openRoad/make_tracks.tcl
place_taps

set core [$block getCoreArea]
set core_width [to_um [$core dx]]
set core_height [to_um [$core dy]]
set core_area [expr {$core_width * $core_height}]
set lines [list \
    [format "cells %d, of them %d flops" $cell_count $flop_count] \
    [format "cell area %.2f um2, scan growth %.2f um2, taps %.2f um2" $cell_area $scan_growth [tap_area]] \
    [format "core target (%.2f + %.2f + %.2f) / %.2f = %.2f um2" \
         $cell_area $scan_growth $taps $utilization $core_target] \
    [format "die %.3f x %.3f um, %.2f um2" $die_width $die_height [expr {$die_width * $die_height}]] \
    [format "core %.3f x %.3f um, %.2f um2" $core_width $core_height $core_area] \
    [format "utilization after scan replacement %.2f%%" [expr {100 * ($logic_area + [tap_area]) / $core_area}]]]
set report [open $tile_dir/reports/2_floorplan.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

# Pins
# Every port sits on the east edge, facing the spine. Groups run south to north
# with the clock, enable and scan ports centred at mid-height. Pins alternate
# between M4 and M6, but an M6 pin that would face the end of an M6 supply
# strap goes to M4, so that its wire can run straight in.
suppress_message PPL 70

proc group_ports {group} {
    set ports {}
    set pattern [format {^%s\[([0-9]+)\]$} $group]
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {$name eq $group} {
            lappend ports [list -1 $name]
        } elseif {[regexp $pattern $name -> bit]} {
            lappend ports [list $bit $name]
        }
    }
    if {![llength $ports]} { error "floorplan: no port in group $group" }
    return [lmap port [lsort -integer -index 0 $ports] { lindex $port 1 }]
}

proc near_m6_strap {y} {
    global core_margin_y m6_offset m6_pitch m6_width m6_spacing
    set reach [expr {2 * $m6_width + $m6_spacing + 0.2}]
    set phase [expr {fmod($y - $core_margin_y - $m6_offset, $m6_pitch)}]
    if {$phase < 0} { set phase [expr {$phase + $m6_pitch}] }
    expr {$phase < $reach || $phase > $m6_pitch - $reach}
}

proc place_group_pins {groups low high gap} {
    global die_width pin_layers
    set lists [lmap group $groups { group_ports $group }]
    set count [llength [concat {*}$lists]]
    set gaps [expr {[llength $groups] - 1}]
    set pitch [expr {($high - $low - $gaps * $gap) / ($count - 1)}]
    set y $low
    set index 0
    foreach ports $lists {
        foreach name $ports {
            set layer [lindex $pin_layers [expr {$index % 2}]]
            if {$layer eq "M6" && [near_m6_strap $y]} {
                set layer [lindex $pin_layers 0]
            }
            place_pin -pin_name $name -layer $layer -location [list $die_width $y] -force_to_die_boundary
            set y [expr {$y + $pitch}]
            incr index
        }
        set y [expr {$y + $gap}]
    }
}

set middle_count [llength [concat {*}[lmap group $pin_groups_middle { group_ports $group }]]]
set middle_half [expr {($middle_count - 1) * $pin_middle_pitch / 2}]
set middle_low [expr {$die_height / 2 - $middle_half}]
set middle_high [expr {$die_height / 2 + $middle_half}]
place_group_pins $pin_groups_middle $middle_low $middle_high 0
place_group_pins $pin_groups_south $pin_end_keepout [expr {$middle_low - $pin_group_gap}] $pin_group_gap
place_group_pins $pin_groups_north [expr {$middle_high + $pin_group_gap}] \
    [expr {$die_height - $pin_end_keepout}] $pin_group_gap

set unplaced [lmap bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] ne "NONE"} continue
    $bterm getName
}]
if {[llength $unplaced]} { error "floorplan: ports in no pin group: $unplaced" }

save_stage 2_floorplan
