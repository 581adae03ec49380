{
  "top": "pme",
  "files": [
    "rtl/pme_sync.sv",
    "rtl/pme_reset_sync.sv",
    "rtl/pme_clock_gate.sv",
    "rtl/pme_bundle_tx.sv",
    "rtl/pme_bundle_rx.sv",
    "rtl/pme_capture.sv",
    "rtl/pme_hist_bank.sv",
    "rtl/pme_hist_lane.sv",
    "rtl/pme_level.sv",
    "rtl/pme_seg_buffer.sv",
    "rtl/pme_seg_store.sv",
    "rtl/pme_cross.sv",
    "rtl/pme_cross_queue.sv",
    "rtl/pme_interp.sv",
    "rtl/pme_assemble.sv",
    "rtl/pme_stats.sv",
    "rtl/pme_command.sv",
    "rtl/pme_readout.sv",
    "rtl/pme_result.sv",
    "rtl/pme_regs.sv",
    "rtl/pme_ring.sv",
    "rtl/pme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "clk_ring",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pme_tb",
    "files": [
      "tb/pme_ref_pkg.sv",
      "tb/pme_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/edge"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=flat",
      "+test=edge",
      "+test=overload",
      "+test=framing",
      "+test=backpressure",
      "+test=ring",
      "+test=stats",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=config_wait",
      "+test=reset_hysteresis"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pme_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/pme_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_segment_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
