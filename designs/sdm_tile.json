{
  "top": "sdm_tile",
  "files": [
    "rtl/sdm_clock_gate.v",
    "rtl/sdm_square.v",
    "rtl/sdm_csa.v",
    "rtl/sdm_weighted_term.v",
    "rtl/sdm_distance.v",
    "rtl/sdm_assembly.v",
    "rtl/sdm_min_node.v",
    "rtl/sdm_min_tree.v",
    "rtl/sdm_min_network.v",
    "rtl/sdm_llr.v",
    "rtl/sdm_tile.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.9275,
      "target_ns": 0.9275
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gondola_sdm_tb",
    "files": [
      "rtl/sdm_sync.v",
      "rtl/sdm_reset_sync.v",
      "rtl/sdm_cand_ram.v",
      "rtl/sdm_noise_ram.v",
      "rtl/sdm_lane.v",
      "rtl/sdm_noise_feed.v",
      "rtl/sdm_east.v",
      "rtl/sdm_table_port.v",
      "rtl/sdm_ahb_slave.v",
      "rtl/gondola_sdm.v",
      "tb/gondola_sdm_tb.sv"
    ],
    "inc": [
      "tb",
      "rtl"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random_tables +seed=1",
      "+test=random_tables +seed=2",
      "+test=edges",
      "+test=gaps",
      "+test=registers",
      "+test=run_change",
      "+test=noise_guard",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=test_mode"
    ],
    "instance": "dut.u_tile_0"
  },
  "spec": "doc/specification.rst",
  "model": "model/sdm_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/sdm_tile/settings.mk",
    "sdc": [
      "constraints/sdm_tile/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbols_per_cycle",
    "claimed": 8.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
