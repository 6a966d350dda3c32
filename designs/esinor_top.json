{
  "top": "esinor_top",
  "files": [
    "rtl/esinor_pkg.sv",
    "rtl/common/*.sv",
    "rtl/swizzler/*.sv",
    "rtl/channel/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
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
    "top": "esinor_tb",
    "files": [
      "tb/esinor_tb_pkg.sv",
      "tb/esinor_tb_memory.sv",
      "tb/esinor_tb_ring.sv",
      "tb/esinor_tb_axi_protocol.sv",
      "tb/esinor_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=order",
      "+test=hotspot",
      "+test=tiles",
      "+test=misses",
      "+test=hazards",
      "+test=axi_stress",
      "+test=resets",
      "+test=ring",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/esinor_model/block.py",
  "macros": [
    "esinor_channel",
    "esinor_swizzler",
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/esinor_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
