{
  "top": "lzc_top",
  "files": [
    "rtl/lzc_pkg.sv",
    "rtl/mem/*.sv",
    "rtl/engine/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lzc_tb",
    "files": [
      "tb/lzc_ref_model.sv",
      "tb/lzc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=lengths",
      "+test=matches",
      "+test=records",
      "+test=config",
      "+test=bist",
      "+test=reset",
      "+test=short_resets",
      "+test=bist_restart"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/lzc_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64",
    "lzc_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lzc_top/setup.tcl",
    "sdc": [
      "constraints/lzc_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": 32.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
