{
  "top": "gansu_roc",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_cluster.sv",
    "rtl/sram_hist.sv",
    "rtl/link_rx.sv",
    "rtl/async_fifo.sv",
    "rtl/stripe_tracker.sv",
    "rtl/age_queue.sv",
    "rtl/edge_table.sv",
    "rtl/hit_dispatch.sv",
    "rtl/cluster_builder.sv",
    "rtl/boundary_merge.sv",
    "rtl/centroid_pileup.sv",
    "rtl/hist_bank.sv",
    "rtl/hist_engine.sv",
    "rtl/out_framer.sv",
    "rtl/spi_slave.sv",
    "rtl/reg_file.sv",
    "rtl/mbist_ctrl.sv",
    "rtl/gansu_core.sv",
    "rtl/gansu_roc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "rx_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "gansu_roc_tb",
    "files": [
      "tb/gansu_roc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload",
      "tests/cases/latency",
      "tests/cases/resets",
      "tests/cases/bist",
      "tests/cases/overflow",
      "tests/cases/edges",
      "tests/cases/clusters",
      "tests/cases/frames",
      "tests/cases/mix"
    ],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=resets",
      "+test=spi",
      "+test=bist",
      "+test=overflow",
      "+test=edges",
      "+test=clusters",
      "+test=frames",
      "+test=mix"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/gansu_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/gansu_roc/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_hits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
