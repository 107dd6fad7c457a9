{
  "top": "soe_lane",
  "files": [
    "rtl/common/soe_pkg.sv",
    "rtl/common/*.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "soe_tb",
    "files": [
      "rtl/top/*.sv",
      "tb/models/*.sv",
      "tb/soe_tb_*.sv",
      "tb/soe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_lane_0",
    "plusargs": [
      "+test=basic +stall +seed=2",
      "+test=edge +stall +seed=3",
      "+test=bad +stall +seed=4",
      "+test=workload",
      "+test=turnaround",
      "+test=registers +stall +seed=5",
      "+test=resets +stall +seed=6 +verilator+rand+reset+2 +verilator+seed+6",
      "+test=reset_phases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/soe_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/soe_lane_func.sdc"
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
