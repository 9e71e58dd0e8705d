{
  "top": "txmac",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "txmac_tb",
    "files": [
      "tb/txmac_model.sv",
      "tb/txmac_traffic.sv",
      "tb/txmac_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=min_frames",
      "+test=spacing",
      "+test=skip_close",
      "+test=overflow",
      "+test=swap",
      "+test=core_reset",
      "+test=reset_sweep",
      "+test=ring",
      "+test=errors",
      "+test=open_after_abort",
      "+test=counter_read_busy"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/txmac_model.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/txmac_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
