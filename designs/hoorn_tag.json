{
  "top": "hoorn_tag",
  "files": [
    "rtl/tag_bank.v",
    "rtl/bank_resolve.v",
    "rtl/bank_flag_array.v",
    "rtl/sram_128x64.v",
    "rtl/clock_gate.v",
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
    "rtl/hoorn_tag.v"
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
    },
    {
      "port": "clk_fabric",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hoorn_tag_tb",
    "files": [
      "tb/ref_model.sv",
      "tb/hoorn_tag_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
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
    "fakeregfile_128x64",
    "tag_bank"
  ],
  "flow": {
    "config": "flow/hoorn_tag/setup.tcl",
    "sdc": [
      "constraints/hoorn_tag.func.sdc"
    ]
  }
}
