{
  "top": "kvb",
  "files": [
    "rtl/kvb_pkg.sv",
    "rtl/kvb.sv",
    "rtl/kvb_apb.sv",
    "rtl/kvb_bank_ram.sv",
    "rtl/kvb_clock_gate.sv",
    "rtl/kvb_context.sv",
    "rtl/kvb_credit.sv",
    "rtl/kvb_desc_queue.sv",
    "rtl/kvb_fill.sv",
    "rtl/kvb_grant.sv",
    "rtl/kvb_page_list_ram.sv",
    "rtl/kvb_regs.sv",
    "rtl/kvb_return.sv",
    "rtl/kvb_ring.sv",
    "rtl/kvb_softmax.sv",
    "rtl/kvb_softmax_add.sv",
    "rtl/kvb_softmax_align.sv",
    "rtl/kvb_softmax_difference.sv",
    "rtl/kvb_softmax_multiply.sv",
    "rtl/kvb_softmax_power.sv",
    "rtl/kvb_softmax_tree.sv",
    "rtl/kvb_state_ram.sv",
    "rtl/kvb_sync.sv",
    "rtl/kvb_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kvb_tb",
    "files": [
      "tb/kvb_tb_pkg.sv",
      "tb/kvb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/softmax_vectors.hex",
      "tests/cases/score_values.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=slow_score",
      "+test=backpressure +seed=3",
      "+test=tiles +seed=4",
      "+test=core_reset +seed=5",
      "+test=apb_reset +seed=6",
      "+test=errors +seed=7",
      "+test=softmax +seed=8",
      "+test=registers +seed=9",
      "+test=review +seed=10",
      "+test=score_value +seed=11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kvb_model.py",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/kvb.sdc"
    ]
  },
  "goal": {
    "figure": "bench_page_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
