// Scan shift testbench of the stitched top, through the tiles' chains too
`timescale 1ns/1ps
module ttr_scan_top_tb;

  wire        clk;
  wire        scan_en;
  wire [39:0] scan_in;
  wire [39:0] scan_out;
  wire [159:0] trig_data;

  ttr_scan_check #(.CHAINS(40)) u_check (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  ttr_top u_top (
    .clk         (clk),
    .rst_n       (1'b1),
    .link_enable (1'b0),
    .link_gap    (1'b0),
    .link_data   (960'd0),
    .trig_data   (trig_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

endmodule
