# ttr_top floorplan: die, tiles, SRAM stack, rows, taps and pins

source flow/top_settings.tcl
source flow/top_setup.tcl
read_layout_lefs
read_verilog $top_dir/1_synth.v
link_design $design
constrain $func_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc to_dbu {microns} { return [expr {round($microns * $::dbu)}] }
proc to_um {value} { return [expr {double($value) / $::dbu}] }
proc round_up {value step} { return [expr {(($value + $step - 1) / $step) * $step}] }

# sizes from the libraries
foreach lib [$db getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set tile [$db findMaster $tile_master]
set tile_width [$tile getWidth]
set tile_height [$tile getHeight]
set sram [$db findMaster $sram_master]
set sram_width [$sram getWidth]
set sram_height [$sram getHeight]
puts "floorplan: tile [to_um $tile_width] x [to_um $tile_height] um, SRAM [to_um $sram_width] x [to_um $sram_height] um"

# tile and SRAM instances
set tiles [dict create]
set srams [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $tile_master} {
        if {![regexp {^u_tile([0-7])$} $name -> index]} { error "floorplan: unexpected tile instance $name" }
        dict set tiles $index $inst
    } elseif {$master eq $sram_master} {
        if {![regexp {^\\?([A-Za-z0-9_]+)} $name -> owner] || $owner ni $sram_stack} {
            error "floorplan: SRAM $name belongs to none of $sram_stack"
        }
        dict set srams $owner $inst
    }
}
if {[dict size $tiles] != 8} { error "floorplan: found [dict size $tiles] tiles, expected 8" }
if {[dict size $srams] != 4} { error "floorplan: found [dict size $srams] SRAMs, expected 4" }

# Tile rows lie a whole number of the tile's M6 strap pitches apart, so that one M8
# pattern of the power grid covers the straps of every tile. Where the channel allows,
# the row pitch is also a multiple of the M4 and M6 track pitches, and the tiles' pins
# then sit on the top's tracks. Otherwise the tiles are placed exactly, off the tracks.
proc gcd {a b} { expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]} }
proc lcm {a b} { expr {$a / [gcd $a $b] * $b} }
set strap_pitch [dict get [tile_straps] pitch]
set track_step [lcm [[[$db getTech] findLayer M4] getPitch] [[[$db getTech] findLayer M6] getPitch]]
set exact_tiles 0
set row_pitch [round_up [expr {$tile_height + [to_dbu $channel_target]}] [lcm $strap_pitch $track_step]]
if {$row_pitch - $tile_height > [to_dbu $channel_limit]} {
    set row_pitch [round_up [expr {$tile_height + [to_dbu $channel_target]}] $strap_pitch]
    set exact_tiles 1
}
set channel [expr {$row_pitch - $tile_height}]
if {$channel > [to_dbu $channel_limit]} { error "floorplan: channel [to_um $channel] um is over $channel_limit um" }

# die and core
set margin [round_up [to_dbu $edge_margin] $row_height]
set feeder [round_up [to_dbu $feeder_height] $row_height]
set spine [expr {[round_up [expr {2 * $tile_width + [to_dbu $spine_width]}] $site_width] - 2 * $tile_width}]
set core_width [expr {2 * $tile_width + $spine}]
set core_height [round_up [expr {$feeder + $track_step + 3 * $row_pitch + $tile_height + [to_dbu $north_strip]}] $row_height]
set core_lx $margin
set core_ly $margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux [expr {$core_ux + $margin}]
set die_uy [expr {$core_uy + $margin}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 [to_um $die_ux] [to_um $die_uy]] \
    -core_area [list [to_um $core_lx] [to_um $core_ly] [to_um $core_ux] [to_um $core_uy]]
source $platform_dir/openRoad/make_tracks.tcl
puts "floorplan: die [to_um $die_ux] x [to_um $die_uy] um, spine [to_um $spine] um, channel [to_um $channel] um,\
 tiles [expr {$exact_tiles ? {off} : {on}}] the tracks"

# tiles: west column 0 to 3 and east column 4 to 7, south to north, east mirrored to face the spine
set east_x [expr {$core_ux - $tile_width}]
set tile_y [round_up [expr {$core_ly + $feeder}] $track_step]
set exact [expr {$exact_tiles ? "-exact" : ""}]
dict for {index inst} $tiles {
    set row [expr {$index % 4}]
    set y [expr {$tile_y + $row * $row_pitch}]
    set x [expr {$index < 4 ? $core_lx : $east_x}]
    set orientation [expr {$index < 4 ? "R0" : "MY"}]
    place_macro -macro_name [$inst getName] -location [list [to_um $x] [to_um $y]] -orientation $orientation {*}$exact
    if {[[$inst getBBox] yMin] != $y} { error "floorplan: [$inst getName] moved off its row to [to_um [[$inst getBBox] yMin]] um" }
    $inst setPlacementStatus LOCKED
}

# SRAM stack at mid-height
# The macros that face west stand at the east side of the spine and the mirrored
# ones at the west side, so that each has its logic strip on its pin side.
set stack_height [expr {4 * $sram_height + 3 * [to_dbu $sram_gap]}]
set stack_y [expr {$die_uy / 2 - $stack_height / 2}]
set y $stack_y
foreach owner $sram_stack {
    set inst [dict get $srams $owner]
    if {$owner in $sram_west_facing} {
        set x [expr {$east_x - [to_dbu $sram_back_gap] - $sram_width}]
        set orientation R0
    } else {
        set x [expr {$core_lx + $tile_width + [to_dbu $sram_back_gap]}]
        set orientation MY
    }
    place_macro -macro_name [$inst getName] -location [list [to_um $x] [to_um $y]] -orientation $orientation
    $inst setPlacementStatus LOCKED
    set y [expr {$y + $sram_height + [to_dbu $sram_gap]}]
}

# rows and taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins go on the layer's tracks, spread evenly from one end to the other, and skip the
# columns of the M5 power straps so that no pin route starts under a strap.
suppress_message PPL 70
proc free_tracks {layer from to} {
    set grid [$::block findTrackGrid [[$::db getTech] findLayer $layer]]
    if {[[[$::db getTech] findLayer $layer] getDirection] eq "VERTICAL"} {
        set tracks [$grid getGridX]
    } else {
        set tracks [$grid getGridY]
    }
    set free {}
    foreach track $tracks {
        if {$track < $from || $track > $to} continue
        if {$layer eq "M5"} {
            set pair_start [expr {$::core_lx + [to_dbu [expr {$::m5_offset - $::m5_width / 2 - 0.1}]]}]
            set phase [expr {($track - $pair_start) % [to_dbu $::m5_pitch]}]
            if {$phase < [to_dbu [expr {2 * $::m5_width + $::m5_spacing + 0.2}]]} continue
        }
        lappend free $track
    }
    return $free
}
proc spread_pins {ports layer edge from to} {
    set tracks [free_tracks $layer $from $to]
    set count [llength $ports]
    if {[llength $tracks] < 2 * $count} { error "pins: [llength $tracks] tracks on $layer for $count pins" }
    set last [expr {[llength $tracks] - 1}]
    set index 0
    foreach port $ports {
        set position [lindex $tracks [expr {$count == 1 ? $last / 2 : round(double($index) * $last / ($count - 1))}]]
        switch $edge {
            south { set location [list [to_um $position] 0] }
            north { set location [list [to_um $position] [to_um $::die_uy]] }
            west  { set location [list 0 [to_um $position]] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}
proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
    return $bits
}

# link input over the whole south edge, tower 0 at the west end
spread_pins [bus link_data 960] $pin_layer_south south [expr {$core_lx + [to_dbu 0.5]}] [expr {$core_ux - [to_dbu 0.5]}]

# trigger output over the spine at the north edge, tower 0 at the west end
set spine_lx [expr {$core_lx + $tile_width}]
spread_pins [bus trig_data 160] $pin_layer_north north [expr {$spine_lx + [to_dbu 1]}] [expr {$east_x - [to_dbu 1]}]

# sequencer controls and reset at the west end of the feeder strip
set feeder_middle [expr {$core_ly + $feeder / 2}]
spread_pins $control_ports $pin_layer_west west [expr {$feeder_middle - [to_dbu 2]}] [expr {$feeder_middle + [to_dbu 2]}]

# clock at the west end of the channel between tile rows 1 and 2
set channel_low [expr {$tile_y + $tile_height}]
set clock_y [expr {$channel_low + $row_pitch + $channel / 2}]
spread_pins clk $pin_layer_west west [expr {$clock_y - [to_dbu 0.2]}] [expr {$clock_y + [to_dbu 0.2]}]

# Scan ports: rows 0 and 1 with top chains 32 to 35 in the channel between tile rows 0 and 1,
# rows 2 and 3 with top chains 36 to 39 between tile rows 2 and 3.
foreach {channel_index tiles_here chains} {0 {0 1 4 5} {32 33 34 35} 2 {2 3 6 7} {36 37 38 39}} {
    set ports {}
    if {$channel_index == 0} { lappend ports $scan_enable_port }
    set chain_list {}
    foreach k $tiles_here {
        for {set j 0} {$j < 4} {incr j} { lappend chain_list [expr {4 * $k + $j}] }
    }
    lappend chain_list {*}$chains
    foreach chain $chain_list { lappend ports "$scan_in_port\[$chain\]" "$scan_out_port\[$chain\]" }
    set low [expr {$channel_low + $channel_index * $row_pitch}]
    spread_pins $ports $pin_layer_west west [expr {$low + [to_dbu 0.3]}] [expr {$low + $channel - [to_dbu 0.3]}]
}

# every port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "pins: [$bterm getName] has no place" }
}

save_stage 2_floorplan
