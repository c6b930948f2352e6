{
  "top": "tau",
  "files": ["rtl/tau_pkg.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.68, "target_ns": 0.68},
    {"port": "clk_csr", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_csr_n", "active": "low", "sync": false}],
  "bench": {
    "top": "tau_tb",
    "files": ["tb/tau_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=stalls", "+test=extremes", "+test=review", "+test=models",
                 "+test=reload", "+test=core_reset", "+test=csr_reset", "+test=reset_phase", "+test=tlast",
                 "+test=vectors"]
  },
  "spec": "doc/spec.rst",
  "model": "model/tau_model.py",
  "macros": ["fakeram_256x128", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_throughput_pct", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
