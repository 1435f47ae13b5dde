{
  "top": "lewis_pcr",
  "files": [
    "build/eco/rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.88889,
      "target_ns": 0.88889
    },
    {
      "port": "reg_clk",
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
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lewis_pcr_tb",
    "files": [
      "build/eco/tb/lewis_pcr_tb.sv"
    ],
    "inc": [
      "build/eco/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=early_abort",
      "+test=backpressure",
      "+test=registers",
      "+test=errors",
      "+test=clustered",
      "+test=few_targets",
      "+test=reset_core",
      "+test=reset_register",
      "+test=reset_minimum",
      "+test=reset_random",
      "+test=reset_transfer"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lewis_pcr.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_registration_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
