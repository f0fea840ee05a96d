# ttr_tile flow settings, by stage

set design ttr_tile
set tile_dir $::env(TILE_DIR)
set platform_dir $::env(PLATFORM_DIR)
set func_sdc constraints/ttr_tile_func.sdc
set model_sdc constraints/ttr_tile_model.sdc

# floorplan
set site_name asap7sc7p5t
set utilization 0.62
set aspect_ratio 2.0
set core_margin_x 0.54
set core_margin_y 0.54
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# pins, south to north along the east edge
set pin_edge east
set pin_layers {M4 M6}
set pin_groups_south {tower_data gain_data offset_data walk_break}
set pin_groups_middle {scan_in scan_en clk pipe_enable scan_out}
set pin_groups_north {walk_data drawer_data result_data}
set pin_group_gap 0.5
set pin_middle_pitch 0.384
set pin_end_keepout 1.0

# routing layers
set signal_layers M2-M6
set clock_layers M4-M6
set top_layer M6

# power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 2.16
set m5_offset 0.3
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513

# scan
set scan_swap {DFFHQNx1 SDFHx1}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_chain_first 0
set scan_chain_count 4
set scan_gate_cell AND2x2_ASAP7_75t_L
set scan_row_band 2.16

# placement
set place_density 0.70
set setup_margin 0
set input_delay_cell HB4xp67_ASAP7_75t_R

# reports: register groups whose worst paths are named, by the pins they end at
set named_paths {
    {gain multiply, stage 5}          {*u_gain.low_s5*/D *u_gain.high_s5*/D}
    {gain add and saturate, stage 6}  {*u_gain.energy_s6*/D}
    {breakpoint compare, stage 5}     {*u_select.reached_s5*/D}
    {segment mux, stage 6}            {*u_select.slope_s6*/D *u_select.intercept_s6*/D *u_select.distance_s6*/D}
    {walk multiply, stage 7}          {*u_correct.product_s7*/D}
    {walk correction, stage 8}        {*u_correct.time_s8*/D}
    {cell combine, stage 9}           {*u_combine.*_s9*/D}
    {tower profile, stage 10}         {*u_profile.*_s10*/D}
    {classification, stage 11}        {*u_profile.result_s11*/D}
    {result ports}                    {result_data*}
    {clock gate enables}              {*u_icg/ENA}
}

# spare cells (flow/spares.tcl), inserted after global placement
# Eight clusters on a grid of two columns and four rows, one in each
# 20 x 20 um cell of the core, so that no register is more than about 14 um
# from one. The mix covers what a fix in this tile would need: a register with
# its next-state logic (scan flops of the design's kind, NAND, NOR, AND-OR and
# OR-AND), a gate of either polarity (inverters, buffers), a parity bit
# (XOR, XNOR) and a hold delay (the delay cell that hold repair uses).
# The cells are LVT as most of the design is; their leakage at TT is about
# 0.1 uW in all.
set spare_columns 2
set spare_rows 4
set spare_reach 20.0
set spare_halo 1.08
set spare_row_width 6.0
set spare_tie_high TIEHIx1_ASAP7_75t_L
set spare_tie_low TIELOx1_ASAP7_75t_L
set spare_mix {
    flop  SDFHx1_ASAP7_75t_L  2 lo
    inv   INVx2_ASAP7_75t_L   2 lo
    buf   BUFx2_ASAP7_75t_L   2 lo
    delay HB4xp67_ASAP7_75t_R 2 lo
    nand2 NAND2x1_ASAP7_75t_L 2 hi
    nor2  NOR2x1_ASAP7_75t_L  2 lo
    ao21  AO21x1_ASAP7_75t_L  1 hi
    oa21  OA21x2_ASAP7_75t_L  1 lo
    xor2  XOR2x1_ASAP7_75t_L  1 lo
    xnor2 XNOR2x1_ASAP7_75t_L 1 hi
}
