{
  "top": "vxu_top",
  "files": [
    "build/snapshot/src/rtl/pkg/vxu_pkg.sv",
    "build/snapshot/src/rtl/common/*.sv",
    "build/snapshot/src/rtl/slice/*.sv",
    "build/snapshot/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.066667,
      "target_ns": 1.066667
    },
    {
      "port": "reg_clk",
      "period_ns": 2.133333,
      "target_ns": 2.133333
    },
    {
      "port": "tck",
      "period_ns": 10,
      "target_ns": 10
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vxu_tb",
    "files": [
      "build/snapshot/src/tb/vxu_tb_pkg.sv",
      "build/snapshot/src/tb/vxu_tb_stream.sv",
      "build/snapshot/src/tb/vxu_tb_axi.sv",
      "build/snapshot/src/tb/vxu_tb_tap.sv",
      "build/snapshot/src/tb/vxu_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/snapshot/src/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=full_load",
      "+test=idle",
      "+test=partial_load",
      "+test=bypass",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=queue_full",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_tap",
      "+test=mbist",
      "+test=registers"
    ]
  },
  "spec": "build/snapshot/src/doc/specification.rst",
  "model": "build/snapshot/src/model/vxu_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "vxu_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vxu_top/config.mk",
    "sdc": [
      "constraints/vxu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ops_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
