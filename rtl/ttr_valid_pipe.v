// Valid bit of each word, stages 1 to 11.
// A data word is valid when the block is ready or becomes ready at this word's flip, and a gap word
// never is.
// The bit then moves with the tile stages, so stage 11 marks the result that the merge may pass.
module ttr_valid_pipe (
  input  clk,
  input  reset,
  input  link_enable,
  input  link_gap,
  input  ready,
  input  flip,
  input  enable,
  output valid
);

  reg [11:1] valid_stage;

  always @(posedge clk) begin
    if (reset) begin
      valid_stage[1] <= 1'b0;
    end else if (link_enable) begin
      valid_stage[1] <= ~link_gap & (ready | flip);
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      valid_stage[11:2] <= 10'd0;
    end else if (enable) begin
      valid_stage[11:2] <= valid_stage[10:1];
    end
  end

  assign valid = valid_stage[11];

endmodule
