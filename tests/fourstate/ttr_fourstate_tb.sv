// Reset testbench of ttr_top, from an unknown start through a one-cycle reset and traffic before ready
`timescale 1ns/1ps
module ttr_fourstate_tb;

  import ttr_fourstate_pkg::*;

  localparam [19:0]  EMPTY_TOWER = 20'h30000;
  localparam [159:0] EMPTY = {8{EMPTY_TOWER}};
  localparam POWER_UP_CYCLES = 4;
  localparam ORBITS = 6;
  localparam DRAWERS_PER_ORBIT = 30;

  logic         clk;
  logic         rst_n;
  logic         link_enable;
  logic         link_gap;
  logic [959:0] link_data;
  logic         scan_en;
  logic [39:0]  scan_in;
  wire  [159:0] trig_data;
  wire  [39:0]  scan_out;

  ttr_top u_top (
    .clk         (clk),
    .rst_n       (rst_n),
    .link_enable (link_enable),
    .link_gap    (link_gap),
    .link_data   (link_data),
    .trig_data   (trig_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Packets
  function automatic logic [15:0] crc16(logic [271:0] bits);
    logic [15:0] crc = 16'hFFFF;

    for (int i = 271; i >= 0; i--) begin
      logic feedback = crc[15] ^ bits[i];
      crc = {crc[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return crc;
  endfunction

  function automatic logic [959:0] packet(logic [3:0] opcode, logic [1:0] table_index, logic [4:0] drawer,
                                          logic [255:0] payload);
    logic [271:0] body = {opcode, 2'b00, table_index, 3'b000, drawer, payload};
    return {672'd0, crc16(body), body};
  endfunction

  function automatic logic [255:0] random_row();
    logic [255:0] row;

    for (int i = 0; i < 8; i++) row[32*i +: 32] = $urandom;
    return row;
  endfunction

  function automatic logic [959:0] random_word();
    logic [959:0] word;

    for (int i = 0; i < 30; i++) word[32*i +: 32] = $urandom;
    return word;
  endfunction

  // Port cycles
  // Inputs change at the falling edge, and cycle n is the one that rising
  // edge n samples. A disabled cycle drives X on the link, which must be
  // ignored.
  int edges = 0;
  int reset_cycle = -1;
  int data_words = 0;
  int gap_words = 0;
  int disabled_cycles = 0;

  always @(posedge clk) edges++;

  task automatic drive(logic enable, logic gap, logic [959:0] data);
    @(negedge clk);
    link_enable = enable;
    link_gap = enable ? gap : 1'bx;
    link_data = enable ? data : 'x;
    if (!enable) disabled_cycles++;
    else if (gap) gap_words++;
    else data_words++;
  endtask

  task automatic disabled(int count);
    repeat (count) drive(1'b0, 1'bx, 'x);
  endtask

  task automatic data_run(int count);
    for (int i = 0; i < count; i++) begin
      drive(1'b1, 1'b0, random_word());
      if (i % 24 == 23) disabled(4);
    end
  endtask

  // One gap of packets that never completes an update, so ready stays clear
  task automatic gap(int orbit);
    drive(1'b1, 1'b1, '0);
    drive(1'b1, 1'b1, packet(4'd1, 2'(orbit), 5'(orbit * 3), random_row()));
    disabled(1);
    drive(1'b1, 1'b1, random_word());
    drive(1'b1, 1'b1, packet(4'd2, 2'd0, 5'd0, random_row()));
    drive(1'b1, 1'b1, packet(4'd3, 2'd0, 5'd0, 256'd0));
    if (orbit % 2) drive(1'b1, 1'b1, packet(4'd1, 2'd2, 5'd27, random_row()));
    drive(1'b1, 1'b1, '0);
    disabled(orbit % 3);
  endtask

  // Output monitor
  // Outputs are read at the falling edge before rising edge n, so they show
  // cycle n.
  int empty_checked = 0;
  int empty_wrong = 0;
  int unknown_cycles = 0;
  int first_wrong = -1;
  logic [159:0] first_value;
  logic [159:0] reset_value;
  int scan_wrong = 0;
  int scan_checked = 0;

  always @(negedge clk) begin
    int now;

    now = edges + 1;
    scan_checked++;
    if (scan_out !== 40'd0) scan_wrong++;
    if (reset_cycle >= 0 && now >= reset_cycle + 2) begin
      empty_checked++;
      if (now == reset_cycle + 2) reset_value = trig_data;
      if (trig_data !== EMPTY) begin
        empty_wrong++;
        if ($isunknown(trig_data)) unknown_cycles++;
        if (first_wrong < 0) begin
          first_wrong = now - reset_cycle;
          first_value = trig_data;
        end
      end
    end
  end

  initial begin
    int failures;
    int expected_watches;

    // Power-up from an unknown state, then the shortest reset
    scan_en = 1'b0;
    scan_in = 'x;
    rst_n = 1'b1;
    disabled(POWER_UP_CYCLES);
    drive(1'b0, 1'bx, 'x);
    rst_n = 1'b0;
    reset_cycle = edges + 1;
    drive(1'b0, 1'bx, 'x);
    rst_n = 1'b1;

    // Traffic while not ready
    disabled(12);
    for (int orbit = 0; orbit < ORBITS; orbit++) begin
      data_run(DRAWERS_PER_ORBIT);
      gap(orbit);
    end
    data_run(DRAWERS_PER_ORBIT);
    disabled(14);
    @(negedge clk);

    failures = 0;
    if (reset_value === EMPTY) begin
      $display("PASS reset result: trig_data is the empty result on all 8 towers in cycle r0+2");
    end else begin
      $display("FAIL reset result: trig_data in cycle r0+2 is %h, not the empty result on all 8 towers", reset_value);
      failures++;
    end
    if (empty_wrong == 0) begin
      $display("PASS not ready: trig_data known and empty in all %0d cycles from r0+2 (%0d data words, %0d gap words, %0d disabled cycles)",
               empty_checked, data_words, gap_words, disabled_cycles);
    end else begin
      $display("FAIL not ready: trig_data not the empty result in %0d of %0d cycles, %0d of them unknown, first in r0+%0d (%h)",
               empty_wrong, empty_checked, unknown_cycles, first_wrong, first_value);
      failures++;
    end
    if (scan_wrong == 0) begin
      $display("PASS scan_out: 0 with scan_en low in all %0d cycles from power-up", scan_checked);
    end else begin
      $display("FAIL scan_out: not 0 with scan_en low in %0d of %0d cycles", scan_wrong, scan_checked);
      failures++;
    end

    // Watched control registers, present in the RTL run only
    if ($value$plusargs("watches=%d", expected_watches) && watches.size() != expected_watches) begin
      $display("FAIL register watches: %0d bound, %0d expected", watches.size(), expected_watches);
      failures++;
    end
    foreach (watches[i]) begin
      if (watches[i].checked == 0) begin
        $display("FAIL register %s: its reset was never seen", watches[i].name);
        failures++;
      end else if (watches[i].unknown > 0) begin
        $display("FAIL register %s: unknown in %0d of %0d cycles after its reset", watches[i].name,
                 watches[i].unknown, watches[i].checked);
        failures++;
      end else begin
        $display("PASS register %s: known in all %0d cycles after its reset", watches[i].name, watches[i].checked);
      end
    end

    if (failures == 0) begin
      $display("PASS reset testbench: %0d checks", 3 + watches.size());
      $finish;
    end else begin
      $display("FAIL reset testbench: %0d failures", failures);
      $fatal(1, "reset testbench failed");
    end
  end

endmodule
