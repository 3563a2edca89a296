{
  "top": "omm_eval",
  "files": [
    "rtl/omm_pkg.sv",
    "rtl/omm_sync.sv",
    "rtl/omm_reset_sync.sv",
    "rtl/omm_clock_gate.sv",
    "rtl/omm_tag_ram.sv",
    "rtl/omm_data_ram.sv",
    "rtl/omm_state_select.sv",
    "rtl/omm_req_queue.sv",
    "rtl/omm_miss_table.sv",
    "rtl/omm_slice.sv",
    "rtl/omm_intake.sv",
    "rtl/omm_index_lane.sv",
    "rtl/omm_grouper.sv",
    "rtl/omm_req_xbar.sv",
    "rtl/omm_ret_xbar.sv",
    "rtl/omm_rob.sv",
    "rtl/omm_fill_arb.sv",
    "rtl/omm_fill_fifo.sv",
    "rtl/omm_eval.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "fill_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fill_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "omm_eval_tb",
    "files": [
      "tb/omm_eval_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=same_block",
      "+test=misses",
      "+test=config",
      "+test=core_reset",
      "+test=fill_reset",
      "+test=replay",
      "+test=entry_reuse",
      "+test=fill_link",
      "+test=backpressure",
      "+test=random_1 +seed=1",
      "+test=random_2 +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/omm_ref.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram7_64x256",
    "omm_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/omm_eval/config.mk",
    "sdc": [
      "constraints/omm_eval.sdc"
    ]
  },
  "goal": {
    "figure": "bench_batch_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
