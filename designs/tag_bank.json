{
  "top": "tag_bank",
  "files": [
    "rtl/tag_bank.v",
    "rtl/bank_resolve.v",
    "rtl/bank_flag_array.v",
    "rtl/sram_128x64.v",
    "rtl/clock_gate.v"
  ],
  "inc": [],
  "platform": "asap7",
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "model": "tb/ref_model.sv",
  "spec": "doc/interface.rst",
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "reset_in",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "tag_bank_tb",
    "files": [
      "tb/tag_bank_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset",
      "+test=reset_sweep",
      "+test=clear_sweep",
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random_reset +seed=3"
    ]
  },
  "macros": [
    "fakeregfile_128x64"
  ],
  "flow": {
    "config": "flow/tag_bank/setup.tcl",
    "sdc": [
      "constraints/tag_bank.func.sdc"
    ]
  }
}
