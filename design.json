{
  "top": "kerava_stbc",
  "files": [
    "rtl/kerava_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x256.sv",
    "rtl/fft_input.sv",
    "rtl/symbol_store.sv",
    "rtl/channel_estimator.sv",
    "rtl/gain_reciprocal.sv",
    "rtl/channel_store.sv",
    "rtl/pilot_tracker.sv",
    "rtl/combine_sequencer.sv",
    "rtl/combiner_lane.sv",
    "rtl/rotating_cordic.sv",
    "rtl/output_stage.sv",
    "rtl/axil_regs.sv",
    "rtl/kerava_stbc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "aclk",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kerava_tb",
    "files": [
      "tests/kerava_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=partial",
      "+test=idle",
      "+test=bw20",
      "+test=stalls +seed=7",
      "+test=reset_core",
      "+test=reset_fabric",
      "+test=reset_both +seed=3",
      "+test=registers",
      "+test=malformed",
      "+test=back_to_back",
      "+test=handover"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/kerava_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/kerava_stbc.func.sdc"
    ]
  },
  "goal": {
    "figure": "lane_cycles_per_pair",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
