{
  "top": "mre",
  "files": [
    "rtl/mre_pkg.sv",
    "rtl/mre_sync.sv",
    "rtl/mre_reset_sync.sv",
    "rtl/mre_clock_gate.sv",
    "rtl/mre_sram_256x64.sv",
    "rtl/mre_sram_256x32.sv",
    "rtl/mre_sram_2048x39.sv",
    "rtl/mre_rf_64x64.sv",
    "rtl/mre_rf_128x64.sv",
    "rtl/mre.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "mre_tb",
    "files": [],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": []
  },
  "spec": "doc/specification.rst",
  "model": "model/mre_model.py",
  "macros": ["fakeram_256x64", "fakeram7_256x32", "fakeram7_2048x39", "fakeregfile_64x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/mre_func.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
