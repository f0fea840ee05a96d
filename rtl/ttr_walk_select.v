`include "ttr_segments.vh"

// Walk segment select of one reading, over stages 5 and 6.
// Stage 5 compares the amplitude with every breakpoint. Stage 6 takes the highest segment whose
// breakpoint the amplitude reaches (segment 0 always qualifies), muxes out its slope, intercept and
// breakpoint, and forms the amplitude offset from that breakpoint. Breakpoints that do not ascend
// still give the highest qualifying segment, so the offset never goes negative.
module ttr_walk_select (
  input                                   clk,
  input                                   enable,
  input                                   test_enable,
  input  [11:0]                           amplitude,
  input  [12*(`TTR_WALK_SEGMENTS-1)-1:0]  breakpoints,
  input  [12*(`TTR_WALK_SEGMENTS-1)-1:0]  breakpoints_s5,
  input  [16*`TTR_WALK_SEGMENTS-1:0]      walk_row_s5,
  output [7:0]                            slope,
  output [7:0]                            intercept,
  output [11:0]                           distance
);

  // S, which every module of both levels takes from the same define
  localparam WALK_SEGMENTS = `TTR_WALK_SEGMENTS;

  wire gated_clk;

  ttr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // stage 5 breakpoint compares
  wire [WALK_SEGMENTS-1:1] reached;

  genvar segment;
  generate
    for (segment = 1; segment < WALK_SEGMENTS; segment = segment + 1) begin : g_compare
      assign reached[segment] = amplitude >= breakpoints[12*(segment-1) +: 12];
    end
  endgenerate

  reg [WALK_SEGMENTS-1:1] reached_s5;
  reg [11:0]              amplitude_s5;

  always @(posedge gated_clk) begin
    reached_s5 <= reached;
    amplitude_s5 <= amplitude;
  end

  // stage 6 highest segment
  wire [WALK_SEGMENTS-1:0] chosen;

  generate
    for (segment = 0; segment < WALK_SEGMENTS - 1; segment = segment + 1) begin : g_priority
      if (segment == 0) begin : g_first
        assign chosen[segment] = ~|reached_s5;
      end else begin : g_middle
        assign chosen[segment] = reached_s5[segment] & ~|reached_s5[WALK_SEGMENTS-1:segment+1];
      end
    end
  endgenerate

  assign chosen[WALK_SEGMENTS-1] = reached_s5[WALK_SEGMENTS-1];

  // segment mux
  reg [7:0]  chosen_slope;
  reg [7:0]  chosen_intercept;
  reg [11:0] chosen_breakpoint;
  integer    index;

  always @* begin
    chosen_slope = walk_row_s5[15:8] & {8{chosen[0]}};
    chosen_intercept = walk_row_s5[7:0] & {8{chosen[0]}};
    chosen_breakpoint = 12'd0;
    for (index = 1; index < WALK_SEGMENTS; index = index + 1) begin
      chosen_slope = chosen_slope | (walk_row_s5[16*index+8 +: 8] & {8{chosen[index]}});
      chosen_intercept = chosen_intercept | (walk_row_s5[16*index +: 8] & {8{chosen[index]}});
      chosen_breakpoint = chosen_breakpoint | (breakpoints_s5[12*(index-1) +: 12] & {12{chosen[index]}});
    end
  end

  reg [7:0]  slope_s6;
  reg [7:0]  intercept_s6;
  reg [11:0] distance_s6;

  always @(posedge gated_clk) begin
    slope_s6 <= chosen_slope;
    intercept_s6 <= chosen_intercept;
    distance_s6 <= amplitude_s5 - chosen_breakpoint;
  end

  assign slope = slope_s6;
  assign intercept = intercept_s6;
  assign distance = distance_s6;

endmodule
