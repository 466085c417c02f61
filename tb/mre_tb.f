rtl/mre_pkg.sv
rtl/mre_apb.sv
rtl/mre_clock_gate.sv
rtl/mre_copy_router.sv
rtl/mre_expander.sv
rtl/mre_lag.sv
rtl/mre_quadrant.sv
rtl/mre_release.sv
rtl/mre_req_in.sv
rtl/mre_reset_sync.sv
rtl/mre_resolver.sv
rtl/mre_rf_128x64.sv
rtl/mre_rf_64x64.sv
rtl/mre_secded.sv
rtl/mre_sram_2048x39.sv
rtl/mre_sram_256x32.sv
rtl/mre_sram_256x64.sv
rtl/mre_storm.sv
rtl/mre_sync.sv
rtl/mre_tables.sv
rtl/mre_walker.sv
rtl/mre.sv
tb/ICGx2_ASAP7_75t_R.v
tb/models/fakeram7_2048x39.v
tb/models/fakeram7_256x32.v
tb/models/fakeram_256x64.v
tb/models/fakeregfile_128x64.v
tb/models/fakeregfile_64x64.v
tb/mre_tb_if.sv
tb/mre_tb_pkg.sv
tb/mre_outcome.sv
tb/mre_model.sv
tb/mre_scoreboard.sv
tb/mre_env.sv
tb/mre_tests.sv
tb/mre_tb.sv
