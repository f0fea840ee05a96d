// Scan shift testbench of the stitched tile
`timescale 1ns/1ps
module ttr_scan_tile_tb;

  wire       clk;
  wire       scan_en;
  wire [3:0] scan_in;
  wire [3:0] scan_out;
  wire [19:0] result_data;

  ttr_scan_check #(.CHAINS(4)) u_check (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  ttr_tile u_tile (
    .clk         (clk),
    .pipe_enable (1'b0),
    .tower_data  (120'd0),
    .gain_data   (60'd0),
    .offset_data (24'd0),
    .drawer_data (64'd0),
    .walk_data   (256'd0),
    .walk_break  (180'd0),
    .result_data (result_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
