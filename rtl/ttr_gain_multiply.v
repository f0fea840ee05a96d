// Gain multiply of one reading, over stages 5 to 8.
// The Q5.5 gain is split into halves. Stage 5 forms the amplitude times each half, and the low product
// takes the rounding constant and drops its five fraction bits there. Stage 6 adds the two rows and
// saturates to 16 bits, and the energy then waits two stages for the cell combine.
module ttr_gain_multiply (
  input         clk,
  input         enable,
  input         test_enable,
  input  [11:0] amplitude,
  input  [9:0]  gain,
  output [15:0] energy
);

  wire gated_clk;

  ttr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // stage 5 partial products
  wire [16:0] low_product;
  wire [16:0] low_rounded;
  wire [16:0] high_product;

  assign low_product = amplitude * gain[4:0];
  assign low_rounded = low_product + 17'd16;
  assign high_product = amplitude * gain[9:5];

  reg [11:0] low_s5;
  reg [16:0] high_s5;

  always @(posedge gated_clk) begin
    low_s5 <= low_rounded[16:5];
    high_s5 <= high_product;
  end

  // stage 6 final add and saturate
  wire [16:0] energy_sum;

  assign energy_sum = high_s5 + {5'd0, low_s5};

  reg [15:0] energy_s6;
  reg [15:0] energy_s7;
  reg [15:0] energy_s8;

  always @(posedge gated_clk) begin
    energy_s6 <= energy_sum[16] ? 16'hffff : energy_sum[15:0];
    energy_s7 <= energy_s6;
    energy_s8 <= energy_s7;
  end

  assign energy = energy_s8;

endmodule
