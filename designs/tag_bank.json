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
    "top": "hoorn_tag_tb",
    "files": [
      "rtl/sync_2ff.v",
      "rtl/reset_sync.v",
      "rtl/event_counter.v",
      "rtl/id_hash.v",
      "rtl/lane_intake.v",
      "rtl/bank_queue.v",
      "rtl/miss_buffer.v",
      "rtl/reorder_buffer.v",
      "rtl/miss_list.v",
      "rtl/fill_router.v",
      "rtl/inval_seq.v",
      "rtl/minibatch_ctrl.v",
      "rtl/reg_block.v",
      "rtl/ahb_bridge.v",
      "rtl/hoorn_tag.v",
      "tb/ref_model.sv",
      "tb/hoorn_tag_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=hot_bank",
      "+test=abc_sequence",
      "+test=held_response",
      "+test=fill_errors",
      "+test=resets",
      "+test=registers",
      "+test=duplicates",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=every_slot"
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
