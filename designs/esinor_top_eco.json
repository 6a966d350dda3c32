{
  "top": "esinor_top",
  "files": [
    "build/eco/src/rtl/esinor_pkg.sv",
    "build/eco/src/rtl/common/*.sv",
    "build/eco/src/rtl/swizzler/*.sv",
    "build/eco/src/rtl/channel/*.sv",
    "build/eco/src/rtl/top/*.sv"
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
      "build/eco/src/tb/esinor_tb_pkg.sv",
      "build/eco/src/tb/esinor_tb_memory.sv",
      "build/eco/src/tb/esinor_tb_ring.sv",
      "build/eco/src/tb/esinor_tb_axi_protocol.sv",
      "build/eco/src/tb/esinor_tb.sv"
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
