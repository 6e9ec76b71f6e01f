{
  "top": "qer_top",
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
    },
    {
      "port": "clk_cfg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_cfg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "qer_tb",
    "files": [
      "tb/qer_tb_pkg.sv",
      "tb/qer_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=forward",
      "+test=aggregate",
      "+test=commands",
      "+test=reports",
      "+test=idle",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=meters",
      "+test=reuse",
      "+test=rate",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/qer_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "qer_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/qer_top_func.sdc"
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
