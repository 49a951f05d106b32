{
  "top": "hoorn_tag",
  "files": [
    "build/hoorn_tag_eco1/src/rtl/tag_bank.v",
    "build/hoorn_tag_eco1/src/rtl/bank_resolve.v",
    "build/hoorn_tag_eco1/src/rtl/bank_flag_array.v",
    "build/hoorn_tag_eco1/src/rtl/sram_128x64.v",
    "build/hoorn_tag_eco1/src/rtl/clock_gate.v",
    "build/hoorn_tag_eco1/src/rtl/sync_2ff.v",
    "build/hoorn_tag_eco1/src/rtl/reset_sync.v",
    "build/hoorn_tag_eco1/src/rtl/event_counter.v",
    "build/hoorn_tag_eco1/src/rtl/id_hash.v",
    "build/hoorn_tag_eco1/src/rtl/lane_intake.v",
    "build/hoorn_tag_eco1/src/rtl/bank_queue.v",
    "build/hoorn_tag_eco1/src/rtl/miss_buffer.v",
    "build/hoorn_tag_eco1/src/rtl/reorder_buffer.v",
    "build/hoorn_tag_eco1/src/rtl/miss_list.v",
    "build/hoorn_tag_eco1/src/rtl/fill_router.v",
    "build/hoorn_tag_eco1/src/rtl/inval_seq.v",
    "build/hoorn_tag_eco1/src/rtl/minibatch_ctrl.v",
    "build/hoorn_tag_eco1/src/rtl/reg_block.v",
    "build/hoorn_tag_eco1/src/rtl/ahb_bridge.v",
    "build/hoorn_tag_eco1/src/rtl/hoorn_tag.v"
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
  "model": "build/hoorn_tag_eco1/src/tb/ref_model.sv",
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
      "build/hoorn_tag_eco1/src/tb/ref_model.sv",
      "build/hoorn_tag_eco1/src/tb/hoorn_tag_tb.sv"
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
    "config": "flow/hoorn_tag_eco1/setup.tcl",
    "sdc": [
      "constraints/hoorn_tag.func.sdc"
    ]
  }
}
