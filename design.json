{
  "top": "kpse",
  "files": [
    "rtl/kpse_pkg.sv",
    "rtl/kpse_reset_sync.sv",
    "rtl/kpse_sync.sv",
    "rtl/kpse_clock_gate.sv",
    "rtl/kpse_regs.sv",
    "rtl/kpse_analysis.sv",
    "rtl/kpse_stats_mem.sv",
    "rtl/kpse_queue_mem.sv",
    "rtl/kpse_record_mem.sv",
    "rtl/kpse_accum.sv",
    "rtl/kpse_eval.sv",
    "rtl/kpse_prune.sv",
    "rtl/kpse_sched.sv",
    "rtl/kpse_satd.sv",
    "rtl/kpse_cost.sv",
    "rtl/kpse_decide.sv",
    "rtl/kpse_drain.sv",
    "rtl/kpse.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "reg_clk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "kpse_tb",
    "files": ["tb/kpse_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=workload"]
  },
  "spec": "doc/spec.rst",
  "model": "model/kpse_model.py",
  "macros": ["fakeram_256x128", "fakeregfile_128x64", "fakeram7_256x32"],
  "platform": "asap7",
  "flow": {"config": "tools/pnr.mk", "sdc": ["constraints/kpse_func.sdc"]},
  "goal": {"figure": "bench_ctu_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
