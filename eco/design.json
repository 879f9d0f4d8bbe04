{
  "top": "iqeq",
  "files": [
    "build/eco2/src/rtl/*.sv"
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
      "build/eco2/src/tb/iqeq_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco2/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +cases=build/eco2/src/tests/cases",
      "+test=spacing +cases=build/eco2/src/tests/cases",
      "+test=random +cases=build/eco2/src/tests/cases",
      "+test=reset_core +cases=build/eco2/src/tests/cases",
      "+test=reset_fabric +cases=build/eco2/src/tests/cases",
      "+test=ahb_stream +cases=build/eco2/src/tests/cases",
      "+test=midsymbol +cases=build/eco2/src/tests/cases",
      "+test=extremes +cases=build/eco2/src/tests/cases",
      "+test=cdc_sweep +cases=build/eco2/src/tests/cases",
      "+test=cdc_sweep +hclk_phase_ps=1700 +cases=build/eco2/src/tests/cases",
      "+test=update_pairs +cases=build/eco2/src/tests/cases",
      "+test=update_stop +cases=build/eco2/src/tests/cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco2/src/model/iqeq_model.py",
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
