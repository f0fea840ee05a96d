// Walk multiply and time correction of one reading, over stages 7 and 8.
// Stage 7 multiplies the signed slope by the amplitude offset and keeps the product divided by 256,
// floored. Stage 8 adds the intercept to get the walk, takes walk and cell offset from the TDC time in
// 13 bits, which cannot overflow, and clamps the result to signed 10 bits.
module ttr_walk_correct (
  input         clk,
  input         enable,
  input         test_enable,
  input  [7:0]  time_count,
  input  [7:0]  slope,
  input  [7:0]  intercept,
  input  [11:0] distance,
  input  [7:0]  cell_offset,
  output [9:0]  corrected_time
);

  wire gated_clk;

  ttr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // time waits for the walk
  reg [7:0] time_s5;
  reg [7:0] time_s6;
  reg [7:0] time_s7;

  always @(posedge gated_clk) begin
    time_s5 <= time_count;
    time_s6 <= time_s5;
    time_s7 <= time_s6;
  end

  // stage 7 slope times offset
  wire signed [7:0]  slope_value;
  wire signed [12:0] distance_value;
  wire signed [20:0] product;

  assign slope_value = slope;
  assign distance_value = {1'b0, distance};
  assign product = slope_value * distance_value;

  reg [11:0] product_s7;
  reg [7:0]  intercept_s7;

  always @(posedge gated_clk) begin
    product_s7 <= product[19:8];
    intercept_s7 <= intercept;
  end

  // stage 8 correction and clamp
  wire [12:0] walk;
  wire [12:0] raw_time;
  wire        in_range;

  assign walk = {5'd0, intercept_s7} + {product_s7[11], product_s7};
  assign raw_time = {5'd0, time_s7} - walk - {{5{cell_offset[7]}}, cell_offset};
  assign in_range = (raw_time[12:9] == 4'b0000) | (raw_time[12:9] == 4'b1111);

  reg [9:0] time_s8;

  always @(posedge gated_clk) begin
    if (in_range) begin
      time_s8 <= raw_time[9:0];
    end else begin
      time_s8 <= {raw_time[12], {9{~raw_time[12]}}};
    end
  end

  assign corrected_time = time_s8;

endmodule
