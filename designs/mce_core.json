{
  "top": "mce_core",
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
    "rtl/mce_core.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "mce_core_tb",
    "files": [
      "tb/mce_core_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/core_*"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1,2,3",
      "+test=reset",
      "+test=full",
      "+test=levels",
      "+test=hash",
      "+test=books",
      "+test=credits",
      "+test=workload",
      "+test=modify",
      "+test=same_side",
      "+test=regress +seed=level_write,level_random,modify_deep,same_behind,rev_insert_answer,rev_drain,rev_split_record,behind_books,behind_full,behind_deep,behind_reject,modify_deep7,modify_deep160,modify_deep224,modify_deep248,timed_behind,timed_modify,tall_fill,tall_rest,tall_better,empty_run,tall_mixed,split_find,same_book"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mce_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mce_core_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_core_cycles_per_order",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}