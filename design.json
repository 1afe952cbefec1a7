{
  "top": "mti_top",
  "files": [
    "rtl/mti_sync.v",
    "rtl/mti_ahb_core.v",
    "rtl/mti_ahb_slave.v",
    "rtl/mti_ahb.v",
    "rtl/mti_clock_gate.v",
    "rtl/mti_bcast.v",
    "rtl/mti_sram_256x64.v",
    "rtl/mti_cache.v",
    "rtl/mti_decoder.v",
    "rtl/mti_fetch.v",
    "rtl/mti_hit_tree.v",
    "rtl/mti_leaf_queue.v",
    "rtl/mti_ray_in.v",
    "rtl/mti_regfile_32x46.v",
    "rtl/mti_ray_store.v",
    "rtl/mti_reset_sync.v",
    "rtl/mti_result.v",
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
    "rtl/mti_tile.v",
    "rtl/mti_trav.v",
    "rtl/mti_top.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mti_tb",
    "files": [
      "tb/mti_tb_handshake_check.sv",
      "tb/mti_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mixed",
      "+test=backpressure",
      "+test=fetch",
      "+test=tmax",
      "+test=base",
      "+test=config",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=steps",
      "+test=slot"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/mti_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_32x46",
    "mti_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mti_top.cfg.tcl",
    "sdc": [
      "constraints/mti_top.sdc"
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
