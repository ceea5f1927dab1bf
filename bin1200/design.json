{
  "top": "coe",
  "files": [
    "build/1200/src/rtl/coe.v",
    "build/1200/src/rtl/coe_arrival_counters.v",
    "build/1200/src/rtl/coe_cdc_handshake.v",
    "build/1200/src/rtl/coe_clock_gate.v",
    "build/1200/src/rtl/coe_fp32_gap.v",
    "build/1200/src/rtl/coe_intake.v",
    "build/1200/src/rtl/coe_psum_buffer.v",
    "build/1200/src/rtl/coe_reduce_lane.v",
    "build/1200/src/rtl/coe_regs.v",
    "build/1200/src/rtl/coe_reset_sync.v",
    "build/1200/src/rtl/coe_sram_1r1w_128x64.v",
    "build/1200/src/rtl/coe_sram_1r1w_64x64.v",
    "build/1200/src/rtl/coe_sram_sp_256x128.v",
    "build/1200/src/rtl/coe_sram_sp_64x256.v",
    "build/1200/src/rtl/coe_step_tracker.v",
    "build/1200/src/rtl/coe_sync.v",
    "build/1200/src/rtl/coe_wr_builder.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "coe_tb",
    "files": [
      "build/eco/src/model/coe_model.sv",
      "build/eco/src/tb/coe_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure",
      "+test=rejects",
      "+test=map",
      "+test=barrier",
      "+test=abort",
      "+test=interleave",
      "+test=resets",
      "+test=idle",
      "+test=templates",
      "+test=lanes",
      "+test=errclear"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/src/model/coe_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram7_64x256",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "bin1200/config.mk",
    "sdc": [
      "constraints/1200/coe_flow.sdc"
    ]
  },
  "goal": {
    "figure": "reduce_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
