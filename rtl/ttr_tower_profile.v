// Tower profile and classification, stages 10 and 11.
// Stage 10 sums the energy of the hit cells with saturation and finds the lowest hit cell. Stage 11
// classifies the tower and forms the 20-bit result, which is the empty result when no cell is hit.
module ttr_tower_profile (
  input         clk,
  input         enable,
  input         test_enable,
  input  [47:0] cell_energy,
  input  [2:0]  cell_hit,
  input  [2:0]  cell_late,
  output [19:0] result
);

  wire gated_clk;

  ttr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // stage 10 energy over hit cells
  wire [17:0] energy_sum;

  assign energy_sum = {2'd0, cell_energy[15:0] & {16{cell_hit[0]}}}
                    + {2'd0, cell_energy[31:16] & {16{cell_hit[1]}}}
                    + {2'd0, cell_energy[47:32] & {16{cell_hit[2]}}};

  // start layer
  reg [1:0] start_layer;
  reg       start_late;

  always @* begin
    if (cell_hit[0]) begin
      start_layer = 2'd0;
      start_late = cell_late[0];
    end else if (cell_hit[1]) begin
      start_layer = 2'd1;
      start_late = cell_late[1];
    end else begin
      start_layer = 2'd2;
      start_late = cell_late[2];
    end
  end

  reg [15:0] energy_s10;
  reg [1:0]  start_layer_s10;
  reg        start_late_s10;
  reg        any_hit_s10;

  always @(posedge gated_clk) begin
    energy_s10 <= (|energy_sum[17:16]) ? 16'hffff : energy_sum[15:0];
    start_layer_s10 <= start_layer;
    start_late_s10 <= start_late;
    any_hit_s10 <= |cell_hit;
  end

  // stage 11 classification
  reg [1:0] tower_class;

  always @* begin
    if (start_late_s10) begin
      tower_class = 2'd1;
    end else if (start_layer_s10 != 2'd0) begin
      tower_class = 2'd2;
    end else begin
      tower_class = 2'd0;
    end
  end

  reg [19:0] result_s11;

  always @(posedge gated_clk) begin
    if (any_hit_s10) begin
      result_s11 <= {start_layer_s10, tower_class, energy_s10};
    end else begin
      result_s11 <= 20'h30000;
    end
  end

  assign result = result_s11;

endmodule
