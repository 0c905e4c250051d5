{
  "top": "mce_cluster",
  "files": [
    "rtl/mce_pkg.sv",
    "rtl/mce_sram_256x64.sv",
    "rtl/mce_sram_256x128.sv",
    "rtl/mce_clock_gate.sv",
    "rtl/mce_sync.sv",
    "rtl/mce_price_tree.sv",
    "rtl/mce_core_book.sv",
    "rtl/mce_core_cmdq.sv",
    "rtl/mce_core_hash.sv",
    "rtl/mce_core_match.sv",
    "rtl/mce_core_regs.sv",
    "rtl/mce_core_report.sv",
    "rtl/mce_core_store.sv",
    "rtl/mce_core.sv",
    "rtl/mce_top_book_merge.sv",
    "rtl/mce_top_control.sv",
    "rtl/mce_top_dispatch.sv",
    "rtl/mce_top_egress.sv",
    "rtl/mce_top_fifo.sv",
    "rtl/mce_top_ingress.sv",
    "rtl/mce_top_pair_merge.sv",
    "rtl/mce_top_report_arbiter.sv",
    "rtl/mce_top_reset.sv",
    "rtl/mce_top_spine_hop.sv",
    "rtl/mce_top_station.sv",
    "rtl/mce_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    },
    {
      "port": "mgmt_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mce_cluster_tb",
    "files": [
      "tb/mce_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/cluster_*"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random",
      "+test=random +seed=2",
      "+test=remap",
      "+test=lanes",
      "+test=lanes +seed=2",
      "+test=publisher",
      "+test=reset",
      "+test=reset_access",
      "+test=mgmt_reset",
      "+test=workload",
      "+test=workload_random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mce_model.py",
  "macros": [
    "mce_core",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mce_cluster_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cluster_orders_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}