{
  "top": "mti_tile",
  "files": [
    "rtl/mti_clock_gate.v",
    "rtl/mti_tile_csa.v",
    "rtl/mti_tile_pp.v",
    "rtl/mti_tile_edge.v",
    "rtl/mti_tile_booth.v",
    "rtl/mti_tile_recode.v",
    "rtl/mti_tile_interp.v",
    "rtl/mti_tile_lattice.v",
    "rtl/mti_tile_align.v",
    "rtl/mti_tile_seed.v",
    "rtl/mti_tile_norm.v",
    "rtl/mti_tile_recip.v",
    "rtl/mti_tile_vertex.v",
    "rtl/mti_tile.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": null,
  "bench": {
    "top": "mti_tile_tb",
    "files": [
      "tb/mti_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=stream",
      "+test=gaps"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/mti_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/mti_tile.cfg.tcl",
    "sdc": [
      "constraints/mti_tile.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tests_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
