{
  "top": "lti_top",
  "files": [
    "rtl/lti_pkg.sv",
    "rtl/lti_[!p]*.sv",
    "rtl/lti_p[!k]*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "reg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "lti_tb",
    "files": [
      "tb/macros/fakeregfile_128x64.v",
      "tb/macros/fakeregfile_64x64.v",
      "tb/macros/fakeram_256x64.v",
      "tb/lti_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": {
      "workload": "+test=workload",
      "literals": "+test=literals",
      "ratio3": "+test=ratio3",
      "hotbank": "+test=hotbank",
      "bigbank": "+test=bigbank",
      "backpressure": "+test=backpressure",
      "errors": "+test=errors",
      "timestamps": "+test=timestamps",
      "repeat": "+test=repeat",
      "registers": "+test=registers +verilator+rand+reset+2",
      "resets": "+test=resets +verilator+rand+reset+2",
      "pagepool": "+test=pagepool"
    }
  },
  "spec": "doc/spec.rst",
  "model": "model/lti_model.py",
  "macros": [
    "lti_lane",
    "lti_index",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lti_top/config.mk",
    "sdc": [
      "constraints/lti_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_block",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}