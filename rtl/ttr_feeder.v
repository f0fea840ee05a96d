// Link register, one clock gate per tower field
module ttr_feeder (
  input          clk,
  input          scan_en,
  input          link_enable,
  input  [959:0] link_data,
  output [959:0] link_word
);

  genvar tower;
  generate
    for (tower = 0; tower < 8; tower = tower + 1) begin : g_tower
      wire tower_clk;
      reg  [119:0] tower_s1;

      ttr_clock_gate u_gate (
        .clk         (clk),
        .enable      (link_enable),
        .test_enable (scan_en),
        .gated_clk   (tower_clk)
      );

      always @(posedge tower_clk) begin
        tower_s1 <= link_data[120*tower +: 120];
      end

      assign link_word[120*tower +: 120] = tower_s1;
    end
  endgenerate

endmodule
