{
  "top": "qer_slice",
  "files": [
    "rtl/qer_pkg.sv",
    "rtl/*.sv",
    "models/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "qer_slice_tb",
    "files": [
      "tb/qer_slice_tb_pkg.sv",
      "tb/qer_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=reports",
      "+test=commands",
      "+test=reset",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/qer_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/slice/settings.tcl",
    "sdc": [
      "constraints/qer_slice_func.sdc"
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
