{
  "top": "ttr_tile",
  "files": [
    "rtl/ttr_clock_gate.v",
    "rtl/ttr_gain_multiply.v",
    "rtl/ttr_walk_select.v",
    "rtl/ttr_walk_correct.v",
    "rtl/ttr_cell_combine.v",
    "rtl/ttr_tower_profile.v",
    "rtl/ttr_tile.v"
  ],
  "inc": ["rtl"],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.891,
      "target_ns": 0.891
    }
  ],
  "reset": null,
  "bench": {
    "top": "ttr_tb",
    "files": [
      "rtl/ttr_sram.v",
      "rtl/ttr_enable_reset.v",
      "rtl/ttr_feeder.v",
      "rtl/ttr_packet_crc.v",
      "rtl/ttr_packet_decoder.v",
      "rtl/ttr_table_store.v",
      "rtl/ttr_valid_pipe.v",
      "rtl/ttr_output_merge.v",
      "rtl/ttr_top.v",
      "model/ttr_model.sv",
      "tb/ttr_link_if.sv",
      "tb/ttr_bench_pkg.sv",
      "tb/ttr_tb.sv"
    ],
    "inc": ["rtl"],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=packets",
      "+test=reset",
      "+test=gaps",
      "+test=edges"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/ttr_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile.mk",
    "sdc": [
      "constraints/ttr_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_towers_per_crossing",
    "claimed": 192
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
