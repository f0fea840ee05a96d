`include "ttr_segments.vh"

// Table addressing, breakpoint banks and the copies of table data for the tile rows.
// The drawer counter and the bank bit form the SRAM address at stage 1, and a gap word addresses its
// own drawer in the shadow bank instead. The bank bit of each read follows it to stage 2 and picks the
// breakpoint bank that stage 3 copies with that drawer's rows. Row k feeds tiles k and k+4 with its
// gains and offsets at stage 3, its walk row at stage 4 and its drawer word at stage 7, each one stage
// before the tile stage that uses it.
module ttr_table_store (
  input                                         clk,
  input                                         scan_en,
  input                                         reset,
  input                                         link_enable,
  input                                         link_gap,
  input      [4:0]                              link_drawer,
  input                                         enable,
  input      [3:0]                              row_enable,
  input                                         active_bank,
  input                                         flip,
  input      [1:0]                              break_write,
  input      [12*(`TTR_WALK_SEGMENTS-1)-1:0]    break_payload,
  output reg [5:0]                              table_address,
  input      [239:0]                            gain_a_data,
  input      [239:0]                            gain_b_data,
  input      [231:0]                            cal_data,
  input      [16*`TTR_WALK_SEGMENTS-1:0]        walk_data,
  output     [479:0]                            tile_gain,
  output     [191:0]                            tile_offset,
  output     [4*12*(`TTR_WALK_SEGMENTS-1)-1:0]  row_break,
  output     [4*16*`TTR_WALK_SEGMENTS-1:0]      row_walk,
  output     [159:0]                            row_drawer
);

  // S, which every module of both levels takes from the same define
  localparam WALK_SEGMENTS = `TTR_WALK_SEGMENTS;

  localparam BREAK_BITS = 12 * (WALK_SEGMENTS - 1);
  localparam WALK_BITS = 16 * WALK_SEGMENTS;

  // drawer counter
  reg  [4:0] drawer_count;
  wire [4:0] next_count;

  assign next_count = (drawer_count == 5'd23) ? 5'd0 : drawer_count + 5'd1;

  always @(posedge clk) begin
    if (reset) begin
      drawer_count <= 5'd0;
    end else if (link_enable) begin
      drawer_count <= link_gap ? 5'd0 : next_count;
    end
  end

  // stage 1 address
  always @(posedge clk) begin
    if (link_enable) begin
      if (link_gap) begin
        table_address <= {~active_bank, link_drawer};
      end else begin
        table_address <= {active_bank ^ flip, drawer_count};
      end
    end
  end

  // stage 2 bank of the read
  reg read_bank_s2;

  always @(posedge clk) begin
    if (enable) begin
      read_bank_s2 <= table_address[5];
    end
  end

  // breakpoint banks
  wire [1:0] break_clk;
  reg  [BREAK_BITS-1:0] break_bank0;
  reg  [BREAK_BITS-1:0] break_bank1;

  ttr_clock_gate u_gate_break0 (
    .clk         (clk),
    .enable      (break_write[0]),
    .test_enable (scan_en),
    .gated_clk   (break_clk[0])
  );

  ttr_clock_gate u_gate_break1 (
    .clk         (clk),
    .enable      (break_write[1]),
    .test_enable (scan_en),
    .gated_clk   (break_clk[1])
  );

  always @(posedge break_clk[0]) begin
    break_bank0 <= break_payload;
  end

  always @(posedge break_clk[1]) begin
    break_bank1 <= break_payload;
  end

  // breakpoint reloads
  // A row copy of the breakpoints changes only when the bank that it reads moves or a bank is written,
  // so the row gates open only then. A write marks the copies stale until the next enabled edge, and
  // reset does too.
  reg  break_held_bank;
  reg  break_stale;
  wire break_reload;

  assign break_reload = break_stale | (read_bank_s2 ^ break_held_bank);

  always @(posedge clk) begin
    if (reset) begin
      break_stale <= 1'b1;
    end else if (|break_write) begin
      break_stale <= 1'b1;
    end else if (enable) begin
      break_stale <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (enable) begin
      break_held_bank <= read_bank_s2;
    end
  end

  // shared walk and drawer pipe in the spine
  wire walk_clk;
  wire drawer_clk;

  ttr_clock_gate u_gate_walk (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (walk_clk)
  );

  ttr_clock_gate u_gate_drawer (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (drawer_clk)
  );

  reg [WALK_BITS-1:0] walk_s3;
  reg [39:0]          drawer_s3;
  reg [39:0]          drawer_s4;
  reg [39:0]          drawer_s5;
  reg [39:0]          drawer_s6;

  always @(posedge walk_clk) begin
    walk_s3 <= walk_data;
  end

  always @(posedge drawer_clk) begin
    drawer_s3 <= cal_data[231:192];
    drawer_s4 <= drawer_s3;
    drawer_s5 <= drawer_s4;
    drawer_s6 <= drawer_s5;
  end

  // row copies
  genvar row;
  generate
    for (row = 0; row < 4; row = row + 1) begin : g_row
      wire table_clk;
      wire break_row_clk;
      wire walk_row_clk;

      ttr_clock_gate u_gate_table (
        .clk         (clk),
        .enable      (row_enable[row]),
        .test_enable (scan_en),
        .gated_clk   (table_clk)
      );

      ttr_clock_gate u_gate_break (
        .clk         (clk),
        .enable      (row_enable[row] & break_reload),
        .test_enable (scan_en),
        .gated_clk   (break_row_clk)
      );

      ttr_clock_gate u_gate_walk (
        .clk         (clk),
        .enable      (row_enable[row]),
        .test_enable (scan_en),
        .gated_clk   (walk_row_clk)
      );

      reg [59:0]          gain_west_s3;
      reg [59:0]          gain_east_s3;
      reg [23:0]          offset_west_s3;
      reg [23:0]          offset_east_s3;
      reg [39:0]          drawer_s7;
      reg [BREAK_BITS-1:0] break_s3;
      reg [WALK_BITS-1:0] walk_s4;

      always @(posedge table_clk) begin
        gain_west_s3 <= gain_a_data[60*row +: 60];
        gain_east_s3 <= gain_b_data[60*row +: 60];
        offset_west_s3 <= cal_data[24*row +: 24];
        offset_east_s3 <= cal_data[24*(row+4) +: 24];
        drawer_s7 <= drawer_s6;
      end

      always @(posedge break_row_clk) begin
        break_s3 <= read_bank_s2 ? break_bank1 : break_bank0;
      end

      always @(posedge walk_row_clk) begin
        walk_s4 <= walk_s3;
      end

      assign tile_gain[60*row +: 60] = gain_west_s3;
      assign tile_gain[60*(row+4) +: 60] = gain_east_s3;
      assign tile_offset[24*row +: 24] = offset_west_s3;
      assign tile_offset[24*(row+4) +: 24] = offset_east_s3;
      assign row_break[BREAK_BITS*row +: BREAK_BITS] = break_s3;
      assign row_walk[WALK_BITS*row +: WALK_BITS] = walk_s4;
      assign row_drawer[40*row +: 40] = drawer_s7;
    end
  endgenerate

endmodule
