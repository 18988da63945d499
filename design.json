{
  "top": "mtf_refit",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/saturating_counter.sv",
    "rtl/mult16_signed.sv",
    "rtl/table_bank.sv",
    "rtl/stub_bank.sv",
    "rtl/stub_writer.sv",
    "rtl/stub_ingest.sv",
    "rtl/xchg_rx.sv",
    "rtl/seed_sched.sv",
    "rtl/lookup_xbar.sv",
    "rtl/refit_lane.sv",
    "rtl/track_merge.sv",
    "rtl/seven_best.sv",
    "rtl/signed_divider.sv",
    "rtl/vertex_fit.sv",
    "rtl/pair_unit.sv",
    "rtl/axi_regs.sv",
    "rtl/mtf_refit.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mtf_refit_tb",
    "files": [
      "rtl/macros/fakeram_256x64.sv",
      "rtl/macros/fakeregfile_128x64.sv",
      "tb/mtf_refit_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=tables",
      "+case=table_live",
      "+case=reset_core",
      "+case=reset_axi",
      "+case=reset_both",
      "+case=neighbor",
      "+case=dense",
      "+case=overflow",
      "+case=workload +seed=3",
      "+case=reset_axi +seed=5",
      "+case=reset_both +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/mtf_refit_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/mtf_refit.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_refits_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}