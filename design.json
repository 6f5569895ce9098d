{
  "top": "illiniza",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x64.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_64x64.sv",
    "rtl/config_ring.sv",
    "rtl/config_receiver.sv",
    "rtl/weight_loader.sv",
    "rtl/pwl_evaluator.sv",
    "rtl/vector_file.sv",
    "rtl/gather_crossbar.sv",
    "rtl/lane.sv",
    "rtl/state_unit.sv",
    "rtl/hidden_transfer.sv",
    "rtl/sequencer.sv",
    "rtl/feature_input.sv",
    "rtl/result_output.sv",
    "rtl/illiniza.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.5,
      "target_ns": 8.5
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "illiniza_tb",
    "files": [
      "tb/illiniza_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=one_layer",
      "+test=config_change",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=conflicts",
      "+test=resets",
      "+test=ring_resets",
      "+test=status",
      "+test=weight_first",
      "+test=crossings"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/illiniza_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_step_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "LSTM accelerator summary"
    ]
  }
}
