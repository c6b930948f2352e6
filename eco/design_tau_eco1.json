{
  "top": "tau",
  "files": [
    "build/tau_eco1/src/rtl/tau_pkg.sv",
    "build/tau_eco1/src/rtl/tau.sv",
    "build/tau_eco1/src/rtl/tau_cand_buffer.sv",
    "build/tau_eco1/src/rtl/tau_clock_gate.sv",
    "build/tau_eco1/src/rtl/tau_control.sv",
    "build/tau_eco1/src/rtl/tau_csr_bridge.sv",
    "build/tau_eco1/src/rtl/tau_desc_queue.sv",
    "build/tau_eco1/src/rtl/tau_hist_buffer.sv",
    "build/tau_eco1/src/rtl/tau_lane.sv",
    "build/tau_eco1/src/rtl/tau_lane_csa.sv",
    "build/tau_eco1/src/rtl/tau_lane_layer1.sv",
    "build/tau_eco1/src/rtl/tau_lane_layer2.sv",
    "build/tau_eco1/src/rtl/tau_lane_operand.sv",
    "build/tau_eco1/src/rtl/tau_lane_pool.sv",
    "build/tau_eco1/src/rtl/tau_lane_rows.sv",
    "build/tau_eco1/src/rtl/tau_lane_scale.sv",
    "build/tau_eco1/src/rtl/tau_lane_sparse.sv",
    "build/tau_eco1/src/rtl/tau_lane_stage.sv",
    "build/tau_eco1/src/rtl/tau_loader.sv",
    "build/tau_eco1/src/rtl/tau_regs.sv",
    "build/tau_eco1/src/rtl/tau_requant.sv",
    "build/tau_eco1/src/rtl/tau_reset_sync.sv",
    "build/tau_eco1/src/rtl/tau_result_out.sv",
    "build/tau_eco1/src/rtl/tau_result_queue.sv",
    "build/tau_eco1/src/rtl/tau_result_writer.sv",
    "build/tau_eco1/src/rtl/tau_scheduler.sv",
    "build/tau_eco1/src/rtl/tau_sram_256x128.sv",
    "build/tau_eco1/src/rtl/tau_sram_64x256.sv",
    "build/tau_eco1/src/rtl/tau_stream_in.sv",
    "build/tau_eco1/src/rtl/tau_sync.sv",
    "build/tau_eco1/src/rtl/tau_weight_store.sv"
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
      "build/tau_eco1/src/tb/tau_tb.sv"
    ],
    "inc": [
      "build/tau_eco1/src/tb"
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
