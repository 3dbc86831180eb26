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
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kpse_tb",
    "files": [
      "tb/kpse_tb_pkg.sv",
      "tb/kpse_tb_src.sv",
      "tb/kpse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=abandon +seed=2",
      "+test=lambda +seed=3",
      "+test=reset_main +seed=4",
      "+test=reset_reg +seed=5",
      "+test=budget +seed=6",
      "+test=partial +seed=7",
      "+test=regs +seed=8",
      "+test=stalls +seed=9",
      "+test=tlast +seed=10",
      "+test=model +seed=11",
      "+test=sched +seed=12 +cuts"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/kpse/__init__.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/pnr.mk",
    "sdc": [
      "constraints/kpse_1200_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ctu_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
