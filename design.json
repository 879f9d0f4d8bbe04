{
  "top": "iqeq",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "iqeq_tb",
    "files": [
      "tb/iqeq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=spacing",
      "+test=random",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=ahb_stream",
      "+test=midsymbol",
      "+test=extremes",
      "+test=cdc_sweep",
      "+test=cdc_sweep +hclk_phase_ps=1700",
      "+test=update_pairs",
      "+test=update_stop"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/iqeq_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x256",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/iqeq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pairs_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
