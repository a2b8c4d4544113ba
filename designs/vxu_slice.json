{
  "top": "vxu_slice",
  "files": [
    "rtl/pkg/vxu_pkg.sv",
    "rtl/common/*.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.066667,
      "target_ns": 1.066667
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vxu_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/vxu_tb_pkg.sv",
      "tb/vxu_tb_stream.sv",
      "tb/vxu_tb_axi.sv",
      "tb/vxu_tb_tap.sv",
      "tb/vxu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=full_load",
      "+test=bypass",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2",
      "+test=reset_core",
      "+test=mbist"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vxu_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vxu_slice/config.mk",
    "sdc": [
      "constraints/vxu_slice.func.sdc"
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
