// Output merge register at stage 12: tile results when valid, else the empty result.
// Reset loads the empty result whatever the enable does, so the gates open on either.
module ttr_output_merge (
  input          clk,
  input          scan_en,
  input  [1:0]   reset,
  input          enable,
  input          valid,
  input  [159:0] tile_result,
  output [159:0] trig_data
);

  localparam [79:0] EMPTY = {4{20'h30000}};

  genvar half;
  generate
    for (half = 0; half < 2; half = half + 1) begin : g_half
      wire       merge_clk;
      reg [79:0] merge_s12;

      ttr_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable | reset[half]),
        .test_enable (scan_en),
        .gated_clk   (merge_clk)
      );

      always @(posedge merge_clk) begin
        if (reset[half]) begin
          merge_s12 <= EMPTY;
        end else if (valid) begin
          merge_s12 <= tile_result[80*half +: 80];
        end else begin
          merge_s12 <= EMPTY;
        end
      end

      assign trig_data[80*half +: 80] = merge_s12;
    end
  endgenerate

endmodule
