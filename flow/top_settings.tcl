# ttr_top flow settings, by stage

set design ttr_top
set top_dir $::env(TOP_DIR)
set platform_dir $::env(PLATFORM_DIR)
set func_sdc constraints/ttr_top_func.sdc
set shift_sdc constraints/ttr_top_shift.sdc
set sram_master fakeram7_64x256
set sram_lef $platform_dir/lef/$sram_master.lef
set sram_lib $platform_dir/lib/NLDM/$sram_master.lib
set tile_master ttr_tile
set clock_gate_master ICG*

# floorplan
set site_name asap7sc7p5t
set edge_margin 1.08
set feeder_height 14.04
set channel_target 5.0
set channel_limit 10.0
# The die keeps the planned width of about 153 um. The tile came out narrower than
# planned, and the spine takes the difference, because the SRAM stack leaves only M5
# and M7 to run north there: the global route overflowed by about 10,000 gcell tracks
# with a 56 um spine and a 2 um gap behind the SRAMs, and by none at 70 and 8.6 um.
set spine_width 70.2
set north_strip 2.7
set sram_stack {u_gain_a u_gain_b u_cal u_walk}
set sram_west_facing {u_gain_a u_cal}
set sram_gap 1.08
set sram_back_gap 8.64
set macro_halo 1.08
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# pins
set pin_layer_south M5
set pin_layer_north M5
set pin_layer_west M4
set control_ports {link_enable link_gap rst_n}

# routing layers
set signal_layers M2-M7
set power_layers {M8 M9}

# crosstalk rules (flow/xtalk_rules.tcl)
# Five sixths of the clock nets' coupling comes from neighbours on their own
# layer (run xtalk-layers-1.4), so the top's clock nets keep five times the
# layer's spacing, two free tracks to either side. The judged nets keep three
# times, and their one- and two-fold drivers take four-fold cells from 15 um
# on, which reaches the short SRAM control nets behind the weakest gates.
set clock_spacing *5
# The nets that clock flops alone keep three times the spacing
# (flow/xtalk_rules.tcl, xtalk_clock_rule)
set clock_leaf_spacing *3
set quiet_min_um 15
# Judged nets longer than this get repeaters before the global route, since
# their own wire held the worst glitches of release 1.4 (46 to 111 um)
set quiet_max_um 40
# The scan enable class: eight-fold drivers from 10 um and repeaters every
# 30 um of estimated wire (flow/xtalk_rules.tcl derives the bound)
set scan_enable_max_um 30
set scan_enable_min_um 10

# power grid
# The M5 straps are twice as far apart as in the tile, because over the SRAM stack
# M5 is one of the two layers left for the signals that run north.
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 10.8
set m5_offset 0.3
# M6 and M8 run the same way, so M7 straps join them. A direct stack from M6 to M8 laid
# M7 pads along the whole overlap, wider than the deck's 0.64 um for M7 (M7.W.2).
set m7_width 0.544
set m7_pitch 5.4
set m7_offset 2.7
# M8 repeats the tiles' strap pattern this many times a pitch, the tile straps among
# its own. At once a pitch, with M7 straps every 10.8 um, sign-off read 2.55% of drop
# on VSS in the feeder strip, against 2.5%.
set m8_repeats 2
set bump_width 16.0
set bump_pitch 50.0
set bump_offset 25.0
# Four straps of 1.6 um on a 4 um pitch span each 16 um pad. The grid generator drops
# M9 straps that stand 2 um or less apart.
set m9_width 1.6
set m9_pitch 4.0
set m9_straps 4
# The kit's default via arrays above M6 break its cut spacing (V6) and its GDS rules
# (M8 to M9), so these connections get wider cut pitches.
set m8_m9_cut_pitch 0.114
set upper_cut_pitch {0.34 0.08}

# scan
set scan_swap {DFFHQNx1 SDFHx1}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_first 32
set scan_chain_count 8
set scan_gate_cell AND2x2_ASAP7_75t_L
set scan_row_band 2.16

# placement
set merge_depth 21.6
set link_input_cell HB4xp67_ASAP7_75t_R
set link_hold_uncertainty 14
set scan_in_hold_uncertainty 28
set place_density 0.55
set setup_margin 0
set hold_margin 0

# spare cells (flow/spares.tcl), inserted after global placement
# The core is cut into four columns and twelve rows, about 38 x 30 um, and
# each cell of that grid that holds registers of the top gets a cluster at its
# centre, or beside the macro that covers it: 24 clusters in the feeder strip,
# the spine and the merge strip, with no register more than about 24 um from
# one. The mix is the tile's, with one buffer, NAND and NOR fewer.
set spare_columns 4
set spare_rows 12
set spare_reach 25.0
set spare_halo 1.08
set spare_row_width 6.0
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_mix {
    flop  SDFHx1_ASAP7_75t_L  2 lo
    inv   INVx2_ASAP7_75t_L   2 lo
    buf   BUFx2_ASAP7_75t_L   1 lo
    delay HB4xp67_ASAP7_75t_R 2 lo
    nand2 NAND2x1_ASAP7_75t_L 1 hi
    nor2  NOR2x1_ASAP7_75t_L  1 lo
    ao21  AO21x1_ASAP7_75t_L  1 hi
    oa21  OA21x2_ASAP7_75t_L  1 lo
    xor2  XOR2x1_ASAP7_75t_L  1 lo
    xnor2 XNOR2x1_ASAP7_75t_L 1 hi
}
