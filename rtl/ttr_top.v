`include "ttr_segments.vh"

// Olivine-TTR top with the link feeder, table store, packet decoder, eight tiles and the output merge.
// A word taken at stage 1 is read against the tables at stage 2, and the tiles carry it from stage 2 to
// stage 11. Every stage after the first advances on the registered enable, one cycle after an enabled
// port cycle. Tile k processes tower k, tiles 0 to 3 form the west column and 4 to 7 the east, and
// row k (tiles k and k+4) shares one copy of the broadcast table fields.
module ttr_top (
  input          clk,
  input          rst_n,
  input          link_enable,
  input          link_gap,
  input  [959:0] link_data,
  output [159:0] trig_data,
  input          scan_en,
  input  [39:0]  scan_in,
  output [39:0]  scan_out
);

  // S, which every module of both levels takes from the same define
  localparam WALK_SEGMENTS = `TTR_WALK_SEGMENTS;

  localparam BREAK_BITS = 12 * (WALK_SEGMENTS - 1);
  localparam WALK_BITS = 16 * WALK_SEGMENTS;

  // registered enable and reset
  wire [3:0] row_enable;
  wire       spine_enable;
  wire       table_reset;
  wire       decoder_reset;
  wire       valid_reset;
  wire [1:0] merge_reset;

  ttr_enable_reset u_enable_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .link_enable   (link_enable),
    .row_enable    (row_enable),
    .spine_enable  (spine_enable),
    .table_reset   (table_reset),
    .decoder_reset (decoder_reset),
    .valid_reset   (valid_reset),
    .merge_reset   (merge_reset)
  );

  // link register and the packet copy of gap words
  wire [959:0] link_word;
  wire [287:0] packet_word;

  ttr_feeder u_feeder (
    .clk         (clk),
    .scan_en     (scan_en),
    .link_enable (link_enable),
    .link_gap    (link_gap),
    .link_data   (link_data),
    .link_word   (link_word),
    .packet_word (packet_word)
  );

  // packet decoder
  wire       active_bank;
  wire       ready;
  wire       flip;
  wire [3:0] table_write;
  wire [1:0] break_write;

  ttr_packet_decoder u_packet_decoder (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (decoder_reset),
    .enable      (spine_enable),
    .link_enable (link_enable),
    .link_gap    (link_gap),
    .packet      (packet_word),
    .active_bank (active_bank),
    .ready       (ready),
    .flip        (flip),
    .table_write (table_write),
    .break_write (break_write)
  );

  // table SRAMs
  wire [5:0]   table_address;
  wire [255:0] gain_a_data;
  wire [255:0] gain_b_data;
  wire [255:0] cal_data;
  wire [255:0] walk_data;

  ttr_sram u_gain_a (
    .clk          (clk),
    .chip_enable  (spine_enable),
    .write_enable (table_write[0]),
    .address      (table_address),
    .write_data   (packet_word[255:0]),
    .read_data    (gain_a_data)
  );

  ttr_sram u_gain_b (
    .clk          (clk),
    .chip_enable  (spine_enable),
    .write_enable (table_write[1]),
    .address      (table_address),
    .write_data   (packet_word[255:0]),
    .read_data    (gain_b_data)
  );

  ttr_sram u_cal (
    .clk          (clk),
    .chip_enable  (spine_enable),
    .write_enable (table_write[2]),
    .address      (table_address),
    .write_data   (packet_word[255:0]),
    .read_data    (cal_data)
  );

  ttr_sram u_walk (
    .clk          (clk),
    .chip_enable  (spine_enable),
    .write_enable (table_write[3]),
    .address      (table_address),
    .write_data   (packet_word[255:0]),
    .read_data    (walk_data)
  );

  // table store and row copies
  wire [479:0]          tile_gain;
  wire [191:0]          tile_offset;
  wire [4*BREAK_BITS-1:0] row_break;
  wire [4*WALK_BITS-1:0]  row_walk;
  wire [159:0]          row_drawer;

  ttr_table_store u_table_store (
    .clk           (clk),
    .scan_en       (scan_en),
    .reset         (table_reset),
    .link_enable   (link_enable),
    .link_gap      (link_gap),
    .link_drawer   (link_data[260:256]),
    .enable        (spine_enable),
    .row_enable    (row_enable),
    .active_bank   (active_bank),
    .flip          (flip),
    .break_write   (break_write),
    .break_payload (packet_word[BREAK_BITS-1:0]),
    .table_address (table_address),
    .gain_a_data   (gain_a_data[239:0]),
    .gain_b_data   (gain_b_data[239:0]),
    .cal_data      (cal_data[231:0]),
    .walk_data     (walk_data[WALK_BITS-1:0]),
    .tile_gain     (tile_gain),
    .tile_offset   (tile_offset),
    .row_break     (row_break),
    .row_walk      (row_walk),
    .row_drawer    (row_drawer)
  );

  // tile ports of each row
  wire [1023:0] row_walk_port;
  wire [255:0]  row_drawer_port;

  genvar row;
  generate
    for (row = 0; row < 4; row = row + 1) begin : g_row
      if (WALK_BITS < 256) begin : g_narrow
        assign row_walk_port[256*row +: 256] = {{(256-WALK_BITS){1'b0}}, row_walk[WALK_BITS*row +: WALK_BITS]};
      end else begin : g_full
        assign row_walk_port[256*row +: 256] = row_walk[WALK_BITS*row +: WALK_BITS];
      end
      assign row_drawer_port[64*row +: 64] = {24'd0, row_drawer[40*row +: 40]};
    end
  endgenerate

  // tiles
  // The tiles read S from the same define as the top, which sets their breakpoint port's width.
  wire [159:0] tile_result;

  ttr_tile u_tile0 (
    .clk         (clk),
    .pipe_enable (row_enable[0]),
    .tower_data  (link_word[119:0]),
    .gain_data   (tile_gain[59:0]),
    .offset_data (tile_offset[23:0]),
    .drawer_data (row_drawer_port[63:0]),
    .walk_data   (row_walk_port[255:0]),
    .walk_break  (row_break[BREAK_BITS*0 +: BREAK_BITS]),
    .result_data (tile_result[19:0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  ttr_tile u_tile1 (
    .clk         (clk),
    .pipe_enable (row_enable[1]),
    .tower_data  (link_word[239:120]),
    .gain_data   (tile_gain[119:60]),
    .offset_data (tile_offset[47:24]),
    .drawer_data (row_drawer_port[127:64]),
    .walk_data   (row_walk_port[511:256]),
    .walk_break  (row_break[BREAK_BITS*1 +: BREAK_BITS]),
    .result_data (tile_result[39:20]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  ttr_tile u_tile2 (
    .clk         (clk),
    .pipe_enable (row_enable[2]),
    .tower_data  (link_word[359:240]),
    .gain_data   (tile_gain[179:120]),
    .offset_data (tile_offset[71:48]),
    .drawer_data (row_drawer_port[191:128]),
    .walk_data   (row_walk_port[767:512]),
    .walk_break  (row_break[BREAK_BITS*2 +: BREAK_BITS]),
    .result_data (tile_result[59:40]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  ttr_tile u_tile3 (
    .clk         (clk),
    .pipe_enable (row_enable[3]),
    .tower_data  (link_word[479:360]),
    .gain_data   (tile_gain[239:180]),
    .offset_data (tile_offset[95:72]),
    .drawer_data (row_drawer_port[255:192]),
    .walk_data   (row_walk_port[1023:768]),
    .walk_break  (row_break[BREAK_BITS*3 +: BREAK_BITS]),
    .result_data (tile_result[79:60]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  ttr_tile u_tile4 (
    .clk         (clk),
    .pipe_enable (row_enable[0]),
    .tower_data  (link_word[599:480]),
    .gain_data   (tile_gain[299:240]),
    .offset_data (tile_offset[119:96]),
    .drawer_data (row_drawer_port[63:0]),
    .walk_data   (row_walk_port[255:0]),
    .walk_break  (row_break[BREAK_BITS*0 +: BREAK_BITS]),
    .result_data (tile_result[99:80]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16])
  );

  ttr_tile u_tile5 (
    .clk         (clk),
    .pipe_enable (row_enable[1]),
    .tower_data  (link_word[719:600]),
    .gain_data   (tile_gain[359:300]),
    .offset_data (tile_offset[143:120]),
    .drawer_data (row_drawer_port[127:64]),
    .walk_data   (row_walk_port[511:256]),
    .walk_break  (row_break[BREAK_BITS*1 +: BREAK_BITS]),
    .result_data (tile_result[119:100]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20])
  );

  ttr_tile u_tile6 (
    .clk         (clk),
    .pipe_enable (row_enable[2]),
    .tower_data  (link_word[839:720]),
    .gain_data   (tile_gain[419:360]),
    .offset_data (tile_offset[167:144]),
    .drawer_data (row_drawer_port[191:128]),
    .walk_data   (row_walk_port[767:512]),
    .walk_break  (row_break[BREAK_BITS*2 +: BREAK_BITS]),
    .result_data (tile_result[139:120]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24])
  );

  ttr_tile u_tile7 (
    .clk         (clk),
    .pipe_enable (row_enable[3]),
    .tower_data  (link_word[959:840]),
    .gain_data   (tile_gain[479:420]),
    .offset_data (tile_offset[191:168]),
    .drawer_data (row_drawer_port[255:192]),
    .walk_data   (row_walk_port[1023:768]),
    .walk_break  (row_break[BREAK_BITS*3 +: BREAK_BITS]),
    .result_data (tile_result[159:140]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28])
  );

  // the top's own chains are stitched in the layout
  assign scan_out[39:32] = 8'd0;

  // valid bits and output merge
  wire valid;

  ttr_valid_pipe u_valid_pipe (
    .clk         (clk),
    .reset       (valid_reset),
    .link_enable (link_enable),
    .link_gap    (link_gap),
    .ready       (ready),
    .flip        (flip),
    .enable      (spine_enable),
    .valid       (valid)
  );

  ttr_output_merge u_output_merge (
    .clk         (clk),
    .scan_en     (scan_en),
    .reset       (merge_reset),
    .enable      (spine_enable),
    .valid       (valid),
    .tile_result (tile_result),
    .trig_data   (trig_data)
  );

endmodule
