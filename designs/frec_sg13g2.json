{
  "top": "frec",
  "files": [
    "rtl/sg13g2/frec_clock_gate.sv",
    "rtl/frec_reset_sync.sv",
    "rtl/frec_sync.sv",
    "rtl/frec_lane_front.sv",
    "rtl/frec_tail_canceller.sv",
    "rtl/frec_baseline.sv",
    "rtl/frec_optimal_filter.sv",
    "rtl/frec_crosstalk.sv",
    "rtl/frec_lane.sv",
    "rtl/frec_weight_bank.sv",
    "rtl/frec_exchange.sv",
    "rtl/frec_reg_port.sv",
    "rtl/frec_reg_block.sv",
    "rtl/frec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 5.714,
      "target_ns": 5.714
    },
    {
      "port": "cfg_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frec_tb",
    "files": [
      "model/frec_model.sv",
      "tb/frec_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=port_reset",
      "+test=reset_handshake",
      "+test=config_writes",
      "+test=frames",
      "+test=lane_enable",
      "+test=neighbours",
      "+test=saturation",
      "+test=registers",
      "+test=tail_decay",
      "+test=withdraw"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/frec_model.sv",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sg13g2/config.mk",
    "sdc": [
      "constraints/sg13g2/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
