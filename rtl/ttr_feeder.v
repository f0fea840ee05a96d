// Link register, one clock gate per tower field, and the packet copy of the gap words.
// The packet decoder, the breakpoint banks and the SRAM write data read the link word only while it holds
// a gap word. They take it from a copy of its low 288 bits that loads on gap words alone, so that their
// long nets to the spine stay still while tower data streams through the link register.
module ttr_feeder (
  input          clk,
  input          scan_en,
  input          link_enable,
  input          link_gap,
  input  [959:0] link_data,
  output [959:0] link_word,
  output [287:0] packet_word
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

  // packet copy
  wire         packet_clk;
  reg  [287:0] packet_s1;

  ttr_clock_gate u_gate_packet (
    .clk         (clk),
    .enable      (link_enable & link_gap),
    .test_enable (scan_en),
    .gated_clk   (packet_clk)
  );

  always @(posedge packet_clk) begin
    packet_s1 <= link_data[287:0];
  end

  assign packet_word = packet_s1;

endmodule
