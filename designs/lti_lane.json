{
  "top": "lti_lane",
  "files": [
    "rtl/lti_pkg.sv",
    "rtl/lti_lane*.sv",
    "rtl/lti_lz4_*.sv",
    "rtl/lti_tokenizer.sv",
    "rtl/lti_timestamp.sv",
    "rtl/lti_token_align.sv",
    "rtl/lti_crc32c.sv",
    "rtl/lti_dsc_buffer.sv",
    "rtl/lti_ram_1r1w_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "core_rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "lti_tb",
    "files": [
      "rtl/lti_index*.sv",
      "rtl/lti_insert_queue.sv",
      "rtl/lti_page_pool.sv",
      "rtl/lti_emitter.sv",
      "rtl/lti_ram_1rw_256x64.sv",
      "rtl/lti_ram_1r1w_64x64m.sv",
      "rtl/lti_top.sv",
      "rtl/lti_dispatcher.sv",
      "rtl/lti_xbar_station.sv",
      "rtl/lti_csr.sv",
      "rtl/lti_reg_port.sv",
      "rtl/lti_skid.sv",
      "rtl/lti_sync.sv",
      "rtl/lti_reset_sync.sv",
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
    },
    "instance": "dut.u_lane0"
  },
  "spec": "doc/spec.rst",
  "model": "model/lti_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lti_lane/config.mk",
    "sdc": [
      "constraints/lti_lane_func.sdc",
      "constraints/lti_lane_rebudget.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}