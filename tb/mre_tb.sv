// Self-checking top-level testbench of mre
module mre_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mre_tb_pkg::*;
  import mre_tests_pkg::*;

  real      period_ns = 1.111;
  mre_tb_if tb_if ();
  mre_tests bench;

  mre dut (
    .clk         (tb_if.clk),
    .rst_n       (tb_if.rst_n),
    .apb_clk     (tb_if.apb_clk),
    .apb_rst_n   (tb_if.apb_rst_n),
    .req_valid   (tb_if.req_valid),
    .req_data    (tb_if.req_data),
    .req_ready   (tb_if.req_ready),
    .pol_valid   (tb_if.pol_valid),
    .pol_data    (tb_if.pol_data),
    .eg0_valid   (tb_if.eg0_valid),
    .eg0_data    (tb_if.eg0_data),
    .eg0_credit  (tb_if.eg0_credit),
    .eg1_valid   (tb_if.eg1_valid),
    .eg1_data    (tb_if.eg1_data),
    .eg1_credit  (tb_if.eg1_credit),
    .eg2_valid   (tb_if.eg2_valid),
    .eg2_data    (tb_if.eg2_data),
    .eg2_credit  (tb_if.eg2_credit),
    .eg3_valid   (tb_if.eg3_valid),
    .eg3_data    (tb_if.eg3_data),
    .eg3_credit  (tb_if.eg3_credit),
    .rel_valid   (tb_if.rel_valid),
    .rel_handle  (tb_if.rel_handle),
    .rel_count   (tb_if.rel_count),
    .apb_psel    (tb_if.apb_psel),
    .apb_penable (tb_if.apb_penable),
    .apb_pwrite  (tb_if.apb_pwrite),
    .apb_paddr   (tb_if.apb_paddr),
    .apb_pwdata  (tb_if.apb_pwdata),
    .apb_prdata  (tb_if.apb_prdata),
    .apb_pready  (tb_if.apb_pready),
    .apb_pslverr (tb_if.apb_pslverr),
    .scan_en     (tb_if.scan_en),
    .scan_in     (tb_if.scan_in),
    .scan_out    (tb_if.scan_out)
  );

  // Core clock from +period_ns, in whole picoseconds
  initial begin : core_clock
    real requested;
    int period_ps, high_ps, low_ps;
    if ($value$plusargs("period_ns=%f", requested)) period_ns = requested;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    low_ps = period_ps - high_ps;
    #0.5;
    forever begin
      tb_if.clk_pre = 1'b1;
      #0.001 tb_if.clk = 1'b1;
      #((high_ps - 1) / 1000.0) tb_if.clk_pre = 1'b0;
      #0.001 tb_if.clk = 1'b0;
      #((low_ps - 1) / 1000.0);
    end
  end

  // APB clock at 10 ns, first edge at 3.7 ns so that it never lines up with clk
  initial begin : apb_clock
    #3.699;
    forever begin
      tb_if.apb_pre = 1'b1;
      #0.001 tb_if.apb_clk = 1'b1;
      #4.999 tb_if.apb_pre = 1'b0;
      #0.001 tb_if.apb_clk = 1'b0;
      #4.999;
    end
  end

  initial begin : main
    string test_name;
    int unsigned seed;
    real requested;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("period_ns=%f", requested)) period_ns = requested;
    bench = new(tb_if, period_ns);
    bench.run(test_name, seed);
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin : watchdog
    string name;
    real limit_us;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    case (name)
      "workload": limit_us = 250.0;
      "credits":  limit_us = 200.0;
      "random":   limit_us = 120.0;
      "ecc":      limit_us = 120.0;
      "apb":      limit_us = 150.0;
      "status":   limit_us = 120.0;
      default:    limit_us = 80.0;
    endcase
    #(limit_us * 1000.0);
    bench_fail($sformatf("watchdog: test %s did not finish in %0.0f us", name, limit_us));
  end

endmodule
