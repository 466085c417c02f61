// Workload run of the testbench with a VCD of the design over one window
module power_tb;
  timeunit 1ns;
  timeprecision 1ps;

  mre_tb tb ();

  // Window from +vcd=FILE +vcd_from_ns=T0 +vcd_to_ns=T1. The run ends at T1,
  // because the rest of the workload isn't needed.
  initial begin : window
    string file;
    real from_ns, to_ns;
    if (!$value$plusargs("vcd=%s", file) || !$value$plusargs("vcd_from_ns=%f", from_ns)
        || !$value$plusargs("vcd_to_ns=%f", to_ns) || to_ns <= from_ns) begin
      $display("POWER FAIL: +vcd, +vcd_from_ns and +vcd_to_ns must give a file and a window");
      $finish;
    end
    #(from_ns);
    // The cells are dumped too, because the power analysis reads activity at
    // cell pins and not on the nets of the netlist.
    $dumpfile(file);
    $dumpvars(0, tb.dut);
    #(to_ns - from_ns);
    $dumpflush;
    $display("POWER window %0.3f to %0.3f ns written to %s", from_ns, to_ns, file);
    $finish;
  end

endmodule
