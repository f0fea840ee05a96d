// Cell combine of one depth cell at stage 9.
// The two sides' corrected times are averaged (floored) and the drawer offset taken off, the two energies
// are summed with saturation, and the threshold and window compares are made in the same stage. The
// energy compare uses the unsaturated 17-bit sum, which gives the same answer for any 16-bit threshold.
module ttr_cell_combine (
  input         clk,
  input         enable,
  input         test_enable,
  input  [9:0]  time_side0,
  input  [9:0]  time_side1,
  input  [15:0] energy_side0,
  input  [15:0] energy_side1,
  input  [7:0]  drawer_offset,
  input  [7:0]  window_low,
  input  [7:0]  window_high,
  input  [15:0] threshold,
  output [15:0] cell_energy,
  output        hit,
  output        late
);

  wire gated_clk;

  ttr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // average time
  wire [10:0]        time_sum;
  wire signed [10:0] cell_time;

  assign time_sum = {time_side0[9], time_side0} + {time_side1[9], time_side1};
  assign cell_time = {time_sum[10], time_sum[10:1]} - {{3{drawer_offset[7]}}, drawer_offset};

  // energy sum
  wire [16:0] energy_sum;

  assign energy_sum = {1'b0, energy_side0} + {1'b0, energy_side1};

  // compares
  wire signed [10:0] low_edge;
  wire signed [10:0] high_edge;
  wire               above_threshold;
  wire               in_window;
  wire               after_window;

  assign low_edge = {{3{window_low[7]}}, window_low};
  assign high_edge = {{3{window_high[7]}}, window_high};
  assign above_threshold = energy_sum >= {1'b0, threshold};
  assign in_window = cell_time >= low_edge;
  assign after_window = cell_time > high_edge;

  reg [15:0] energy_s9;
  reg        hit_s9;
  reg        late_s9;

  always @(posedge gated_clk) begin
    energy_s9 <= energy_sum[16] ? 16'hffff : energy_sum[15:0];
    hit_s9 <= above_threshold & in_window;
    late_s9 <= after_window;
  end

  assign cell_energy = energy_s9;
  assign hit = hit_s9;
  assign late = late_s9;

endmodule
