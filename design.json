{
  "top": "yakushima_sa",
  "files": [
    "rtl/yakushima_pkg.sv",
    "rtl/cells/clock_gate.sv",
    "rtl/cells/sync_2ff.sv",
    "rtl/cells/reset_sync.sv",
    "rtl/fp16_mul.sv",
    "rtl/fp32_add.sv",
    "rtl/pe.sv",
    "rtl/pe_partition.sv",
    "rtl/act_network.sv",
    "rtl/weight_staging.sv",
    "rtl/block_sequencer.sv",
    "rtl/ahb_regs.sv",
    "rtl/config_crossing.sv",
    "rtl/status_crossing.sv",
    "rtl/yakushima_sa.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "yakushima_sa_tb",
    "files": [
      "tb/yakushima_sa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=credits",
      "+test=special",
      "+test=core_reset +seed=3",
      "+test=fabric_reset +seed=4 +slow_period_ns=3.6",
      "+test=both_resets +seed=5",
      "+test=crossing +seed=6",
      "+test=review",
      "+test=ahb +seed=7",
      "+test=core_reset +seed=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/yakushima_model.py",
  "macros": [
    "pe_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/yakushima_sa/config.mk",
    "sdc": [
      "constraints/yakushima_sa/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
