{
  "top": "tau",
  "files": [
    "rtl/tau_pkg.sv",
    "rtl/tau.sv",
    "rtl/tau_cand_buffer.sv",
    "rtl/tau_clock_gate.sv",
    "rtl/tau_control.sv",
    "rtl/tau_csr_bridge.sv",
    "rtl/tau_desc_queue.sv",
    "rtl/tau_hist_buffer.sv",
    "rtl/tau_lane.sv",
    "rtl/tau_lane_csa.sv",
    "rtl/tau_lane_layer1.sv",
    "rtl/tau_lane_layer2.sv",
    "rtl/tau_lane_operand.sv",
    "rtl/tau_lane_pool.sv",
    "rtl/tau_lane_rows.sv",
    "rtl/tau_lane_scale.sv",
    "rtl/tau_lane_sparse.sv",
    "rtl/tau_lane_stage.sv",
    "rtl/tau_loader.sv",
    "rtl/tau_regs.sv",
    "rtl/tau_requant.sv",
    "rtl/tau_reset_sync.sv",
    "rtl/tau_result_out.sv",
    "rtl/tau_result_queue.sv",
    "rtl/tau_result_writer.sv",
    "rtl/tau_revision.sv",
    "rtl/tau_scheduler.sv",
    "rtl/tau_sram_256x128.sv",
    "rtl/tau_sram_64x256.sv",
    "rtl/tau_stream_in.sv",
    "rtl/tau_sync.sv",
    "rtl/tau_weight_store.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.68,
      "target_ns": 0.68
    },
    {
      "port": "clk_csr",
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
      "port": "rst_csr_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tau_tb",
    "files": [
      "tb/tau_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls",
      "+test=extremes",
      "+test=review",
      "+test=models",
      "+test=reload",
      "+test=core_reset",
      "+test=csr_reset",
      "+test=reset_phase",
      "+test=tlast",
      "+test=vectors",
      "+test=readback"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tau_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
