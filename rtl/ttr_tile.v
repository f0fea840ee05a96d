`include "ttr_segments.vh"

// One tower of the drawer, from its six readings to its 20-bit result (stages 2 to 11).
// Every register advances when pipe_enable is high and holds otherwise, and none has a reset, because the
// top tracks which results are valid. Table fields arrive one stage before the stage that uses them, so
// the tile carries only the tower and its own cell offsets. Cell c combines readings 2c and 2c+1.
module ttr_tile (
  input                                   clk,
  input                                   pipe_enable,
  input  [119:0]                          tower_data,
  input  [59:0]                           gain_data,
  input  [23:0]                           offset_data,
  input  [63:0]                           drawer_data,
  input  [255:0]                          walk_data,
  input  [12*(`TTR_WALK_SEGMENTS-1)-1:0]  walk_break,
  output [19:0]                           result_data,
  input                                   scan_en,
  input  [3:0]                            scan_in,
  output [3:0]                            scan_out
);

  // S, which every module of both levels takes from the same define
  localparam WALK_SEGMENTS = `TTR_WALK_SEGMENTS;

  localparam BREAK_BITS = 12 * (WALK_SEGMENTS - 1);
  localparam WALK_BITS = 16 * WALK_SEGMENTS;

  // chains are stitched in the layout
  assign scan_out = 4'd0;

  // input register groups
  wire tower_s2_clk;
  wire tower_s3_clk;
  wire input_s4_clk;
  wire break_s4_clk;
  wire break_s5_clk;
  wire walk_s5_clk;
  wire carry_clk;

  ttr_clock_gate u_gate_tower_s2 (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (tower_s2_clk)
  );

  ttr_clock_gate u_gate_tower_s3 (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (tower_s3_clk)
  );

  ttr_clock_gate u_gate_input_s4 (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (input_s4_clk)
  );

  ttr_clock_gate u_gate_break_s4 (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (break_s4_clk)
  );

  ttr_clock_gate u_gate_break_s5 (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (break_s5_clk)
  );

  ttr_clock_gate u_gate_walk_s5 (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (walk_s5_clk)
  );

  ttr_clock_gate u_gate_carry (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  // tower stages 2 to 4
  reg [119:0] tower_s2;
  reg [119:0] tower_s3;
  reg [119:0] tower_s4;

  always @(posedge tower_s2_clk) begin
    tower_s2 <= tower_data;
  end

  always @(posedge tower_s3_clk) begin
    tower_s3 <= tower_s2;
  end

  // stage 4 table fields
  reg [59:0]            gain_s4;
  reg [23:0]            offset_s4;
  reg [BREAK_BITS-1:0]  break_s4;

  always @(posedge input_s4_clk) begin
    tower_s4 <= tower_s3;
    gain_s4 <= gain_data;
    offset_s4 <= offset_data;
  end

  always @(posedge break_s4_clk) begin
    break_s4 <= walk_break;
  end

  // stage 5 walk curve and breakpoints
  reg [BREAK_BITS-1:0]  break_s5;
  reg [WALK_BITS-1:0]   walk_s5;

  always @(posedge break_s5_clk) begin
    break_s5 <= break_s4;
  end

  always @(posedge walk_s5_clk) begin
    walk_s5 <= walk_data[WALK_BITS-1:0];
  end

  // cell offsets wait for stage 8, drawer word for stage 9
  reg [23:0] offset_s5;
  reg [23:0] offset_s6;
  reg [23:0] offset_s7;
  reg [39:0] drawer_s8;

  always @(posedge carry_clk) begin
    offset_s5 <= offset_s4;
    offset_s6 <= offset_s5;
    offset_s7 <= offset_s6;
    drawer_s8 <= drawer_data[39:0];
  end

  // readings
  wire [95:0] reading_energy;
  wire [59:0] reading_time;

  genvar reading;
  generate
    for (reading = 0; reading < 6; reading = reading + 1) begin : g_reading
      wire [7:0]  slope;
      wire [7:0]  intercept;
      wire [11:0] distance;

      ttr_gain_multiply u_gain (
        .clk         (clk),
        .enable      (pipe_enable),
        .test_enable (scan_en),
        .amplitude   (tower_s4[20*reading +: 12]),
        .gain        (gain_s4[10*reading +: 10]),
        .energy      (reading_energy[16*reading +: 16])
      );

      ttr_walk_select u_select (
        .clk            (clk),
        .enable         (pipe_enable),
        .test_enable    (scan_en),
        .amplitude      (tower_s4[20*reading +: 12]),
        .breakpoints    (break_s4),
        .breakpoints_s5 (break_s5),
        .walk_row_s5    (walk_s5),
        .slope          (slope),
        .intercept      (intercept),
        .distance       (distance)
      );

      ttr_walk_correct u_correct (
        .clk            (clk),
        .enable         (pipe_enable),
        .test_enable    (scan_en),
        .time_count     (tower_s4[20*reading+12 +: 8]),
        .slope          (slope),
        .intercept      (intercept),
        .distance       (distance),
        .cell_offset    (offset_s7[8*(reading/2) +: 8]),
        .corrected_time (reading_time[10*reading +: 10])
      );
    end
  endgenerate

  // cells
  wire [47:0] cell_energy;
  wire [2:0]  cell_hit;
  wire [2:0]  cell_late;

  genvar depth;
  generate
    for (depth = 0; depth < 3; depth = depth + 1) begin : g_cell
      ttr_cell_combine u_combine (
        .clk           (clk),
        .enable        (pipe_enable),
        .test_enable   (scan_en),
        .time_side0    (reading_time[20*depth +: 10]),
        .time_side1    (reading_time[20*depth+10 +: 10]),
        .energy_side0  (reading_energy[32*depth +: 16]),
        .energy_side1  (reading_energy[32*depth+16 +: 16]),
        .drawer_offset (drawer_s8[7:0]),
        .window_low    (drawer_s8[15:8]),
        .window_high   (drawer_s8[23:16]),
        .threshold     (drawer_s8[39:24]),
        .cell_energy   (cell_energy[16*depth +: 16]),
        .hit           (cell_hit[depth]),
        .late          (cell_late[depth])
      );
    end
  endgenerate

  // tower result
  ttr_tower_profile u_profile (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (scan_en),
    .cell_energy (cell_energy),
    .cell_hit    (cell_hit),
    .cell_late   (cell_late),
    .result      (result_data)
  );

endmodule
