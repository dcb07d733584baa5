{
  "top": "lzc_engine",
  "files": [
    "rtl/lzc_pkg.sv",
    "rtl/mem/*.sv",
    "rtl/engine/*.sv"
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
    "top": "lzc_engine_tb",
    "files": [
      "tb/lzc_ref_model.sv",
      "tb/lzc_engine_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bist",
      "+test=proofs",
      "+test=rows",
      "+test=fifo",
      "+test=checks",
      "+test=ways",
      "+test=reset",
      "+test=pauses",
      "+test=wrap",
      "+test=far"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/lzc_ref_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lzc_engine/setup.tcl",
    "sdc": [
      "constraints/lzc_engine.sdc"
    ]
  },
  "goal": {
    "figure": "latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
