// Second root of the walk segment runs. The run defines TTR_WALK_SEGMENTS for the design's sources and sets
// the testbench's WALK_SEGMENTS to the same count; this root prints the count that ttr_top, its table store,
// each of its eight tiles and the testbench elaborated with, for the run's check.
module ttr_walk_segments;
  initial $display("walk segments: ttr_top %0d, table store %0d, tiles %0d %0d %0d %0d %0d %0d %0d %0d, testbench %0d",
                   ttr_tb.dut.WALK_SEGMENTS, ttr_tb.dut.u_table_store.WALK_SEGMENTS,
                   ttr_tb.dut.u_tile0.WALK_SEGMENTS, ttr_tb.dut.u_tile1.WALK_SEGMENTS,
                   ttr_tb.dut.u_tile2.WALK_SEGMENTS, ttr_tb.dut.u_tile3.WALK_SEGMENTS,
                   ttr_tb.dut.u_tile4.WALK_SEGMENTS, ttr_tb.dut.u_tile5.WALK_SEGMENTS,
                   ttr_tb.dut.u_tile6.WALK_SEGMENTS, ttr_tb.dut.u_tile7.WALK_SEGMENTS,
                   ttr_tb.WALK_SEGMENTS);
endmodule
