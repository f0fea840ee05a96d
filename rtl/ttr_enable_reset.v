// Registered link enable and reset, copied by load group.
// Every copy samples its port on every edge, so the logic is still registered once. The enable has one
// copy for each tile row and one for the spine, and the reset one for each group of control state.
module ttr_enable_reset (
  input            clk,
  input            rst_n,
  input            link_enable,
  output reg [3:0] row_enable,
  output reg       spine_enable,
  output reg       table_reset,
  output reg       decoder_reset,
  output reg       valid_reset,
  output reg [1:0] merge_reset
);

  always @(posedge clk) begin
    row_enable <= {4{link_enable}};
    spine_enable <= link_enable;
  end

  always @(posedge clk) begin
    table_reset <= ~rst_n;
    decoder_reset <= ~rst_n;
    valid_reset <= ~rst_n;
    merge_reset <= {2{~rst_n}};
  end

endmodule
