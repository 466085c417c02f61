// Root clock gates held shut in the workload's idle phase, bound into the design
package mre_idle_pkg;
  int watches = 0;
endpackage

module mre_gate_watch (
  input wire gated_clk
);
  import mre_tb_pkg::*;

  initial mre_idle_pkg::watches++;

  always @(posedge gated_clk)
    if (idle_phase) bench_fail($sformatf("%m: root clock gate passed a clk edge in the idle phase"));
endmodule

module mre_idle_check;
  import mre_tb_pkg::*;

  localparam int ROOT_GATES = 9;

  bit seen = 1'b0;

  always @(negedge idle_phase) begin
    if (mre_idle_pkg::watches != ROOT_GATES)
      bench_fail($sformatf("%0d clock gates watched in the idle phase, not the %0d root gates",
                           mre_idle_pkg::watches, ROOT_GATES));
    seen = 1'b1;
    $display("NOTE idle phase: no edge on any of the %0d root clock gates", ROOT_GATES);
  end

  // A run that never enters the idle phase has checked nothing, so it must not pass
  final
    if (!seen) $display("BENCH FAIL the run had no idle phase, so the root clock gates were not checked");
endmodule

bind ICGx2_ASAP7_75t_R mre_gate_watch u_idle_watch (.gated_clk(GCLK));
bind mre mre_idle_check u_idle_check ();
