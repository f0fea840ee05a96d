// Second root of the walk segment runs: sets the design's WALK_SEGMENTS under the testbench, which
// instantiates ttr_top without parameters, and prints what both elaborated with, for the run's check.
module ttr_walk_segments;
  parameter int WALK_SEGMENTS = 16;

  defparam ttr_tb.dut.WALK_SEGMENTS = WALK_SEGMENTS;

  initial $display("walk segments: ttr_top %0d, testbench %0d", ttr_tb.dut.WALK_SEGMENTS, ttr_tb.WALK_SEGMENTS);
endmodule
