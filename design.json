{
  "top": "mre",
  "files": [
    "rtl/mre_pkg.sv",
    "rtl/mre_apb.sv",
    "rtl/mre_clock_gate.sv",
    "rtl/mre_copy_router.sv",
    "rtl/mre_expander.sv",
    "rtl/mre_lag.sv",
    "rtl/mre_quadrant.sv",
    "rtl/mre_release.sv",
    "rtl/mre_req_in.sv",
    "rtl/mre_reset_sync.sv",
    "rtl/mre_resolver.sv",
    "rtl/mre_rf_128x64.sv",
    "rtl/mre_rf_64x64.sv",
    "rtl/mre_secded.sv",
    "rtl/mre_sram_2048x39.sv",
    "rtl/mre_sram_256x32.sv",
    "rtl/mre_sram_256x64.sv",
    "rtl/mre_storm.sv",
    "rtl/mre_sync.sv",
    "rtl/mre_tables.sv",
    "rtl/mre_walker.sv",
    "rtl/mre.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mre_tb",
    "files": [
      "tb/mre_tb_if.sv",
      "tb/mre_tb_pkg.sv",
      "tb/mre_outcome.sv",
      "tb/mre_model.sv",
      "tb/mre_scoreboard.sv",
      "tb/mre_env.sv",
      "tb/mre_tests.sv",
      "tb/mre_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=order",
      "+test=credits",
      "+test=ecc",
      "+test=lag",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_min +verilator+rand+reset+2",
      "+test=reset_phase"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/mre_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram7_2048x39",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/mre_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}